module enq_drain_buf
  import enq_pkg::*;
(
  input  logic                clk_q,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [ELEM_BITS-1:0] in_data,
  input  logic [QID_BITS-1:0] in_qid,
  output logic                credit,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [ELEM_BITS-1:0] out_data,
  output logic [QID_BITS-1:0] out_qid
);

  // the output register is one of the credited entries
  localparam int DEPTH = DRAIN_CREDITS - 1;
  localparam int WORD_BITS = QID_BITS + ELEM_BITS;

  // input register beside the slice
  logic                 arrival;
  logic [WORD_BITS-1:0] arrival_word;

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= in_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    arrival_word <= {in_qid, in_data};
  end

  // queue state
  logic             pop;
  logic             open;
  logic             empty;
  logic             push;
  logic             take;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [2:0]       count;

  assign pop = out_valid & out_ready;
  assign open = ~out_valid | pop;
  assign empty = count == 3'd0;
  assign take = open & ~empty;
  assign push = arrival & ~(open & empty);

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= 3'd0;
      out_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (take) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + {2'b00, push} - {2'b00, take};
      out_valid <= ~open | ~empty | arrival;
      credit <= pop;
    end
  end

  // entries
  logic [DEPTH-1:0][WORD_BITS-1:0] entry;
  logic [WORD_BITS-1:0]            head_word;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    enq_icg u_icg (
      .clk     (clk_q),
      .en      (push & tail[index]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrival_word;
    end

    assign entry[index] = word;
  end

  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word = head_word | (entry[index] & {WORD_BITS{head[index]}});
    end
  end

  // output register toward the scheduler
  logic out_clk;

  enq_icg u_out_icg (
    .clk     (clk_q),
    .en      (open & (~empty | arrival)),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_qid, out_data} <= empty ? arrival_word : head_word;
  end

endmodule
