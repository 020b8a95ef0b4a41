module enq_bank_arb
  import enq_pkg::*;
#(
  parameter  int REPLAY_DEPTH = 2,
  parameter  int SEQ_BITS     = 5,
  localparam int QUEUE_BITS   = $clog2(SLICE_QUEUES),
  localparam int SLOT_BITS    = $clog2(QUEUE_SLOTS),
  localparam int POINTER_BITS = SLOT_BITS + 1,
  localparam int COUNT_BITS   = $clog2(REPLAY_DEPTH + 1),
  localparam int ADDR_BITS    = $clog2(BANK_WORDS)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [LANES-1:0]                          s2_valid,
  input  logic [LANES-1:0][QUEUE_BITS-1:0]          s2_queue,
  input  logic [LANES-1:0][POINTER_BITS-1:0]        s2_slot,
  input  logic [SEQ_BITS-1:0]                       s2_seq,
  input  logic [LANES-1:0][ELEM_BITS-1:0]           s2_data,
  input  logic                                      request_valid,
  input  logic [QUEUE_BITS-1:0]                     request_queue,
  input  logic [SLOT_BITS-1:0]                      request_slot,
  output logic                                      drain_win,
  output logic [LANES-1:0][COUNT_BITS-1:0]          replay_count,
  output logic [LANES-1:0]                          replay_free,
  output logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] written,
  output logic [BANKS-1:0]                          ram_ce,
  output logic [BANKS-1:0]                          ram_we,
  output logic [BANKS-1:0][ADDR_BITS-1:0]           ram_addr,
  output logic [BANKS-1:0][ELEM_BITS-1:0]           ram_wdata
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS  = SLOT_BITS - BANK_BITS;

  logic [LANES-1:0]                                   head_valid;
  logic [LANES-1:0]                                   head_ready;
  logic [LANES-1:0][QUEUE_BITS-1:0]                   head_queue;
  logic [LANES-1:0][POINTER_BITS-1:0]                 head_slot;
  logic [LANES-1:0][SEQ_BITS-1:0]                     head_seq;
  logic [LANES-1:0][ELEM_BITS-1:0]                    head_data;
  logic [LANES-1:0][BANK_BITS-1:0]                    head_bank;
  logic [LANES-1:0][POINTER_BITS-1:0]                 head_next;
  logic [LANES-1:0][SLICE_QUEUES-1:0]                 head_select;
  logic [LANES-1:0]                                   head_contend;
  logic [LANES-1:0][REPLAY_DEPTH-1:0]                 held_valid;
  logic [LANES-1:0][REPLAY_DEPTH-1:0][QUEUE_BITS-1:0] held_queue;
  logic [LANES-1:0]                                   replay_win;
  logic [BANKS-1:0]                                   busy;
  logic [BANKS-1:0]                                   taken;
  logic [BANK_BITS-1:0]                               request_bank;
  logic                                               request_first;

  logic [LANES-1:0][BANK_BITS-1:0]    lane_bank;
  logic [LANES-1:0][POINTER_BITS-1:0] lane_next;
  logic [LANES-1:0][SLICE_QUEUES-1:0] lane_select;
  logic [LANES-1:0]                   in_order;
  logic [LANES-1:0][LANES-1:0]        same_queue;
  logic [LANES-1:0][LANES-1:0]        same_bank;
  logic [LANES-1:0]                   candidate;
  logic [LANES-1:0]                   write;
  logic [LANES-1:0]                   last;
  logic [LANES-1:0]                   push;
  logic [LANES-1:0]                   push_ready;

  logic [SLICE_QUEUES-1:0]                   written_load;
  logic [SLICE_QUEUES-1:0][POINTER_BITS-1:0] written_value;

  logic [BANKS-1:0]                ce_next;
  logic [BANKS-1:0]                we_next;
  logic [BANKS-1:0][ADDR_BITS-1:0] addr_next;
  logic [BANKS-1:0][ELEM_BITS-1:0] wdata_next;

  // replay FIFOs, one per lane
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    enq_replay #(
      .DEPTH    (REPLAY_DEPTH),
      .SEQ_BITS (SEQ_BITS)
    ) u_replay (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (push[i]),
      .push_queue   (s2_queue[i]),
      .push_slot    (s2_slot[i]),
      .push_seq     (s2_seq),
      .push_data    (s2_data[i]),
      .push_ready   (push_ready[i]),
      .pop          (replay_win[i]),
      .writer_valid (replay_win),
      .writer_queue (head_queue),
      .writer_next  (head_next),
      .head_valid   (head_valid[i]),
      .head_ready   (head_ready[i]),
      .head_queue   (head_queue[i]),
      .head_slot    (head_slot[i]),
      .head_seq     (head_seq[i]),
      .head_data    (head_data[i]),
      .count        (replay_count[i]),
      .held_valid   (held_valid[i]),
      .held_queue   (held_queue[i])
    );
  end

  // the oldest ready replay head wins its bank
  always_comb begin
    for (int h = 0; h < LANES; h++) begin
      head_bank[h]    = BANK_BITS'(head_slot[h]);
      head_next[h]    = head_slot[h] + 1'b1;
      head_select[h]  = SLICE_QUEUES'(1) << head_queue[h];
      head_contend[h] = head_valid[h] & head_ready[h];
    end
    for (int h = 0; h < LANES; h++) begin
      logic [LANES-1:0] beaten;
      for (int o = 0; o < LANES; o++) begin
        logic signed [SEQ_BITS-1:0] age;
        logic                       elder;
        age = head_seq[o] - head_seq[h];
        if (head_seq[o] == head_seq[h])
          elder = (o < h);
        else
          elder = (age < 0);
        beaten[o] = head_contend[o] && (o != h) && (head_bank[o] == head_bank[h]) && elder;
      end
      replay_win[h] = head_contend[h] & ~(|beaten) & ~(request_first && (request_bank == head_bank[h]));
    end
    for (int b = 0; b < BANKS; b++) begin
      busy[b] = 1'b0;
      for (int h = 0; h < LANES; h++)
        busy[b] = busy[b] | (head_contend[h] && (head_bank[h] == BANK_BITS'(b)));
    end
    // allocation counts a head as freed only when it is alone on its bank,
    // because the age compare does not fit in front of the allocation decision
    for (int h = 0; h < LANES; h++) begin
      replay_free[h] = head_contend[h] & ~(request_first && (request_bank == head_bank[h]));
      for (int o = 0; o < LANES; o++)
        if ((o != h) && head_contend[o] && (head_bank[o] == head_bank[h]))
          replay_free[h] = 1'b0;
    end
  end

  // the drain read comes next, but a read that lost its bank goes first in the
  // following cycle, so that a drain port never pauses two cycles in a row
  assign request_bank = BANK_BITS'(request_slot);
  assign drain_win    = request_valid & (request_first | ~busy[request_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_first <= 1'b0;
    else
      request_first <= request_valid & ~drain_win;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      taken[b] = busy[b] | (request_valid && (request_bank == BANK_BITS'(b)));
  end

  // new elements in lane order, each queue in slot order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_bank[i]   = BANK_BITS'(s2_slot[i]);
      lane_next[i]   = s2_slot[i] + 1'b1;
      lane_select[i] = SLICE_QUEUES'(1) << s2_queue[i];
    end
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] queue_hit;
      logic [LANES-1:0] bank_hit;
      for (int j = 0; j < LANES; j++) begin
        queue_hit[j] = (j < i) && s2_valid[j] && (s2_queue[j] == s2_queue[i]);
        bank_hit[j]  = (j < i) && s2_valid[j] && (lane_bank[j] == lane_bank[i]);
      end
      same_queue[i] = queue_hit;
      same_bank[i]  = bank_hit;
    end
    // every earlier element of a queue is written or waits in replay, so the
    // first lane of a queue without replay entries is next to be written
    for (int i = 0; i < LANES; i++) begin
      in_order[i] = ~(|same_queue[i]);
      for (int l = 0; l < LANES; l++) begin
        logic [REPLAY_DEPTH-1:0]                 live;
        logic [REPLAY_DEPTH-1:0][QUEUE_BITS-1:0] queues;
        live   = held_valid[l];
        queues = held_queue[l];
        for (int e = 0; e < REPLAY_DEPTH; e++)
          if (live[e] && (queues[e] == s2_queue[i]))
            in_order[i] = 1'b0;
      end
      candidate[i] = s2_valid[i] & ~taken[lane_bank[i]] & (in_order[i] | (|same_queue[i]));
    end
    write = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] queue_hit;
      logic [LANES-1:0] bank_hit;
      queue_hit = same_queue[i];
      bank_hit  = same_bank[i];
      write[i]  = candidate[i] & ~(|(bank_hit & write)) & ~(|(queue_hit & ~write));
    end
    for (int i = 0; i < LANES; i++) begin
      last[i] = write[i];
      for (int k = 0; k < LANES; k++) begin
        logic [LANES-1:0] queue_hit;
        queue_hit = same_queue[k];
        if (queue_hit[i] && write[k])
          last[i] = 1'b0;
      end
    end
  end

  // losers wait in replay, ready at once if the slot before them is written now
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] queue_hit;
      queue_hit     = same_queue[i];
      push[i]       = s2_valid[i] & ~write[i];
      push_ready[i] = in_order[i];
      for (int h = 0; h < LANES; h++)
        if (replay_win[h] && (head_queue[h] == s2_queue[i]) && (head_next[h] == s2_slot[i]))
          push_ready[i] = 1'b1;
      for (int j = 0; j < LANES; j++)
        if (queue_hit[j] && write[j] && (lane_next[j] == s2_slot[i]))
          push_ready[i] = 1'b1;
    end
  end

  // written pointers follow the last write of each queue
  always_comb begin
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      logic                    load;
      logic [POINTER_BITS-1:0] value;
      load  = 1'b0;
      value = '0;
      for (int h = 0; h < LANES; h++) begin
        logic [SLICE_QUEUES-1:0] select;
        logic                    hit;
        select = head_select[h];
        hit    = replay_win[h] & select[q];
        load   = load | hit;
        value  = value | (head_next[h] & {POINTER_BITS{hit}});
      end
      for (int i = 0; i < LANES; i++) begin
        logic [SLICE_QUEUES-1:0] select;
        logic                    hit;
        select = lane_select[i];
        hit    = last[i] & select[q];
        load   = load | hit;
        value  = value | (lane_next[i] & {POINTER_BITS{hit}});
      end
      written_load[q]  = load;
      written_value[q] = value;
    end
  end

  // bank inputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic                  drain_here;
      logic                  write_here;
      logic [ADDR_BITS-1:0]  addr;
      logic [ELEM_BITS-1:0]  data;
      drain_here = drain_win && (request_bank == BANK_BITS'(b));
      write_here = 1'b0;
      addr       = {request_queue, ROW_BITS'(request_slot >> BANK_BITS)} & {ADDR_BITS{drain_here}};
      data       = '0;
      for (int h = 0; h < LANES; h++) begin
        logic here;
        here       = replay_win[h] && (head_bank[h] == BANK_BITS'(b));
        write_here = write_here | here;
        addr       = addr | ({head_queue[h], ROW_BITS'(head_slot[h] >> BANK_BITS)} & {ADDR_BITS{here}});
        data       = data | (head_data[h] & {ELEM_BITS{here}});
      end
      for (int i = 0; i < LANES; i++) begin
        logic here;
        here       = write[i] && (lane_bank[i] == BANK_BITS'(b));
        write_here = write_here | here;
        addr       = addr | ({s2_queue[i], ROW_BITS'(s2_slot[i] >> BANK_BITS)} & {ADDR_BITS{here}});
        data       = data | (s2_data[i] & {ELEM_BITS{here}});
      end
      ce_next[b]    = write_here | drain_here;
      we_next[b]    = write_here;
      addr_next[b]  = addr;
      wdata_next[b] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      ram_ce  <= '0;
      ram_we  <= '0;
    end else begin
      for (int q = 0; q < SLICE_QUEUES; q++)
        if (written_load[q])
          written[q] <= written_value[q];
      ram_ce <= ce_next;
      ram_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= addr_next;
    ram_wdata <= wdata_next;
  end

endmodule
