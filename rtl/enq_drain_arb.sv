module enq_drain_arb
  import enq_pkg::*;
#(
  localparam int QUEUE_BITS   = $clog2(SLICE_QUEUES),
  localparam int SLOT_BITS    = $clog2(QUEUE_SLOTS),
  localparam int POINTER_BITS = SLOT_BITS + 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] written,
  input  logic                                      credit_return,
  input  logic                                      drain_win,
  output logic                                      request_valid,
  output logic [QUEUE_BITS-1:0]                     request_queue,
  output logic [SLOT_BITS-1:0]                      request_slot
);

  localparam int CREDIT_BITS = $clog2(DRAIN_CREDITS + 1);

  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] issued;
  logic [SLICE_QUEUES-1:0]                   pending;
  logic [SLICE_QUEUES-1:0]                   upper;
  logic [SLICE_QUEUES-1:0]                   grant;
  logic [SLICE_QUEUES-1:0]                   upper_first;
  logic [SLICE_QUEUES-1:0]                   pending_first;
  logic                                      upper_seen;
  logic                                      pending_seen;
  logic [QUEUE_BITS-1:0]                     last;
  logic [QUEUE_BITS-1:0]                     grant_queue;
  logic [SLOT_BITS-1:0]                      grant_slot;
  logic [CREDIT_BITS-1:0]                    credits;
  logic                                      issue;

  // round robin from the queue after the last grant
  always_comb begin
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      pending[q] = (issued[q] != written[q]);
      upper[q]   = pending[q] && (QUEUE_BITS'(q) > last);
    end
    upper_seen   = 1'b0;
    pending_seen = 1'b0;
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      upper_first[q]   = upper[q] & ~upper_seen;
      pending_first[q] = pending[q] & ~pending_seen;
      upper_seen       = upper_seen | upper[q];
      pending_seen     = pending_seen | pending[q];
    end
    grant = upper_seen ? upper_first : pending_first;
    grant_queue = '0;
    grant_slot  = '0;
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      grant_queue = grant_queue | (QUEUE_BITS'(q) & {QUEUE_BITS{grant[q]}});
      grant_slot  = grant_slot | (SLOT_BITS'(issued[q]) & {SLOT_BITS{grant[q]}});
    end
  end

  // one read per cycle against a drain buffer credit; a credit arriving in this
  // cycle counts already, or the loop is one edge longer than the credits cover
  assign issue = (~request_valid | drain_win) & (|pending) & ((credits != '0) | credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued        <= '0;
      last          <= QUEUE_BITS'(SLICE_QUEUES - 1);
      credits       <= CREDIT_BITS'(DRAIN_CREDITS);
      request_valid <= 1'b0;
    end else begin
      for (int q = 0; q < SLICE_QUEUES; q++)
        if (issue && grant[q])
          issued[q] <= issued[q] + 1'b1;
      if (issue)
        last <= grant_queue;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
      if (issue)
        request_valid <= 1'b1;
      else if (drain_win)
        request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_queue <= grant_queue;
      request_slot  <= grant_slot;
    end
  end

endmodule
