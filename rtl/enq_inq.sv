module enq_inq
  import enq_pkg::*;
#(
  localparam int QUEUE_BITS = $clog2(SLICE_QUEUES)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 in_valid,
  input  logic [LANES-1:0][PORT_BITS-1:0]  in_port,
  input  logic [LANES-1:0][ELEM_BITS-1:0]  in_data,
  input  logic                             take,
  output logic [LANES-1:0]                 head_valid,
  output logic [LANES-1:0][QUEUE_BITS-1:0] head_queue,
  output logic [LANES-1:0][PORT_BITS-1:0]  head_port,
  output logic [LANES-1:0][ELEM_BITS-1:0]  head_data,
  output logic                             hold_next
);

  localparam int COUNT_BITS = $clog2(INQ_DEPTH + 1);

  logic [INQ_DEPTH-1:0]  write_ptr;
  logic [INQ_DEPTH-1:0]  read_ptr;
  logic [INQ_DEPTH-1:0]  read_ptr_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  empty;
  logic                  push;
  logic                  pop;

  logic [LANES-1:0][QUEUE_BITS-1:0] in_queue;
  logic [LANES-1:0]                 head_valid_q;
  logic [LANES-1:0][QUEUE_BITS-1:0] head_queue_q;
  logic [LANES-1:0]                 next_valid;
  logic [LANES-1:0][QUEUE_BITS-1:0] next_queue;

  logic [LANES-1:0]                 entry_valid [INQ_DEPTH];
  logic [LANES-1:0][PORT_BITS-1:0]  entry_port  [INQ_DEPTH];
  logic [LANES-1:0][ELEM_BITS-1:0]  entry_data  [INQ_DEPTH];
  logic [LANES-1:0][QUEUE_BITS-1:0] entry_queue [INQ_DEPTH];

  logic [LANES-1:0][PORT_BITS-1:0] stored_port;
  logic [LANES-1:0][ELEM_BITS-1:0] stored_data;

  assign push          = (|in_valid) & ~(empty & take);
  assign pop           = ~empty & take;
  assign read_ptr_next = {read_ptr[INQ_DEPTH-2:0], read_ptr[INQ_DEPTH-1]};

  always_comb begin
    for (int i = 0; i < LANES; i++)
      in_queue[i] = QUEUE_BITS'(in_data[i]);
  end

  // line storage
  for (genvar e = 0; e < INQ_DEPTH; e++) begin : gen_entry
    logic                            entry_clk;
    logic [LANES-1:0]                valid_q;
    logic [LANES-1:0][PORT_BITS-1:0] port_q;
    logic [LANES-1:0][ELEM_BITS-1:0] data_q;

    enq_icg u_icg (
      .clk     (clk),
      .en      (push & write_ptr[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid_q <= in_valid;
      port_q  <= in_port;
      data_q  <= in_data;
    end

    assign entry_valid[e] = valid_q;
    assign entry_port[e]  = port_q;
    assign entry_data[e]  = data_q;

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
      assign entry_queue[e][i] = QUEUE_BITS'(data_q[i]);
    end
  end

  // head entry, or the input line itself when empty
  always_comb begin
    stored_port  = '0;
    stored_data  = '0;
    next_valid   = '0;
    next_queue   = '0;
    for (int e = 0; e < INQ_DEPTH; e++) begin
      stored_port  = stored_port | (entry_port[e] & {(LANES * PORT_BITS){read_ptr[e]}});
      stored_data  = stored_data | (entry_data[e] & {(LANES * ELEM_BITS){read_ptr[e]}});
      next_valid   = next_valid | (entry_valid[e] & {LANES{read_ptr_next[e]}});
      next_queue   = next_queue | (entry_queue[e] & {(LANES * QUEUE_BITS){read_ptr_next[e]}});
    end
  end

  assign head_valid = empty ? in_valid : head_valid_q;
  assign head_queue = empty ? in_queue : head_queue_q;
  assign head_port  = empty ? in_port : stored_port;
  assign head_data  = empty ? in_data : stored_data;

  // occupancy and backpressure
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign hold_next  = (count_next >= COUNT_BITS'(INQ_DEPTH - HOLD_THRESHOLD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= INQ_DEPTH'(1);
      read_ptr  <= INQ_DEPTH'(1);
      count     <= '0;
      empty     <= 1'b1;
    end else begin
      if (push)
        write_ptr <= {write_ptr[INQ_DEPTH-2:0], write_ptr[INQ_DEPTH-1]};
      if (pop)
        read_ptr <= read_ptr_next;
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // the head's valids and queues are kept in a register of their own, because
  // allocation starts from them
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid_q <= '0;
    else if (push && (count_next == COUNT_BITS'(1)))
      head_valid_q <= in_valid;
    else if (pop)
      head_valid_q <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (push && (count_next == COUNT_BITS'(1)))
      head_queue_q <= in_queue;
    else if (pop)
      head_queue_q <= next_queue;
  end

endmodule
