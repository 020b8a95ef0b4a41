module enq_alloc
  import enq_pkg::*;
#(
  parameter  int REPLAY_DEPTH = 4,
  parameter  int SEQ_BITS     = 5,
  localparam int QUEUE_BITS   = $clog2(SLICE_QUEUES),
  localparam int POINTER_BITS = $clog2(QUEUE_SLOTS) + 1,
  localparam int COUNT_BITS   = $clog2(REPLAY_DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [LANES-1:0]                   head_valid,
  input  logic [LANES-1:0][QUEUE_BITS-1:0]   head_queue,
  input  logic [LANES-1:0][ELEM_BITS-1:0]    head_data,
  input  logic [LANES-1:0][COUNT_BITS-1:0]   replay_count,
  input  logic [LANES-1:0]                   replay_free,
  input  logic                               drain_win,
  input  logic [QUEUE_BITS-1:0]              drain_queue,
  output logic                               take,
  output logic [LANES-1:0]                   drop,
  output logic [LANES-1:0]                   s2_valid,
  output logic [LANES-1:0][QUEUE_BITS-1:0]   s2_queue,
  output logic [LANES-1:0][POINTER_BITS-1:0] s2_slot,
  output logic [SEQ_BITS-1:0]                s2_seq,
  output logic [LANES-1:0][ELEM_BITS-1:0]    s2_data
);

  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] tail;
  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] head;
  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] tail_next;
  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] head_next;
  logic [SLICE_QUEUES-1:0][LANES:0]          queue_room;
  logic [SEQ_BITS-1:0]                       seq;

  logic [LANES-1:0][SLICE_QUEUES-1:0]    lane_select;
  logic [LANES-1:0][LANE_COUNT_BITS-1:0] lane_offset;
  logic [LANES-1:0][POINTER_BITS-1:0]    lane_slot;
  logic [LANES-1:0]                      lane_fits;
  logic [LANES-1:0][COUNT_BITS:0]        replay_total;
  logic [LANES-1:0]                      replay_room;

  // queue decode, and each lane's place among earlier lanes of its queue
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_select[i] = head_valid[i] ? (SLICE_QUEUES'(1) << head_queue[i]) : '0;
      lane_offset[i] = '0;
      for (int j = 0; j < LANES; j++)
        if ((j < i) && head_valid[j] && (head_queue[j] == head_queue[i]))
          lane_offset[i] = lane_offset[i] + 1'b1;
    end
  end

  // per-queue room and tail update
  always_comb begin
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      logic [POINTER_BITS-1:0]    used;
      logic [POINTER_BITS-1:0]    queue_head;
      logic [LANES:0]             room;
      logic [LANE_COUNT_BITS-1:0] lanes;
      queue_head = head[q];
      used       = tail[q] - queue_head;
      for (int m = 0; m <= LANES; m++)
        room[m] = (used <= POINTER_BITS'(QUEUE_SLOTS - m));
      queue_room[q] = room;
      lanes = '0;
      for (int i = 0; i < LANES; i++) begin
        logic [SLICE_QUEUES-1:0] select;
        select = lane_select[i];
        lanes  = lanes + LANE_COUNT_BITS'(select[q]);
      end
      // a queue that fills ends exactly one wrap ahead of its head
      if (room[lanes])
        tail_next[q] = tail[q] + POINTER_BITS'(lanes);
      else
        tail_next[q] = queue_head + POINTER_BITS'(QUEUE_SLOTS);
      if (drain_win && (drain_queue == QUEUE_BITS'(q)))
        head_next[q] = queue_head + 1'b1;
      else
        head_next[q] = queue_head;
    end
  end

  // slots and drops per lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [SLICE_QUEUES-1:0] select;
      logic [SLICE_QUEUES-1:0] fits;
      logic [POINTER_BITS-1:0] lane_tail;
      select    = lane_select[i];
      lane_tail = '0;
      for (int q = 0; q < SLICE_QUEUES; q++) begin
        logic [LANES:0] room;
        room      = queue_room[q];
        fits[q]   = room[lane_offset[i] + 1'b1];
        lane_tail = lane_tail | (tail[q] & {POINTER_BITS{select[q]}});
      end
      lane_fits[i] = |(select & fits);
      lane_slot[i] = lane_tail + POINTER_BITS'(lane_offset[i]);
    end
  end

  // replay room, counting the line in S2 and the heads that leave this cycle
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      replay_total[i] = {1'b0, replay_count[i]} + (COUNT_BITS + 1)'(s2_valid[i]);
      if (replay_free[i])
        replay_room[i] = (replay_total[i] <= (COUNT_BITS + 1)'(REPLAY_DEPTH));
      else
        replay_room[i] = (replay_total[i] < (COUNT_BITS + 1)'(REPLAY_DEPTH));
    end
  end

  assign take = (|head_valid) & (&(replay_room | ~head_valid));
  assign drop = head_valid & ~lane_fits & {LANES{take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail     <= '0;
      head     <= '0;
      seq      <= '0;
      s2_valid <= '0;
    end else begin
      if (take) begin
        tail <= tail_next;
        seq  <= seq + 1'b1;
      end
      head     <= head_next;
      s2_valid <= head_valid & lane_fits & {LANES{take}};
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= head_queue;
    s2_slot  <= lane_slot;
    s2_seq   <= seq;
    s2_data  <= head_data;
  end

endmodule
