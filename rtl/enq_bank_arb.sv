module enq_bank_arb
  import enq_pkg::*;
#(
  parameter  int REPLAY_DEPTH = 4,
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

  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int ROW_BITS   = SLOT_BITS - BANK_BITS;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int PLACE_BITS = (REPLAY_DEPTH > 1) ? $clog2(REPLAY_DEPTH) : 1;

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
  logic [LANES-1:0]                                   ready_win;
  logic [LANES-1:0]                                   head_link;
  logic [LANES-1:0][LANE_BITS-1:0]                    head_link_lane;
  logic [LANES-1:0]                                   chain_wait;
  logic [LANES-1:0]                                   chain_win;
  logic [BANKS-1:0]                                   busy;
  logic [BANKS-1:0]                                   ready_busy;
  logic [BANKS-1:0]                                   chain_open;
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
  logic [LANES-1:0]                   follow_head;
  logic [LANES-1:0][LANES-1:0]        lane_link;
  logic [LANES-1:0]                   push_link;
  logic [LANES-1:0][LANE_BITS-1:0]    push_link_lane;
  logic [LANES-1:0][PLACE_BITS-1:0]   push_link_place;
  logic [LANES-1:0][QUEUE_BITS-1:0]   tail_queue;
  logic [LANES-1:0][POINTER_BITS-1:0] tail_slot;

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
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .push            (push[i]),
      .push_queue      (s2_queue[i]),
      .push_slot       (s2_slot[i]),
      .push_seq        (s2_seq),
      .push_data       (s2_data[i]),
      .push_ready      (push_ready[i]),
      .push_link       (push_link[i]),
      .push_link_lane  (push_link_lane[i]),
      .push_link_place (push_link_place[i]),
      .lane_pop        (replay_win),
      .pop             (replay_win[i]),
      .writer_valid    (replay_win),
      .writer_queue    (head_queue),
      .writer_next     (head_next),
      .head_valid      (head_valid[i]),
      .head_ready      (head_ready[i]),
      .head_queue      (head_queue[i]),
      .head_slot       (head_slot[i]),
      .head_seq        (head_seq[i]),
      .head_data       (head_data[i]),
      .head_link       (head_link[i]),
      .head_link_lane  (head_link_lane[i]),
      .tail_queue      (tail_queue[i]),
      .tail_slot       (tail_slot[i]),
      .count           (replay_count[i]),
      .held_valid      (held_valid[i]),
      .held_queue      (held_queue[i])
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
      ready_win[h] = head_contend[h] & ~(|beaten) & ~(request_first && (request_bank == head_bank[h]));
    end
    for (int b = 0; b < BANKS; b++) begin
      ready_busy[b] = 1'b0;
      for (int h = 0; h < LANES; h++)
        ready_busy[b] = ready_busy[b] | (head_contend[h] && (head_bank[h] == BANK_BITS'(b)));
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

  // A head that is not ready, and whose slot follows the ready head of another lane,
  // keeps its bank from the drain read and the new elements, and is written when
  // that head is sure to be written. No two such heads meet on a bank, because
  // the heads that they follow are alone on theirs.
  always_comb begin
    for (int h = 0; h < LANES; h++)
      chain_wait[h] = head_valid[h] & ~head_ready[h] & head_link[h] & head_contend[head_link_lane[h]];
    for (int b = 0; b < BANKS; b++) begin
      chain_open[b] = ~ready_busy[b] & ~(request_first && (request_bank == BANK_BITS'(b)));
      busy[b]       = ready_busy[b];
      for (int h = 0; h < LANES; h++)
        busy[b] = busy[b] | (chain_wait[h] && (head_bank[h] == BANK_BITS'(b)));
    end
    for (int h = 0; h < LANES; h++)
      chain_win[h] = chain_wait[h] & replay_free[head_link_lane[h]] & chain_open[head_bank[h]];
  end

  assign replay_win = ready_win | chain_win;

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
      logic [LANES-1:0] links;
      for (int h = 0; h < LANES; h++)
        links[h] = s2_valid[i] && head_valid[h] && (head_queue[h] == s2_queue[i]) && (head_next[h] == s2_slot[i]);
      lane_link[i] = links;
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
    // Every earlier element of a queue is written or waits in replay, so the
    // first lane of a queue without replay entries is next to be written. With
    // one entry of the queue in replay, at a head that is sure to be written, the
    // lane follows it in the same cycle.
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] head_hit;
      logic [LANES-1:0] rest_hit;
      for (int l = 0; l < LANES; l++) begin
        logic [REPLAY_DEPTH-1:0]                 live;
        logic [REPLAY_DEPTH-1:0][QUEUE_BITS-1:0] queues;
        live        = held_valid[l];
        queues      = held_queue[l];
        head_hit[l] = live[0] && (queues[0] == s2_queue[i]);
        rest_hit[l] = 1'b0;
        for (int e = 1; e < REPLAY_DEPTH; e++)
          if (live[e] && (queues[e] == s2_queue[i]))
            rest_hit[l] = 1'b1;
      end
      in_order[i]    = ~(|same_queue[i]) & ~(|head_hit) & ~(|rest_hit);
      follow_head[i] = ~(|same_queue[i]) & ~(|rest_hit) & (|(head_hit & replay_free)) & ~(|(head_hit & ~replay_free));
      candidate[i]   = s2_valid[i] & ~taken[lane_bank[i]] & (in_order[i] | follow_head[i] | (|same_queue[i]));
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
      logic [LANES-1:0] links;
      queue_hit     = same_queue[i];
      links         = lane_link[i];
      push[i]       = s2_valid[i] & ~write[i];
      push_ready[i] = in_order[i];
      for (int h = 0; h < LANES; h++)
        if (replay_win[h] && links[h])
          push_ready[i] = 1'b1;
      for (int j = 0; j < LANES; j++)
        if (queue_hit[j] && write[j] && (lane_next[j] == s2_slot[i]))
          push_ready[i] = 1'b1;
    end
  end

  // lane and place of the element before a loser, where it waits in replay at a
  // lane's head, at a lane's tail or among the losers of this line
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] queue_hit;
      logic [LANES-1:0] links;
      queue_hit          = same_queue[i];
      links              = lane_link[i];
      push_link[i]       = 1'b0;
      push_link_lane[i]  = '0;
      push_link_place[i] = '0;
      for (int g = 0; g < LANES; g++) begin
        logic [POINTER_BITS-1:0] tail_next;
        tail_next = tail_slot[g] + 1'b1;
        if ((g != i) && (replay_count[g] != '0) && (tail_queue[g] == s2_queue[i]) && (tail_next == s2_slot[i])) begin
          push_link[i]       = 1'b1;
          push_link_lane[i]  = LANE_BITS'(g);
          push_link_place[i] = PLACE_BITS'(replay_count[g] - COUNT_BITS'(1) - COUNT_BITS'(replay_win[g]));
        end
        if ((g != i) && links[g]) begin
          push_link[i]       = 1'b1;
          push_link_lane[i]  = LANE_BITS'(g);
          push_link_place[i] = '0;
        end
      end
      for (int j = 0; j < LANES; j++)
        if (queue_hit[j] && (lane_next[j] == s2_slot[i])) begin
          push_link[i]       = 1'b1;
          push_link_lane[i]  = LANE_BITS'(j);
          push_link_place[i] = PLACE_BITS'(replay_count[j] - COUNT_BITS'(replay_win[j]));
        end
    end
  end

  // Written pointers follow the last write of each queue. A queue has at most one
  // ready head, one chained head and one last new lane writing, in that slot order.
  always_comb begin
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      logic                    ready_load;
      logic                    chain_load;
      logic                    lane_load;
      logic [POINTER_BITS-1:0] ready_value;
      logic [POINTER_BITS-1:0] chain_value;
      logic [POINTER_BITS-1:0] lane_value;
      ready_load  = 1'b0;
      chain_load  = 1'b0;
      lane_load   = 1'b0;
      ready_value = '0;
      chain_value = '0;
      lane_value  = '0;
      for (int h = 0; h < LANES; h++) begin
        logic [SLICE_QUEUES-1:0] select;
        logic                    ready_hit;
        logic                    chain_hit;
        select      = head_select[h];
        ready_hit   = ready_win[h] & select[q];
        chain_hit   = chain_win[h] & select[q];
        ready_load  = ready_load | ready_hit;
        chain_load  = chain_load | chain_hit;
        ready_value = ready_value | (head_next[h] & {POINTER_BITS{ready_hit}});
        chain_value = chain_value | (head_next[h] & {POINTER_BITS{chain_hit}});
      end
      for (int i = 0; i < LANES; i++) begin
        logic [SLICE_QUEUES-1:0] select;
        logic                    hit;
        select     = lane_select[i];
        hit        = last[i] & select[q];
        lane_load  = lane_load | hit;
        lane_value = lane_value | (lane_next[i] & {POINTER_BITS{hit}});
      end
      written_load[q] = ready_load | chain_load | lane_load;
      if (lane_load)
        written_value[q] = lane_value;
      else if (chain_load)
        written_value[q] = chain_value;
      else
        written_value[q] = ready_value;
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
