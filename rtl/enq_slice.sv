module enq_slice
  import enq_pkg::*;
#(
  parameter int REPLAY_DEPTH = 4
) (
  input  logic                           clk_q,
  input  logic                           rst_q_n,
  input  logic [LANES-1:0]               in_valid,
  input  logic [LANES*PORT_BITS-1:0]     in_port,
  input  logic [LINE_BITS-1:0]           in_data,
  output logic                           hold,
  output logic [LANES-1:0]               ovf_valid,
  output logic [LANES*PORT_BITS-1:0]     ovf_port,
  output logic                           dr_valid,
  input  logic                           dr_credit,
  output logic [ELEM_BITS-1:0]           dr_data,
  output logic [QID_BITS-1:0]            dr_qid,
  output logic [BANKS-1:0]               nt_valid,
  output logic [BANKS*QID_BITS-1:0]      nt_qid,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           scan_out
);

  // the oldest replay entry leaves at least every other cycle, so live entries
  // span at most 2 * LANES * REPLAY_DEPTH lines, under half the sequence range
  localparam int SEQ_BITS     = $clog2(2 * LANES * REPLAY_DEPTH + 1) + 1;
  localparam int QUEUE_BITS   = $clog2(SLICE_QUEUES);
  localparam int SLOT_BITS    = $clog2(QUEUE_SLOTS);
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int COUNT_BITS   = $clog2(REPLAY_DEPTH + 1);
  localparam int ADDR_BITS    = $clog2(BANK_WORDS);

  logic                            rst_n;
  logic                            credit_return;
  logic [LANES-1:0]                s0_valid;
  logic [LANES-1:0][PORT_BITS-1:0] s0_port;
  logic [LANES-1:0][ELEM_BITS-1:0] s0_data;

  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][QUEUE_BITS-1:0] head_queue;
  logic [LANES-1:0][PORT_BITS-1:0] head_port;
  logic [LANES-1:0][ELEM_BITS-1:0] head_data;
  logic                            hold_next;
  logic                            take;
  logic [LANES-1:0]                drop;

  logic [LANES-1:0]                   s2_valid;
  logic [LANES-1:0][QUEUE_BITS-1:0]   s2_queue;
  logic [LANES-1:0][POINTER_BITS-1:0] s2_slot;
  logic [SEQ_BITS-1:0]                s2_seq;
  logic [LANES-1:0][ELEM_BITS-1:0]    s2_data;

  logic [LANES-1:0][COUNT_BITS-1:0]          replay_count;
  logic [LANES-1:0]                          replay_free;
  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] written;
  logic                                      drain_win;
  logic                                      request_valid;
  logic [QUEUE_BITS-1:0]                     request_queue;
  logic [SLOT_BITS-1:0]                      request_slot;

  logic [BANKS-1:0]                ram_ce;
  logic [BANKS-1:0]                ram_we;
  logic [BANKS-1:0][ADDR_BITS-1:0] ram_addr;
  logic [BANKS-1:0][ELEM_BITS-1:0] ram_wdata;
  logic [BANKS-1:0][ELEM_BITS-1:0] ram_rdata;
  logic [BANKS-1:0]                read_bank;
  logic [ELEM_BITS-1:0]            read_data;

  // the reset pin is registered like the other inputs, so the slice leaves
  // reset one edge after rst_q_n rises
  always_ff @(posedge clk_q) begin
    rst_n <= rst_q_n;
  end

  // input pins
  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      s0_valid      <= '0;
      credit_return <= 1'b0;
    end else begin
      s0_valid      <= in_valid;
      credit_return <= dr_credit;
    end
  end

  always_ff @(posedge clk_q) begin
    s0_port <= in_port;
    s0_data <= in_data;
  end

  // S1 input queue and allocation
  enq_inq u_inq (
    .clk        (clk_q),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s0_valid),
    .in_port    (s0_port),
    .in_data    (s0_data),
    .take       (take),
    .head_valid (head_valid),
    .head_queue (head_queue),
    .head_port  (head_port),
    .head_data  (head_data),
    .hold_next  (hold_next)
  );

  enq_alloc #(
    .REPLAY_DEPTH (REPLAY_DEPTH),
    .SEQ_BITS     (SEQ_BITS)
  ) u_alloc (
    .clk          (clk_q),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_queue   (head_queue),
    .head_data    (head_data),
    .replay_count (replay_count),
    .replay_free  (replay_free),
    .drain_win    (drain_win),
    .drain_queue  (request_queue),
    .take         (take),
    .drop         (drop),
    .s2_valid     (s2_valid),
    .s2_queue     (s2_queue),
    .s2_slot      (s2_slot),
    .s2_seq       (s2_seq),
    .s2_data      (s2_data)
  );

  // S2 bank arbitration and drain requests
  enq_bank_arb #(
    .REPLAY_DEPTH (REPLAY_DEPTH),
    .SEQ_BITS     (SEQ_BITS)
  ) u_bank_arb (
    .clk           (clk_q),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s2_valid      (s2_valid),
    .s2_queue      (s2_queue),
    .s2_slot       (s2_slot),
    .s2_seq        (s2_seq),
    .s2_data       (s2_data),
    .request_valid (request_valid),
    .request_queue (request_queue),
    .request_slot  (request_slot),
    .drain_win     (drain_win),
    .replay_count  (replay_count),
    .replay_free   (replay_free),
    .written       (written),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  enq_drain_arb u_drain_arb (
    .clk           (clk_q),
    .rst_n         (rst_n),
    .written       (written),
    .credit_return (credit_return),
    .drain_win     (drain_win),
    .request_valid (request_valid),
    .request_queue (request_queue),
    .request_slot  (request_slot)
  );

  // banks
  enq_sram_256x128 u_bank0 (
    .clk   (clk_q),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  enq_sram_256x128 u_bank1 (
    .clk   (clk_q),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  enq_sram_256x128 u_bank2 (
    .clk   (clk_q),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  enq_sram_256x128 u_bank3 (
    .clk   (clk_q),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // read data is taken in the cycle after the read, the only cycle it is valid
  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++)
      read_data = read_data | (ram_rdata[b] & {ELEM_BITS{read_bank[b]}});
  end

  // output pins
  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      read_bank <= '0;
      hold      <= 1'b0;
      ovf_valid <= '0;
      dr_valid  <= 1'b0;
      nt_valid  <= '0;
    end else begin
      read_bank <= ram_ce & ~ram_we;
      hold      <= hold_next;
      ovf_valid <= drop;
      dr_valid  <= |read_bank;
      nt_valid  <= ram_ce & ram_we;
    end
  end

  always_ff @(posedge clk_q) begin
    ovf_port <= head_port;
    dr_data  <= read_data;
    dr_qid   <= QID_BITS'(read_data);
    for (int b = 0; b < BANKS; b++)
      nt_qid[b*QID_BITS +: QID_BITS] <= QID_BITS'(ram_wdata[b]);
  end

  // chains are stitched after synthesis
  assign scan_out = 1'b0;

endmodule
