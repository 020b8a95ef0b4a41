module enq_replay
  import enq_pkg::*;
#(
  parameter  int DEPTH        = 4,
  parameter  int SEQ_BITS     = 5,
  localparam int QUEUE_BITS   = $clog2(SLICE_QUEUES),
  localparam int POINTER_BITS = $clog2(QUEUE_SLOTS) + 1,
  localparam int COUNT_BITS   = $clog2(DEPTH + 1),
  localparam int LANE_BITS    = $clog2(LANES),
  localparam int PLACE_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               push,
  input  logic [QUEUE_BITS-1:0]              push_queue,
  input  logic [POINTER_BITS-1:0]            push_slot,
  input  logic [SEQ_BITS-1:0]                push_seq,
  input  logic [ELEM_BITS-1:0]               push_data,
  input  logic                               push_ready,
  input  logic                               push_link,
  input  logic [LANE_BITS-1:0]               push_link_lane,
  input  logic [PLACE_BITS-1:0]              push_link_place,
  input  logic                               pop,
  input  logic [LANES-1:0]                   lane_pop,
  input  logic [LANES-1:0]                   writer_valid,
  input  logic [LANES-1:0][QUEUE_BITS-1:0]   writer_queue,
  input  logic [LANES-1:0][POINTER_BITS-1:0] writer_next,
  output logic                               head_valid,
  output logic                               head_ready,
  output logic [QUEUE_BITS-1:0]              head_queue,
  output logic [POINTER_BITS-1:0]            head_slot,
  output logic [SEQ_BITS-1:0]                head_seq,
  output logic [ELEM_BITS-1:0]               head_data,
  output logic                               head_link,
  output logic [LANE_BITS-1:0]               head_link_lane,
  output logic [QUEUE_BITS-1:0]              tail_queue,
  output logic [POINTER_BITS-1:0]            tail_slot,
  output logic [COUNT_BITS-1:0]              count,
  output logic [DEPTH-1:0]                   held_valid,
  output logic [DEPTH-1:0][QUEUE_BITS-1:0]   held_queue
);

  // entries fill from 0 and move down on a pop, so the head is always entry 0
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] follows;
  logic [DEPTH:0]   valid_above;
  logic [DEPTH:0]   ready_above;
  logic [DEPTH:0]   filled_below;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] ready_next;

  // Where known, each entry keeps the lane and place of the element before it in
  // its queue, so that a head can follow another lane's head without comparing
  // slots. The place counts down with that lane's pops.
  logic [DEPTH-1:0]                 link;
  logic [DEPTH-1:0][LANE_BITS-1:0]  link_lane;
  logic [DEPTH-1:0][PLACE_BITS-1:0] link_place;
  logic [DEPTH-1:0]                 link_next;
  logic [DEPTH-1:0][LANE_BITS-1:0]  link_lane_next;
  logic [DEPTH-1:0][PLACE_BITS-1:0] link_place_next;

  logic [QUEUE_BITS-1:0]   entry_queue [DEPTH];
  logic [POINTER_BITS-1:0] entry_slot  [DEPTH];
  logic [SEQ_BITS-1:0]     entry_seq   [DEPTH];
  logic [ELEM_BITS-1:0]    entry_data  [DEPTH];

  // an entry becomes ready when the slot before it is written
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      follows[e] = 1'b0;
      for (int c = 0; c < LANES; c++)
        follows[e] = follows[e] | (writer_valid[c] && (writer_queue[c] == entry_queue[e]) && (writer_next[c] == entry_slot[e]));
    end
  end

  assign valid_above  = {1'b0, valid};
  assign ready_above  = {1'b0, ready | follows};
  assign filled_below = {valid, 1'b1};

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      shift[e] = pop & valid_above[e + 1];
      if (pop)
        push_here[e] = push & valid[e] & ~valid_above[e + 1];
      else
        push_here[e] = push & ~valid[e] & filled_below[e];
      if (pop)
        valid_next[e] = valid_above[e + 1] | push_here[e];
      else
        valid_next[e] = valid[e] | push_here[e];
      if (shift[e])
        ready_next[e] = ready_above[e + 1];
      else if (push_here[e])
        ready_next[e] = push_ready;
      else
        ready_next[e] = valid_next[e] & (ready[e] | follows[e]);
    end
  end

  // links move down with their entries
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic                  source;
      logic [LANE_BITS-1:0]  source_lane;
      logic [PLACE_BITS-1:0] source_place;
      if (e < DEPTH - 1) begin
        source       = link[e + 1];
        source_lane  = link_lane[e + 1];
        source_place = link_place[e + 1];
      end else begin
        source       = 1'b0;
        source_lane  = '0;
        source_place = '0;
      end
      if (!shift[e]) begin
        source       = link[e];
        source_lane  = link_lane[e];
        source_place = link_place[e];
      end
      if (push_here[e]) begin
        link_next[e]       = push_link;
        link_lane_next[e]  = push_link_lane;
        link_place_next[e] = push_link_place;
      end else begin
        link_next[e]       = valid_next[e] & source & ~(lane_pop[source_lane] && (source_place == '0));
        link_lane_next[e]  = source_lane;
        link_place_next[e] = source_place - PLACE_BITS'(lane_pop[source_lane]);
      end
    end
  end

  // entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                    entry_clk;
    logic [QUEUE_BITS-1:0]   queue_in;
    logic [POINTER_BITS-1:0] slot_in;
    logic [SEQ_BITS-1:0]     seq_in;
    logic [ELEM_BITS-1:0]    data_in;
    logic [QUEUE_BITS-1:0]   queue_q;
    logic [POINTER_BITS-1:0] slot_q;
    logic [SEQ_BITS-1:0]     seq_q;
    logic [ELEM_BITS-1:0]    data_q;

    // an entry loads from above only when the one above is occupied, so the
    // source is chosen from registered state alone
    if (e < DEPTH - 1) begin : gen_move
      assign queue_in = valid_above[e + 1] ? entry_queue[e + 1] : push_queue;
      assign slot_in  = valid_above[e + 1] ? entry_slot[e + 1] : push_slot;
      assign seq_in   = valid_above[e + 1] ? entry_seq[e + 1] : push_seq;
      assign data_in  = valid_above[e + 1] ? entry_data[e + 1] : push_data;
    end else begin : gen_top
      assign queue_in = push_queue;
      assign slot_in  = push_slot;
      assign seq_in   = push_seq;
      assign data_in  = push_data;
    end

    enq_icg u_icg (
      .clk     (clk),
      .en      (shift[e] | push_here[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_q <= queue_in;
      slot_q  <= slot_in;
      seq_q   <= seq_in;
      data_q  <= data_in;
    end

    assign entry_queue[e] = queue_q;
    assign entry_slot[e]  = slot_q;
    assign entry_seq[e]   = seq_q;
    assign entry_data[e]  = data_q;
  end

  assign head_valid = valid[0];
  assign head_ready = ready[0];
  assign head_queue = entry_queue[0];
  assign head_slot  = entry_slot[0];
  assign head_seq   = entry_seq[0];
  assign head_data  = entry_data[0];
  assign head_link  = link[0] & (link_place[0] == '0);
  assign held_valid = valid;

  assign head_link_lane = link_lane[0];

  // the youngest entry
  always_comb begin
    tail_queue = '0;
    tail_slot  = '0;
    for (int e = 0; e < DEPTH; e++)
      if (valid[e] && !valid_above[e + 1]) begin
        tail_queue = entry_queue[e];
        tail_slot  = entry_slot[e];
      end
  end

  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count         = count + COUNT_BITS'(valid[e]);
      held_queue[e] = entry_queue[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      link  <= '0;
    end else begin
      valid <= valid_next;
      ready <= ready_next;
      link  <= link_next;
    end
  end

  always_ff @(posedge clk) begin
    link_lane  <= link_lane_next;
    link_place <= link_place_next;
  end

endmodule
