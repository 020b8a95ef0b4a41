`timescale 1ns/1ps

module enq_tb;

  import enq_ref_pkg::*;

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int AHB_TIMEOUT     = 200;

  // outputs sampled at this edge after a reset pin falls, and later, show the reset
  localparam int RESET_SHOWN_EDGE = 4;

  typedef enum int {GEN_NONE, GEN_SPREAD, GEN_RANDOM, GEN_FOCUS, GEN_VALIDATION, GEN_STALL} generate_t;
  typedef enum int {DRAIN_OPEN, DRAIN_SHUT, DRAIN_RANDOM, DRAIN_BURSTY} drain_t;

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [11:0] address;
    bit [31:0] wdata;
    bit        track;
    bit        done;
    bit        error;
    bit [31:0] rdata;
    bit [31:0] expected;
    int        waits;
  } ahb_xfer_t;

  // clocks and resets
  real period_q = 0.909;
  real period_f = 1.25;
  logic clk_q = 1'b0;
  logic clk_f = 1'b0;
  logic rst_q_n = 1'b0;
  logic rst_f_n = 1'b0;

  // write channel and credits
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [3:0]   wr_port = '0;
  logic [511:0] wr_data = '0;
  logic         cr_valid;
  logic [3:0]   cr_port;

  // drains and notifications
  logic [7:0]    dr_valid;
  logic [7:0]    dr_ready = '0;
  logic [1023:0] dr_data;
  logic [63:0]   dr_qid;
  logic [31:0]   nt_valid;
  logic [255:0]  nt_qid;

  // configuration
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // test
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  enq_top dut (
    .clk_q         (clk_q),
    .clk_f         (clk_f),
    .rst_q_n       (rst_q_n),
    .rst_f_n       (rst_f_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_port       (wr_port),
    .wr_data       (wr_data),
    .cr_valid      (cr_valid),
    .cr_port       (cr_port),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_data       (dr_data),
    .dr_qid        (dr_qid),
    .nt_valid      (nt_valid),
    .nt_qid        (nt_qid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state
  prng      traffic;
  prng      drains;
  prng      bus;
  prng      choice;
  enq_model model;
  string    test_name = "spread";
  int       seed = 1;
  longint   cycle = 0;
  real      last_q_edge = 0.0;
  int       serial = 0;

  bit       q_live = 1'b0;
  bit       f_live = 1'b0;
  bit       q_checks = 1'b0;
  bit       f_checks = 1'b0;
  int       q_fall_edges = 0;
  int       q_rise_edges = 0;
  int       f_fall_edges = 0;
  int       f_rise_edges = 0;
  bit       f_recovering = 1'b0;

  line_t     line_queue[$];
  line_t     current_line;
  bit        offering = 1'b0;
  bit        line_taken = 1'b0;
  generate_t generate_mode = GEN_NONE;
  int        generate_percent = 100;
  int        port_low = 0;
  int        port_high = PORTS - 1;
  int        focus[$];
  int        stall_slice = 0;
  int        stall_percent = 75;
  int        accepted_lines = 0;
  longint    accept_cycles[$];
  int        ready_low_cycles = 0;
  bit        burst_window = 1'b0;

  drain_t    drain_mode[SLICES];
  int        drain_percent = 50;
  int        drain_phase[SLICES];
  bit        drain_rate_check = 1'b0;
  bit        round_robin_check = 1'b0;
  int        drain_index[SLICES];
  int        last_served[QUEUES];
  bit        stall_seen[SLICES];
  logic [127:0] stall_data[SLICES];
  logic [7:0]   stall_qid[SLICES];

  bit        latency_log = 1'b0;
  int        slice_latency[SLICES];
  int        latency_off = 0;

  // drain pauses while written elements wait
  localparam int GAP_DELAY = 12;
  bit        gap_check = 1'b0;
  int        written_total[SLICES];
  int        taken_total[SLICES];
  int        written_history[SLICES][64];
  int        ready_run[SLICES];
  int        idle_run[SLICES];
  int        longest_gap = 0;

  // bank write order by age, for phases with one slice's drain stalled
  int        age_slice = -1;
  longint    bank_age[BANKS];
  int        age_checked = 0;

  // exact write latency of the next element notified on a queue
  int        expected_latency[int];
  int        exact_checked = 0;

  // elements of a queue that its next notification cycle must cover
  int        expected_together[int];
  int        together_checked = 0;

  ahb_xfer_t ahb_list[$];
  bit        ahb_active = 1'b0;
  int        ahb_started = 0;

  bit failed = 1'b0;
  string late_failure = "";

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_q));
    forever begin
      #(period_q / 2.0) clk_q = ~clk_q;
    end
  end

  initial begin
    #(period_f / 4.0);
    forever begin
      #(period_f / 2.0) clk_f = ~clk_f;
    end
  end

  // reset tracking, queue side
  always @(negedge rst_q_n) begin
    q_live = 1'b0;
    q_fall_edges = 0;
  end

  always @(negedge rst_f_n) begin
    f_live = 1'b0;
    f_fall_edges = 0;
    f_recovering = 1'b1;
  end

  function automatic void check_queue_outputs_low(string when);
    if (wr_ready || cr_valid || dr_valid != 0 || nt_valid != 0)
      fail($sformatf("%s: wr_ready %b cr_valid %b dr_valid %b nt_valid %h, all must be low",
                     when, wr_ready, cr_valid, dr_valid, nt_valid));
  endfunction

  // queue-side monitor and scoreboard
  always @(posedge clk_q) begin
    cycle++;
    last_q_edge = $realtime;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");

    if (!rst_q_n || !q_live) begin
      q_fall_edges++;
      q_rise_edges = rst_q_n ? q_rise_edges + 1 : 0;
      if (q_checks && q_fall_edges >= RESET_SHOWN_EDGE)
        check_queue_outputs_low(rst_q_n ? "leaving queue reset" : "queue reset");
      // with the synchronizer bypassed in test mode only the units' reset stages remain
      if (q_rise_edges >= (test_mode ? 2 : 4)) begin
        q_live = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          stall_seen[s] = 1'b0;
          written_total[s] = 0;
          taken_total[s] = 0;
          ready_run[s] = 0;
          for (int i = 0; i < 64; i++)
            written_history[s][i] = 0;
        end
      end
    end else
      monitor_edge();
  end

  task automatic monitor_edge();
    string message;
    int    nt_queue[$];
    bit [3:0] nt_banks[$];
    int    nt_count[$];

    // drain rate while elements wait
    if (drain_rate_check)
      for (int s = 0; s < SLICES; s++)
        if (dr_ready[s] && !dr_valid[s] && model.slice_backlog(s) != 0)
          fail($sformatf("drain %0d idle with %0d elements queued", s, model.slice_backlog(s)));

    // drain hold while stalled
    for (int s = 0; s < SLICES; s++) begin
      if (stall_seen[s] && (!dr_valid[s] || dr_data[128*s +: 128] != stall_data[s] || dr_qid[8*s +: 8] != stall_qid[s]))
        fail($sformatf("drain %0d changed its element while stalled", s));
      stall_seen[s] = dr_valid[s] && !dr_ready[s];
      stall_data[s] = dr_data[128*s +: 128];
      stall_qid[s] = dr_qid[8*s +: 8];
    end

    // a drain port with elements written long ago pauses for one cycle at most
    for (int s = 0; s < SLICES; s++) begin
      bit waiting = written_history[s][(cycle - GAP_DELAY) % 64] > taken_total[s];
      if (gap_check && ready_run[s] > GAP_DELAY && waiting && !dr_valid[s]) begin
        idle_run[s]++;
        if (idle_run[s] > longest_gap)
          longest_gap = idle_run[s];
        if (idle_run[s] > 1)
          fail($sformatf("drain %0d idle for %0d cycles in a row with written elements waiting", s, idle_run[s]));
      end else
        idle_run[s] = 0;
      ready_run[s] = dr_ready[s] ? ready_run[s] + 1 : 0;
      if (dr_valid[s] && dr_ready[s])
        taken_total[s]++;
    end

    // deliveries
    for (int s = 0; s < SLICES; s++)
      if (dr_valid[s] && dr_ready[s]) begin
        if (round_robin_check)
          check_turn(s, int'(dr_qid[8*s +: 8]));
        message = model.deliver(s, dr_qid[8*s +: 8], dr_data[128*s +: 128]);
        if (message != "")
          fail(message);
      end

    // notifications, grouped per queue
    for (int index = 0; index < 32; index++)
      if (nt_valid[index]) begin
        int qid = int'(nt_qid[8*index +: 8]);
        int found = -1;
        if (qid / SLICE_QUEUES != index / BANKS)
          fail($sformatf("nt_valid[%0d] names queue %0d of another slice", index, qid));
        foreach (nt_queue[i])
          if (nt_queue[i] == qid)
            found = i;
        if (found < 0) begin
          nt_queue.push_back(qid);
          nt_banks.push_back(4'b0000);
          nt_count.push_back(0);
          found = nt_queue.size() - 1;
        end
        nt_banks[found][index % BANKS] = 1'b1;
        nt_count[found]++;
        written_total[index / BANKS]++;
      end
    for (int s = 0; s < SLICES; s++)
      written_history[s][cycle % 64] = written_total[s];
    foreach (nt_queue[i]) begin
      if (latency_log && nt_count[i] == 1) begin
        int latency = model.next_latency(nt_queue[i], cycle);
        int slice = nt_queue[i] / SLICE_QUEUES;
        if (latency > slice_latency[slice])
          slice_latency[slice] = latency;
        if (latency != 7)
          latency_off++;
      end
      if (expected_latency.exists(nt_queue[i])) begin
        int latency = model.next_latency(nt_queue[i], cycle);
        if (latency != expected_latency[nt_queue[i]])
          fail($sformatf("queue %0d: element written %0d cycles after its line was accepted, expected %0d",
                         nt_queue[i], latency, expected_latency[nt_queue[i]]));
        expected_latency.delete(nt_queue[i]);
        exact_checked++;
      end
      if (expected_together.exists(nt_queue[i])) begin
        if (nt_count[i] != expected_together[nt_queue[i]])
          fail($sformatf("queue %0d: %0d elements written in one cycle, expected %0d",
                         nt_queue[i], nt_count[i], expected_together[nt_queue[i]]));
        expected_together.delete(nt_queue[i]);
        together_checked++;
      end
      if (nt_queue[i] / SLICE_QUEUES == age_slice)
        check_bank_age(nt_queue[i], nt_count[i]);
      message = model.notify(nt_queue[i], nt_banks[i], nt_count[i], cycle);
      if (message != "")
        fail(message);
    end

    // credits
    if (cr_valid) begin
      message = model.credit(int'(cr_port), cycle);
      if (message != "")
        fail(message);
    end

    // acceptance
    if (wr_valid && !wr_ready) begin
      ready_low_cycles++;
      if (burst_window)
        fail("wr_ready fell during a burst that must not stall");
    end
    if (wr_valid && wr_ready) begin
      model.accept(int'(wr_port), wr_data, cycle);
      accepted_lines++;
      accept_cycles.push_back(cycle);
      line_taken = 1'b1;
    end

    if (model.error != "")
      fail(model.error);
  endtask

  // Every element of the slice targets one bank or waits behind a stalled drain, so
  // the oldest waiting element takes the bank in each cycle. Lanes of one line tie.
  function automatic void check_bank_age(int qid, int count);
    if (model.optional_total[qid] != 0 || model.unwritten[qid].size() < count)
      return;
    for (int i = 0; i < count; i++) begin
      int     bank = (model.notified[qid] + i) % BANKS;
      longint accepted = model.unwritten[qid][i].accepted;
      if (accepted < bank_age[bank])
        fail($sformatf("bank %0d of slice %0d: queue %0d element accepted at cycle %0d written after one accepted at cycle %0d",
                       bank, age_slice, qid, accepted, bank_age[bank]));
      bank_age[bank] = accepted;
      age_checked++;
    end
  endfunction

  function automatic void start_age(int slice);
    for (int b = 0; b < BANKS; b++)
      bank_age[b] = 0;
    age_slice = slice;
  endfunction

  // With nothing arriving, every read after the buffered ones follows the round robin: a queue
  // served twice must see every other queue that still holds elements served in between.
  function automatic void check_turn(int slice, int qid);
    drain_index[slice]++;
    if (qid / SLICE_QUEUES != slice)
      return;
    if (drain_index[slice] > DRAIN_BUFFER && last_served[qid] > DRAIN_BUFFER)
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
        if (q != qid && model.stored[q].size() != 0 && last_served[q] < last_served[qid])
          fail($sformatf("drain %0d served queue %0d twice while queue %0d waited", slice, qid, q));
    last_served[qid] = drain_index[slice];
  endfunction

  function automatic void start_turns();
    for (int s = 0; s < SLICES; s++)
      drain_index[s] = 0;
    for (int q = 0; q < QUEUES; q++)
      last_served[q] = -1;
    round_robin_check = 1'b1;
  endfunction

  // fabric-side reset tracking and idle checks
  always @(posedge clk_f) begin
    if (!rst_f_n || !f_live) begin
      f_fall_edges++;
      f_rise_edges = rst_f_n ? f_rise_edges + 1 : 0;
      // a transfer started right after the pin rises may wait or end with ERROR
      if (f_checks && f_fall_edges >= RESET_SHOWN_EDGE && !(rst_f_n && ahb_active) && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("fabric reset: hreadyout %b hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));
      if (f_rise_edges >= 4)
        f_live = 1'b1;
    end else if (!ahb_active && !f_recovering && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("AHB idle: hreadyout %b hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));
  end

  // line source
  function automatic element_t element_to(int qid);
    serial++;
    return make_element(8'(qid), model.queue_type[qid], serial, traffic);
  endfunction

  function automatic line_t line_to(int port, int q0, int q1, int q2, int q3);
    line_t line;
    line.port = port;
    line.data[127:0] = element_to(q0);
    line.data[255:128] = element_to(q1);
    line.data[383:256] = element_to(q2);
    line.data[511:384] = element_to(q3);
    return line;
  endfunction

  function automatic int repeats(int qids[LANES], int lanes, int qid);
    int count = 0;
    for (int i = 0; i < lanes; i++)
      if (qids[i] == qid)
        count++;
    return count;
  endfunction

  function automatic int pick_in(int low, int high, int qids[LANES], int lane);
    for (int tries = 0; tries < 16; tries++) begin
      int qid = traffic.between(low, high);
      if (model.has_room(qid, repeats(qids, lane, qid)))
        return qid;
    end
    return -1;
  endfunction

  function automatic line_t generate_line();
    line_t line;
    int    qids[LANES];
    int    slices[SLICES];
    int    port = traffic.between(port_low, port_high);
    int    low = int'(model.base[port]);
    int    high = int'(model.limit[port]);

    for (int s = 0; s < SLICES; s++)
      slices[s] = s;
    for (int s = SLICES - 1; s > 0; s--) begin
      int other = traffic.below(s + 1);
      int keep = slices[s];
      slices[s] = slices[other];
      slices[other] = keep;
    end

    if (generate_mode == GEN_STALL && traffic.chance(stall_percent)) begin
      line = stall_line(port);
      if (line.port >= 0)
        return line;
    end

    line.port = port;
    for (int lane = 0; lane < LANES; lane++) begin
      int qid = -1;
      bit wrong_type = 1'b0;
      case (generate_mode)
        GEN_SPREAD, GEN_STALL:
          qid = pick_in(SLICE_QUEUES*slices[lane], SLICE_QUEUES*slices[lane] + SLICE_QUEUES - 1, qids, lane);
        GEN_FOCUS: begin
          for (int tries = 0; tries < 8 && qid < 0; tries++) begin
            int choice = focus[traffic.below(focus.size())];
            if (model.has_room(choice, repeats(qids, lane, choice)))
              qid = choice;
          end
          if (qid < 0)
            qid = pick_in(low, high, qids, lane);
        end
        GEN_VALIDATION: begin
          if (low <= high && traffic.chance(60))
            qid = pick_in(low, high, qids, lane);
          else
            qid = pick_in(0, QUEUES - 1, qids, lane);
          wrong_type = traffic.chance(20);
        end
        default:
          if (low <= high)
            qid = pick_in(low, high, qids, lane);
      endcase

      // no queue with certain room: send an element that fails its type check instead
      if (qid < 0) begin
        qid = traffic.below(QUEUES);
        wrong_type = 1'b1;
      end
      qids[lane] = qid;
      line.data[128*lane +: 128] = element_to(qid);
      if (wrong_type)
        line.data[128*lane + 8 +: 2] = model.queue_type[qid] + 2'(traffic.between(1, 3));
    end
    return line;
  endfunction

  // four queues of one slice whose next slots share one bank, port -1 when there are none
  function automatic line_t stall_line(int port);
    line_t line;
    int    candidates[$];
    int    first_bank = traffic.below(BANKS);
    line.port = port;
    for (int i = 0; i < BANKS; i++) begin
      int bank = (first_bank + i) % BANKS;
      candidates.delete();
      for (int q = SLICE_QUEUES*stall_slice; q < SLICE_QUEUES*(stall_slice+1); q++)
        if ((model.allocated[q] + model.optional_total[q]) % BANKS == bank && model.has_room(q, 0))
          candidates.push_back(q);
      if (candidates.size() >= LANES)
        break;
    end
    if (candidates.size() < LANES) begin
      line.port = -1;
      return line;
    end
    for (int i = candidates.size() - 1; i > 0; i--) begin
      int other = traffic.below(i + 1);
      int keep = candidates[i];
      candidates[i] = candidates[other];
      candidates[other] = keep;
    end
    return line_to(port, candidates[0], candidates[1], candidates[2], candidates[3]);
  endfunction

  always @(negedge clk_q) begin
    if (line_taken) begin
      offering = 1'b0;
      line_taken = 1'b0;
    end
    if (!offering) begin
      if (line_queue.size() != 0) begin
        current_line = line_queue.pop_front();
        offering = 1'b1;
      end else if (generate_mode != GEN_NONE && traffic.chance(generate_percent)) begin
        current_line = generate_line();
        offering = 1'b1;
      end
    end
    wr_valid = offering;
    wr_port = 4'(current_line.port);
    wr_data = current_line.data;
  end

  // drain ready
  always @(negedge clk_q) begin
    for (int s = 0; s < SLICES; s++) begin
      case (drain_mode[s])
        DRAIN_OPEN:   dr_ready[s] = 1'b1;
        DRAIN_SHUT:   dr_ready[s] = 1'b0;
        DRAIN_RANDOM: dr_ready[s] = drains.chance(drain_percent);
        default: begin
          if (drain_phase[s] <= 0) begin
            dr_ready[s] = !dr_ready[s];
            drain_phase[s] = dr_ready[s] ? drains.between(10, 120) : drains.between(40, 400);
          end
          drain_phase[s]--;
        end
      endcase
    end
  end

  // AHB master, pipelined like a bus master
  function automatic ahb_xfer_t transfer(bit write, bit [11:0] address, bit [31:0] data);
    ahb_xfer_t item;
    item.select = 1'b1;
    item.trans = 2'b10;
    item.write = write;
    item.size = 3'd2;
    item.address = address;
    item.wdata = data;
    return item;
  endfunction

  function automatic bit real_transfer(ahb_xfer_t item);
    return item.select && item.trans[1];
  endfunction

  function automatic void ahb_drive(int index);
    if (index < ahb_list.size()) begin
      ahb_hsel = ahb_list[index].select;
      ahb_htrans = ahb_list[index].trans;
      ahb_hwrite = ahb_list[index].write;
      ahb_hsize = ahb_list[index].size;
      ahb_haddr = ahb_list[index].address;
      if (ahb_list[index].track && real_transfer(ahb_list[index]))
        model.begin_write(ahb_list[index].address, ahb_list[index].wdata);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endfunction

  task automatic ahb_execute();
    int next = 0;
    int current = -1;
    int stuck = 0;
    int finished = -1;
    bit error_cycle = 1'b0;

    ahb_active = 1'b1;
    @(negedge clk_f);
    ahb_drive(next);
    forever begin
      @(posedge clk_f);
      if (!rst_f_n)
        break;
      finished = -1;
      if (ahb_hreadyout) begin
        stuck = 0;
        if (current >= 0) begin
          ahb_list[current].done = 1'b1;
          ahb_list[current].error = ahb_hresp;
          ahb_list[current].rdata = ahb_hrdata;
          ahb_list[current].expected = model.read(ahb_list[current].address);
          if (ahb_hresp && !error_cycle)
            fail($sformatf("AHB ERROR to %h without its first cycle", ahb_list[current].address));
          if (!ahb_hresp && error_cycle)
            fail($sformatf("AHB ERROR first cycle to %h ended with OKAY", ahb_list[current].address));
          if (!real_transfer(ahb_list[current]) && (ahb_list[current].waits != 0 || ahb_hresp))
            fail($sformatf("AHB transfer with hsel %b htrans %b got a wait or ERROR",
                           ahb_list[current].select, ahb_list[current].trans));
          if (!ahb_hresp)
            f_recovering = 1'b0;
          finished = current;
        end else if (ahb_hresp)
          fail("AHB ERROR with no transfer in its data phase");
        error_cycle = 1'b0;
        if (next < ahb_list.size()) begin
          current = next;
          next++;
          ahb_started++;
        end else
          current = -1;
      end else begin
        stuck++;
        if (current < 0 && !f_recovering)
          fail("ahb_hreadyout low with no transfer in its data phase");
        if (error_cycle)
          fail("AHB ERROR first cycle not followed by the second");
        if (current >= 0) begin
          error_cycle = ahb_hresp;
          ahb_list[current].waits++;
        end
        if (stuck > AHB_TIMEOUT)
          fail($sformatf("AHB transfer to %h not answered", ahb_haddr));
      end

      // the model changes just after the completing edge, so that a line accepted at the same instant counts as in progress
      if (finished >= 0 && real_transfer(ahb_list[finished]) && ahb_list[finished].write) begin
        #0.01;
        if (ahb_list[finished].track)
          model.end_write(!ahb_list[finished].error);
        else if (!ahb_list[finished].error)
          model.write(ahb_list[finished].address, ahb_list[finished].wdata);
      end

      if (current < 0 && next >= ahb_list.size())
        break;
      @(negedge clk_f);
      ahb_hwdata = current >= 0 && ahb_list[current].write ? ahb_list[current].wdata : bus.word();
      ahb_drive(next);
    end
    @(negedge clk_f);
    ahb_drive(ahb_list.size());
    ahb_active = 1'b0;
  endtask

  task automatic ahb_one(ahb_xfer_t item, output ahb_xfer_t result);
    ahb_list.delete();
    ahb_list.push_back(item);
    ahb_execute();
    result = ahb_list[0];
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    ahb_xfer_t result;
    ahb_one(transfer(1'b1, address, data), result);
    if (!result.done || result.error)
      fail($sformatf("AHB write %h to %h: done %b error %b", data, address, result.done, result.error));
  endtask

  task automatic reg_check(bit [11:0] address);
    ahb_xfer_t result;
    ahb_one(transfer(1'b0, address, 32'h0), result);
    if (!result.done || result.error)
      fail($sformatf("AHB read of %h: done %b error %b", address, result.done, result.error));
    if (result.rdata != result.expected)
      fail($sformatf("AHB read of %h gave %h, expected %h", address, result.rdata, result.expected));
  endtask

  task automatic reg_value(bit [11:0] address, output bit [31:0] value);
    ahb_xfer_t result;
    ahb_one(transfer(1'b0, address, 32'h0), result);
    if (!result.done || result.error)
      fail($sformatf("AHB read of %h: done %b error %b", address, result.done, result.error));
    value = result.rdata;
  endtask

  // a list of transfers back to back, every read checked against the model
  task automatic ahb_burst(ahb_xfer_t items[$]);
    ahb_list = items;
    ahb_execute();
    foreach (ahb_list[i]) begin
      if (!ahb_list[i].done)
        fail($sformatf("AHB transfer %0d to %h not completed", i, ahb_list[i].address));
      if (real_transfer(ahb_list[i]) && !register_mapped(ahb_list[i].address) != ahb_list[i].error
          && ahb_list[i].size == 3'd2)
        fail($sformatf("AHB transfer to %h: error %b", ahb_list[i].address, ahb_list[i].error));
      if (real_transfer(ahb_list[i]) && ahb_list[i].size != 3'd2 && !ahb_list[i].error)
        fail($sformatf("AHB transfer of size %0d to %h not refused", ahb_list[i].size, ahb_list[i].address));
      if (real_transfer(ahb_list[i]) && !ahb_list[i].write && !ahb_list[i].error
          && ahb_list[i].rdata != ahb_list[i].expected)
        fail($sformatf("AHB read of %h gave %h, expected %h", ahb_list[i].address, ahb_list[i].rdata, ahb_list[i].expected));
    end
  endtask

  task automatic check_counters();
    ahb_xfer_t items[$];
    for (int p = 0; p < PORTS; p++) begin
      items.push_back(transfer(1'b0, 12'(12'h200 + 4*p), 32'h0));
      items.push_back(transfer(1'b0, 12'(12'h300 + 4*p), 32'h0));
    end
    ahb_burst(items);
  endtask

  // helpers
  task automatic wait_q(int cycles);
    repeat (cycles) @(posedge clk_q);
  endtask

  task automatic wait_f(int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  task automatic wait_sent();
    while (line_queue.size() != 0 || offering)
      @(posedge clk_q);
  endtask

  task automatic wait_accepted(int lines);
    while (accepted_lines < lines)
      @(posedge clk_q);
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    @(posedge clk_q);
    while (model.outstanding() != 0 || !q_live) begin
      waited++;
      if (waited > limit)
        fail($sformatf("%0d elements or credits still outstanding after %0d cycles", model.outstanding(), limit));
      @(posedge clk_q);
    end
  endtask

  task automatic all_drains(drain_t mode);
    for (int s = 0; s < SLICES; s++)
      drain_mode[s] = mode;
  endtask

  task automatic burst(line_t lines[$]);
    wait_quiet(500);
    wait_q(4);
    burst_window = 1'b1;
    foreach (lines[i])
      line_queue.push_back(lines[i]);
    wait_sent();
    burst_window = 1'b0;
  endtask

  function automatic real line_rate(int first, int last);
    return real'(last - first) / real'(accept_cycles[last] - accept_cycles[first]);
  endfunction

  // the next edge of clk_q is far enough away for an asynchronous pin change
  task automatic clear_of_clk_q();
    while ($realtime - last_q_edge < 0.1 || last_q_edge + period_q - $realtime < 0.1)
      #0.05;
  endtask

  task automatic queue_reset(int low_cycles);
    @(posedge clk_q);
    #(period_q * 0.3);
    rst_q_n = 1'b0;
    model.reset();
    line_taken = 1'b0;
    wait_q(low_cycles);
    #(period_q * 0.3);
    rst_q_n = 1'b1;
    while (!q_live)
      @(posedge clk_q);
  endtask

  task automatic finish_run(bit read_counters);
    string message;
    generate_mode = GEN_NONE;
    wait_sent();
    all_drains(DRAIN_OPEN);
    wait_quiet(4000);
    wait_q(40);
    message = model.final_check();
    if (message != "")
      fail(message);
    if (read_counters)
      check_counters();
    $display("lines %0d, elements delivered %0d, in-progress elements stored %0d and dropped %0d, wr_ready low %0d cycles",
             model.lines, model.elements_delivered, model.optional_stored, model.optional_dropped, ready_low_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (late_failure != "")
      fail(late_failure);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // tests
  // Lane i of line n goes to local queue order[n mod 4] of slice 2i, from reset, so that each
  // slice writes four queues in turn and each lane's run of four elements falls on one bank.
  task automatic spread_pattern();
    int order[4] = '{0, 1, 3, 2};
    int first = accepted_lines;
    int low_before = ready_low_cycles;
    int lines = 500;
    int span;

    for (int n = 0; n < lines; n++) begin
      int local_queue = order[n % 4];
      line_queue.push_back(line_to(0, local_queue, 64 + local_queue, 128 + local_queue, 192 + local_queue));
    end
    wait_sent();

    span = int'(accept_cycles[first + lines - 1] - accept_cycles[first + 100]);
    $display("spread pattern: lines 100 to %0d accepted in %0d cycles, wr_ready low %0d cycles in all",
             lines - 1, span, ready_low_cycles - low_before);
    $display("FIGURE spread_pattern_lines_per_cycle %0.3f", line_rate(first + 100, first + lines - 1));
    if (span != lines - 101 && late_failure == "")
      late_failure = $sformatf("spread pattern at %0.3f lines per cycle, one line per cycle required",
                               line_rate(first + 100, first + lines - 1));
  endtask

  task automatic run_spread();
    int first;
    spread_pattern();

    first = accepted_lines;
    generate_mode = GEN_SPREAD;
    generate_percent = 100;
    wait_accepted(first + 1100);
    $display("FIGURE spread_lines_per_cycle %0.3f", line_rate(first + 100, first + 1099));
    finish_run(1'b1);
  endtask

  task automatic run_random_workload();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    generate_mode = GEN_RANDOM;
    generate_percent = 100;
    wait_accepted(800);
    check_counters();
    wait_accepted(2400);
    check_counters();
    wait_accepted(2600);
    $display("FIGURE random_lines_per_cycle %0.3f", line_rate(100, 2599));
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    finish_run(1'b0);
  endtask

  task automatic run_latency();
    int far_slices[LANES] = '{0, 4, 7, 2};
    int worst = 0;
    latency_log = 1'b1;
    for (int round = 0; round < 12; round++) begin
      int qids[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        int slice = far_slices[(lane + round) % LANES];
        qids[lane] = SLICE_QUEUES*slice + choice.below(SLICE_QUEUES);
      end
      wait_quiet(200);
      wait_q(10);
      line_queue.push_back(line_to(choice.below(PORTS), qids[0], qids[1], qids[2], qids[3]));
      wait_sent();
    end
    wait_quiet(200);
    foreach (far_slices[i]) begin
      $display("slice %0d: write latency %0d cycles", far_slices[i], slice_latency[far_slices[i]]);
      if (slice_latency[far_slices[i]] > worst)
        worst = slice_latency[far_slices[i]];
    end
    if (model.latency_samples != 48)
      fail($sformatf("%0d write latencies measured, expected 48", model.latency_samples));
    if (latency_off != 0)
      fail($sformatf("%0d of 48 uncontended elements not written with latency 7", latency_off));
    $display("FIGURE write_latency_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("write latency %0d cycles, limit 8", worst));
    finish_run(1'b1);
  endtask

  task automatic run_same_queue();
    line_t lines[$];
    int    target[4] = '{5, 77, 230, 140};

    // whole lines to one queue, wrapping the slots
    foreach (target[t]) begin
      for (int round = 0; round < 2; round++) begin
        lines.delete();
        for (int i = 0; i < 6; i++)
          lines.push_back(line_to(choice.below(PORTS), target[t], target[t], target[t], target[t]));
        burst(lines);
      end
    end

    // lanes split over two queues, and ports interleaved on one queue
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(line_to(i, 40, 41, 40, 41));
    burst(lines);
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(line_to(15 - i, 250, 250, 250, 251));
    burst(lines);
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(line_to(i % 3, 12, 100, 12, 12));
    burst(lines);

    // one queue written from many ports back to back, with drain stalls
    drain_mode[6] = DRAIN_RANDOM;
    drain_percent = 40;
    lines.delete();
    for (int i = 0; i < 6; i++)
      lines.push_back(line_to(i, 200, 201, 200, 200));
    burst(lines);

    // one to four lanes of every line to one queue while its drain reads
    all_drains(DRAIN_OPEN);
    wait_quiet(500);
    one_queue_streams();
    finish_run(1'b1);
  endtask

  function automatic void shuffle(ref int items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int other = choice.below(i + 1);
      int keep = items[i];
      items[i] = items[other];
      items[other] = keep;
    end
  endfunction

  // Each line sends the given number of lanes, chosen afresh, to queue qid and its other
  // lanes to other slices. The queue fills when two or more lanes a line reach it, and
  // from then on the elements beyond its slots are dropped without a stall.
  task automatic one_queue_stream(int qid, int lanes, int lines, output int span, output int dropped);
    int slice = qid / SLICE_QUEUES;
    int first = accepted_lines;
    int dropped_before = model.overflow_dropped;
    string message;

    model.full_unknown = 1'b1;
    for (int n = 0; n < lines; n++) begin
      int    order[$] = '{0, 1, 2, 3};
      int    others[$];
      int    qids[LANES] = '{-1, -1, -1, -1};
      line_t line;

      others.delete();
      for (int t = 0; t < SLICES; t++)
        if (t != slice)
          others.push_back(t);
      shuffle(order);
      shuffle(others);
      for (int k = 0; k < LANES; k++) begin
        int lane = order[k];
        qids[lane] = k < lanes ? qid : pick_in(SLICE_QUEUES*others[k], SLICE_QUEUES*others[k] + SLICE_QUEUES - 1, qids, lane);
        if (qids[lane] < 0)
          fail("test fault: no queue with room in another slice");
      end
      line.port = choice.below(PORTS);
      for (int lane = 0; lane < LANES; lane++)
        line.data[128*lane +: 128] = element_to(qids[lane]);
      line_queue.push_back(line);
    end
    wait_sent();
    span = int'(accept_cycles[first + lines - 1] - accept_cycles[first + 100]);

    // The quiet wait follows only the elements that were certain to be stored. The queue's
    // other stored elements, 40 at most, leave at one a cycle within the extra wait.
    wait_quiet(1000);
    wait_q(120);
    message = model.final_check();
    if (message != "")
      fail(message);
    model.full_unknown = 1'b0;
    dropped = model.overflow_dropped - dropped_before;
  endtask

  task automatic one_queue_streams();
    int    targets[LANES] = '{8'h2B, 8'h6E, 8'hC5, 8'h91};
    int    lines = 400;
    real   worst = 1.0;
    string rates = "";
    bit    stalled = 1'b0;

    for (int lanes = 1; lanes <= LANES; lanes++) begin
      int  span;
      int  dropped;
      int  low_before = ready_low_cycles;
      real rate;

      one_queue_stream(targets[lanes - 1], lanes, lines, span, dropped);
      rate = real'(lines - 101) / real'(span);
      $display("%0d of 4 lanes to queue %0d: lines 100 to %0d in %0d cycles (%0.3f lines per cycle), wr_ready low %0d cycles, %0d elements dropped for a full queue",
               lanes, targets[lanes - 1], lines - 1, span, rate, ready_low_cycles - low_before, dropped);
      rates = {rates, $sformatf(" %0.3f", rate)};
      if (rate < worst)
        worst = rate;
      if (span != lines - 101)
        stalled = 1'b1;
      check_counters();
    end
    $display("FIGURE one_queue_lines_per_cycle %0.3f", worst);
    if (stalled && late_failure == "")
      late_failure = $sformatf("lines with 1 to 4 lanes to one queue at%s lines per cycle, one line per cycle required", rates);
  endtask

  task automatic configure_validation();
    ahb_xfer_t items[$];
    bit [15:0] ranges[7] = '{16'h3F00, 16'h7F40, 16'hBF80, 16'hFFC0, 16'h9F20, 16'h4050, 16'h7777};
    foreach (ranges[p])
      items.push_back(transfer(1'b1, 12'(4*p), {16'h0000, ranges[p]}));
    for (int w = 0; w < 16; w++)
      items.push_back(transfer(1'b1, 12'(12'h100 + 4*w), choice.word()));
    ahb_burst(items);
  endtask

  task automatic run_validation();
    for (int p = 0; p < PORTS; p++)
      reg_write(12'(12'h200 + 4*p), 32'h0000_FFF0 + p);
    configure_validation();
    generate_mode = GEN_VALIDATION;
    generate_percent = 80;
    all_drains(DRAIN_OPEN);
    wait_accepted(500);
    generate_mode = GEN_NONE;
    wait_sent();
    wait_quiet(500);
    check_counters();

    // a second configuration, narrow ranges on the upper ports
    reg_write(12'h020, 32'h0000_1F10);
    reg_write(12'h034, 32'hFFFF_E0E0);
    reg_write(12'h03C, 32'h0000_0001);
    reg_write(12'h11C, choice.word());
    generate_mode = GEN_VALIDATION;
    port_low = 6;
    wait_accepted(900);
    finish_run(1'b1);
  endtask

  task automatic run_overflow();
    line_t lines[$];
    int    queue_far = 8'hA7;
    int    queue_near = 8'h1C;

    // counters start just below a carry into their upper half
    for (int p = 0; p < PORTS; p++)
      reg_write(12'(12'h300 + 4*p), 32'h0000_FFF0 + p);

    // fill with the drain stalled, and let the drain buffer take its share
    drain_mode[5] = DRAIN_SHUT;
    for (int i = 0; i < 7; i++)
      line_queue.push_back(line_to(3, queue_far, queue_far, queue_far, queue_far));
    wait_sent();
    wait_q(80);
    model.settle(5);
    if (model.buffer_known(5) != DRAIN_BUFFER)
      fail("test fault: drain 5 buffer not settled");
    line_queue.push_back(line_to(3, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(4, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(3, queue_far, queue_far, 8'h33, 8'h45));

    // the queue fills within this line
    line_queue.push_back(line_to(3, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(3, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(4, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(9, queue_far, queue_far, queue_far, queue_far));
    line_queue.push_back(line_to(9, queue_far, 8'h21, queue_far, 8'hB0));
    wait_sent();
    wait_q(60);
    if (model.notified[queue_far] != QUEUE_SLOTS + DRAIN_BUFFER)
      fail($sformatf("queue %0d: %0d notified, expected %0d", queue_far, model.notified[queue_far], QUEUE_SLOTS + DRAIN_BUFFER));

    // a full queue drains at one element per cycle
    drain_rate_check = 1'b1;
    drain_mode[5] = DRAIN_OPEN;
    wait_quiet(400);
    drain_rate_check = 1'b0;
    check_counters();

    // the near slice, and the queue in use again afterwards
    drain_mode[0] = DRAIN_SHUT;
    for (int i = 0; i < 7; i++)
      line_queue.push_back(line_to(12, queue_near, queue_near, queue_near, queue_near));
    wait_sent();
    wait_q(80);
    model.settle(0);
    for (int i = 0; i < 3; i++)
      line_queue.push_back(line_to(12, queue_near, queue_near, queue_near, queue_near));
    line_queue.push_back(line_to(13, 8'h60, queue_near, queue_near, 8'hE1));
    line_queue.push_back(line_to(12, queue_near, queue_near, queue_near, queue_near));
    wait_sent();
    wait_q(60);
    drain_mode[0] = DRAIN_OPEN;
    wait_quiet(400);
    for (int i = 0; i < 2; i++)
      line_queue.push_back(line_to(12, queue_near, queue_far, queue_near, queue_far));
    wait_sent();
    wait_quiet(400);

    // lines of two to four lanes to a queue with 28 to 31 elements in its slots
    for (int held = 28; held < QUEUE_SLOTS; held++)
      for (int lanes = 2; lanes <= LANES; lanes++)
        last_slots(held, lanes, (held + lanes) % 2 == 1);
    check_counters();

    // every queue near full takes a last line, then drops a whole one
    fill_every_queue(31, 28, 4'b1111);
    fill_every_queue(2, 29, 4'b1111);
    fill_every_queue(9, 31, 4'b1101);
    check_counters();
    begin
      int total = 0;
      foreach (model.ovf_count[p])
        total += int'(model.ovf_count[p]);
      $display("%0d elements dropped for a full queue so far", total);
    end

    // drops from lines that waited in the input queue behind lines to one bank
    fill_queues('{8'h0B}, QUEUE_SLOTS);
    stall_slice = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        line_t line = stall_line(choice.below(PORTS));
        if (line.port < 0)
          fail("test fault: no four queues on one bank");
        line_queue.push_back(line);
      end
      for (int i = 0; i < 8; i++)
        line_queue.push_back(line_to(clear_bit_one(i + round), 8'h0B, 8'h0B, 8'h0B, 8'h0B));
    end
    wait_sent();
    wait_q(80);
    all_drains(DRAIN_OPEN);
    wait_quiet(600);
    check_counters();
    finish_run(1'b1);
  endtask

  // ports with bit 1 clear
  function automatic int clear_bit_one(int index);
    return 4 * ((index / 2) % 4) + index % 2;
  endfunction

  // each drain stalled, its buffer takes eight elements and the slots hold the rest
  task automatic fill_queues(int qids[$], int held);
    int remaining = held + DRAIN_BUFFER;
    int first = remaining < 28 ? remaining : 28;
    foreach (qids[k])
      drain_mode[qids[k] / SLICE_QUEUES] = DRAIN_SHUT;
    for (int step = 0; step < 2; step++) begin
      int count = step == 0 ? first : remaining - first;
      while (count > 0) begin
        foreach (qids[k]) begin
          line_t line;
          line.port = choice.below(PORTS);
          for (int lane = 0; lane < LANES; lane++)
            line.data[128*lane +: 128] = lane < count ? element_to(qids[k]) : wrong_type();
          line_queue.push_back(line);
        end
        count -= LANES;
      end
      wait_sent();
      wait_q(80);
      if (step == 0)
        foreach (qids[k]) begin
          model.settle(qids[k] / SLICE_QUEUES);
          if (model.buffer_known(qids[k] / SLICE_QUEUES) != DRAIN_BUFFER)
            fail($sformatf("test fault: drain %0d buffer not settled", qids[k] / SLICE_QUEUES));
        end
    end
  endtask

  // an element that fails its type check, so that it reaches no slice
  function automatic element_t wrong_type();
    int       qid = choice.below(QUEUES);
    element_t element = element_to(qid);
    element[9:8] = model.queue_type[qid] + 2'(choice.between(1, 3));
    return element;
  endfunction

  // one queue in every slice
  task automatic last_slots(int held, int lanes, bit high);
    int qids[$];
    for (int slice = 0; slice < SLICES; slice++)
      qids.push_back(SLICE_QUEUES*slice + (11 + 3*slice + held + 5*lanes) % SLICE_QUEUES);
    fill_queues(qids, held);
    foreach (qids[k]) begin
      line_t line;
      line.port = clear_bit_one(held + lanes + k);
      for (int lane = 0; lane < LANES; lane++)
        line.data[128*lane +: 128] = wrong_type();
      for (int i = 0; i < lanes; i++)
        line.data[128*(high ? LANES - 1 - i : i) +: 128] = element_to(qids[k]);
      line_queue.push_back(line);
    end
    wait_sent();
    wait_q(20);
    all_drains(DRAIN_OPEN);
    wait_quiet(600);
  endtask

  // Every slice stalled, its buffer filled from a spare queue, so that every other
  // queue holds 28 to 31 elements in its slots when it gets its last line, and a
  // full queue when it gets a line that is dropped whole.
  task automatic fill_every_queue(int spare, int held, bit [3:0] last_lanes);
    all_drains(DRAIN_SHUT);
    for (int round = 0; round < 2; round++)
      for (int slice = 0; slice < SLICES; slice++) begin
        int qid = SLICE_QUEUES*slice + (spare + 5*slice) % SLICE_QUEUES;
        line_queue.push_back(line_to(choice.below(PORTS), qid, qid, qid, qid));
      end
    wait_sent();
    wait_q(80);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.settle(slice);
      if (model.buffer_known(slice) != DRAIN_BUFFER)
        fail($sformatf("test fault: drain %0d buffer not settled", slice));
    end
    for (int q = 0; q < SLICE_QUEUES; q++)
      for (int round = 0; round < 10; round++)
        for (int slice = 0; slice < SLICES; slice++)
          if (q != (spare + 5*slice) % SLICE_QUEUES) begin
            int    qid = SLICE_QUEUES*slice + q;
            int    port = round < 9 ? choice.below(PORTS) : (q + slice + spare) % PORTS;
            line_t line = line_to(port, qid, qid, qid, qid);
            if (round == 7) begin
              if (held == 28)
                continue;
              for (int lane = held - 28; lane < LANES; lane++)
                line.data[128*lane +: 128] = wrong_type();
            end
            if (round == 8)
              for (int lane = 0; lane < LANES; lane++)
                if (!last_lanes[lane])
                  line.data[128*lane +: 128] = wrong_type();
            line_queue.push_back(line);
          end
    wait_sent();
    wait_q(80);
    for (int qid = 0; qid < QUEUES; qid++)
      if (model.notified[qid] != model.allocated[qid])
        fail($sformatf("queue %0d: %0d of %0d elements written", qid, model.notified[qid], model.allocated[qid]));
    all_drains(DRAIN_OPEN);
    wait_quiet(1500);
  endtask

  task automatic run_drain_stalls();
    for (int i = 0; i < 48; i++)
      focus.push_back(choice.below(QUEUES));
    all_drains(DRAIN_BURSTY);
    drain_mode[2] = DRAIN_RANDOM;
    drain_mode[5] = DRAIN_RANDOM;
    drain_percent = 30;
    generate_mode = GEN_FOCUS;
    generate_percent = 60;
    wait_q(2500);
    generate_mode = GEN_NONE;
    wait_sent();

    // every port full, then all open together
    all_drains(DRAIN_SHUT);
    wait_q(150);
    drain_rate_check = 1'b1;
    start_turns();
    all_drains(DRAIN_OPEN);
    wait_quiet(1500);
    drain_rate_check = 1'b0;
    round_robin_check = 1'b0;
    finish_run(1'b1);
  endtask

  task automatic run_ahb();
    ahb_xfer_t items[$];
    ahb_xfer_t item;
    ahb_xfer_t result;
    bit [31:0] value;
    int        first_line;
    int        started;
    longint    write_cycle;
    longint    done_cycle;
    int        counted_low = 0;
    int        counted_high = 0;
    bit        sweep_done;
    longint    sweep_cycle;
    int        carried_reads = 0;
    real       rated_q;
    bit [11:0] unmapped[10] = '{12'h040, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h2FC, 12'h340, 12'h400, 12'h800, 12'hFFC};

    // reset values
    for (int p = 0; p < PORTS; p++) begin
      items.push_back(transfer(1'b0, 12'(4*p), 32'h0));
      items.push_back(transfer(1'b0, 12'(12'h100 + 4*p), 32'h0));
    end
    ahb_burst(items);

    // write and read back, unused bits included
    items.delete();
    for (int p = 0; p < PORTS; p++) begin
      items.push_back(transfer(1'b1, 12'(4*p), choice.word()));
      items.push_back(transfer(1'b0, 12'(4*p), 32'h0));
    end
    items.push_back(transfer(1'b1, 12'h104, 32'hFFFF_FFFF));
    items.push_back(transfer(1'b0, 12'h104, 32'h0));
    items.push_back(transfer(1'b1, 12'h13C, 32'h1B1B_E4E4));
    items.push_back(transfer(1'b1, 12'h224, 32'hFFFF_FFFE));
    items.push_back(transfer(1'b1, 12'h33C, 32'h8000_0001));
    items.push_back(transfer(1'b0, 12'h13C, 32'h0));
    items.push_back(transfer(1'b0, 12'h224, 32'h0));
    items.push_back(transfer(1'b0, 12'h33C, 32'h0));
    ahb_burst(items);

    // every counter loads a written value and its complement
    for (int pass = 0; pass < 2; pass++) begin
      items.delete();
      for (int p = 0; p < PORTS; p++) begin
        bit [31:0] pattern = choice.word();
        items.push_back(transfer(1'b1, 12'(12'h200 + 4*p), pass == 0 ? pattern : ~model.drop_count[p]));
        items.push_back(transfer(1'b1, 12'(12'h300 + 4*p), pass == 0 ? ~pattern : ~model.ovf_count[p]));
      end
      ahb_burst(items);
      check_counters();
    end

    // refused transfers change nothing
    items.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        item = transfer(1'b1, 12'h108, choice.word());
        item.size = 3'(size);
        items.push_back(item);
        item = transfer(1'b0, 12'h008, 32'h0);
        item.size = 3'(size);
        items.push_back(item);
      end
    foreach (unmapped[i]) begin
      items.push_back(transfer(1'b1, unmapped[i], choice.word()));
      items.push_back(transfer(1'b0, unmapped[i], 32'h0));
    end
    for (int offset = 1; offset < 4; offset++) begin
      items.push_back(transfer(1'b1, 12'(12'h10C + offset), choice.word()));
      items.push_back(transfer(1'b0, 12'(12'h20C + offset), 32'h0));
      items.push_back(transfer(1'b1, 12'(12'h030 + offset), choice.word()));
    end
    items.push_back(transfer(1'b0, 12'h108, 32'h0));
    items.push_back(transfer(1'b0, 12'h10C, 32'h0));
    items.push_back(transfer(1'b0, 12'h030, 32'h0));
    items.push_back(transfer(1'b0, 12'h008, 32'h0));
    ahb_burst(items);
    for (int i = 0; i < 10; i++)
      if (!register_mapped(unmapped[i]) == 1'b0)
        fail("test fault: unmapped address list");

    // idle, busy and unselected transfers are zero-wait OKAY and change nothing
    items.delete();
    item = transfer(1'b1, 12'h110, 32'h5555_5555);
    item.trans = 2'b00;
    items.push_back(item);
    item.trans = 2'b01;
    items.push_back(item);
    item.trans = 2'b10;
    item.select = 1'b0;
    items.push_back(item);
    item.trans = 2'b11;
    items.push_back(item);
    items.push_back(transfer(1'b0, 12'h110, 32'h0));
    item = transfer(1'b1, 12'h114, 32'hAAAA_AAAA);
    item.trans = 2'b11;
    items.push_back(item);
    items.push_back(transfer(1'b0, 12'h114, 32'h0));
    ahb_burst(items);

    // a counter wraps from its written value
    reg_write(12'h21C, 32'hFFFF_FFFE);
    reg_write(12'h01C, 32'h0000_1F10);
    line_queue.push_back(line_to(7, 8'h05, 8'h15, 8'h30, 8'h1F));
    wait_sent();
    wait_quiet(200);
    reg_check(12'h21C);

    // a counter written while its port drops every element, read once the drops have stopped
    reg_write(12'h020, 32'h0000_0F00);
    first_line = accepted_lines;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          line_queue.push_back(line_to(8, 8'h20 + i, 8'h40 + i, 8'h60 + i, 8'h80 + i));
          wait_sent();
          @(negedge clk_q);
        end
      end
      begin
        wait_q(40);
        started = ahb_started;
        fork
          reg_write(12'h220, 32'h1000_0000);
        join_none
        while (ahb_started == started)
          @(posedge clk_q);
        write_cycle = cycle;
        wait fork;
        done_cycle = cycle;
      end
    join
    wait_quiet(200);
    reg_value(12'h220, value);
    for (int i = first_line; i < accepted_lines; i++) begin
      if (accept_cycles[i] > done_cycle)
        counted_low += LANES;
      if (accept_cycles[i] > write_cycle - 10)
        counted_high += LANES;
    end
    if (value < 32'h1000_0000 + counted_low || value > 32'h1000_0000 + counted_high)
      fail($sformatf("DROP_COUNT[8] written during drops reads %h, expected %h to %h",
                     value, 32'h1000_0000 + counted_low, 32'h1000_0000 + counted_high));
    $display("DROP_COUNT[8] written during drops: %0d counted after the write, bounds %0d to %0d",
             value - 32'h1000_0000, counted_low, counted_high);
    model.drop_count[8] = value;

    // configuration written while lines stream past it
    reg_write(12'h018, 32'h0000_FF40);
    reg_write(12'h128, 32'h0000_0000);
    fork
      begin
        for (int i = 0; i < 150; i++) begin
          line_queue.push_back(line_to(6, 8'h40 + i % 32, 8'h80 + i % 16, 8'hA0 + i % 16, 8'h60 + i % 32));
          wait_sent();
          @(negedge clk_q);
        end
      end
      begin
        wait_q(20);
        item = transfer(1'b1, 12'h018, 32'h0000_FF80);
        item.track = 1'b1;
        ahb_one(item, result);
        wait_q(30);
        item = transfer(1'b1, 12'h128, 32'h5555_5555);
        item.track = 1'b1;
        ahb_one(item, result);
        wait_q(30);
        item = transfer(1'b1, 12'h018, 32'h0000_FF40);
        item.track = 1'b1;
        ahb_one(item, result);
        if (result.error)
          fail("configuration write during traffic refused");
      end
    join

    // Counters read while their carry is in flight. Port 8 drops every element, and before
    // each read its counter is written 2 to 160 counts below a carry into its upper half, in
    // steps of 2, so that the carry moves through the reads' data phases by half a clk_q
    // cycle a step while a line is accepted every cycle. Each read must give a value that the
    // counter held: from the written value to the written value plus the elements of the
    // lines accepted from 10 cycles before the write on.
    sweep_done = 1'b0;
    first_line = accepted_lines;
    sweep_cycle = cycle;
    fork
      begin
        while (!sweep_done) begin
          for (int i = 0; i < 8; i++)
            line_queue.push_back(line_to(8, 8'h20 + i, 8'h40 + i, 8'h60 + i, 8'h80 + i));
          wait_sent();
        end
      end
      begin
        wait_q(20);
        for (int distance = 2; distance <= 160; distance += 2) begin
          bit [31:0] written = 32'h0001_0000 - 32'(distance);
          int        bound = 0;
          ahb_list.delete();
          ahb_list.push_back(transfer(1'b1, 12'h220, written));
          ahb_list.push_back(transfer(1'b0, 12'h220, 32'h0));
          write_cycle = cycle;
          ahb_execute();
          for (int i = first_line; i < accepted_lines; i++)
            if (accept_cycles[i] > write_cycle - 10)
              bound += LANES;
          if (!ahb_list[0].done || ahb_list[0].error || !ahb_list[1].done || ahb_list[1].error)
            fail($sformatf("DROP_COUNT[8] written %h and read during drops: done %b %b error %b %b", written,
                           ahb_list[0].done, ahb_list[1].done, ahb_list[0].error, ahb_list[1].error));
          value = ahb_list[1].rdata;
          if (value < written || value > written + 32'(bound))
            fail($sformatf("DROP_COUNT[8] written %h and read during drops gave %h, expected %h to %h",
                           written, value, written, written + 32'(bound)));
          if (value >= 32'h0001_0000)
            carried_reads++;
        end
        sweep_done = 1'b1;
      end
    join
    $display("DROP_COUNT[8] read during drops next to its carry: %0d of 80 reads after the carry, %0d lines accepted in %0d cycles",
             carried_reads, accepted_lines - first_line, cycle - sweep_cycle);
    if (carried_reads == 0 || carried_reads == 80)
      fail("test fault: every read of the carry sweep fell on one side of the carry");
    wait_quiet(200);
    reg_value(12'h220, value);
    model.drop_count[8] = value;

    // With clk_q at a tenth of its rated frequency, the acknowledge reaches the fabric side
    // several clk_f cycles before the next clk_q edge. Every register is written with a
    // value of its own and read back, each read after an access to another register.
    wait_quiet(200);
    @(posedge clk_q);
    rated_q = period_q;
    period_q = 10.0 * rated_q;
    items.delete();
    for (int p = 0; p < PORTS; p++) begin
      items.push_back(transfer(1'b1, 12'(4*p), {16'h0, 8'(8'h80 + p), 8'(p)}));
      items.push_back(transfer(1'b1, 12'(12'h100 + 4*p), {8'(p), 8'(8'h80 + p), 16'h5A5A}));
      items.push_back(transfer(1'b1, 12'(12'h200 + 4*p), {16'h0200, 8'(p), 8'h00}));
      items.push_back(transfer(1'b1, 12'(12'h300 + 4*p), {16'h0300, 8'(p), 8'h00}));
    end
    for (int p = 0; p < PORTS; p++) begin
      items.push_back(transfer(1'b0, 12'(4*p), 32'h0));
      items.push_back(transfer(1'b0, 12'(12'h100 + 4*p), 32'h0));
      items.push_back(transfer(1'b0, 12'(12'h200 + 4*p), 32'h0));
      items.push_back(transfer(1'b0, 12'(12'h300 + 4*p), 32'h0));
    end
    ahb_burst(items);
    @(posedge clk_q);
    period_q = rated_q;
    $display("registers written and read back with clk_q at %0.3f ns", 10.0 * rated_q);
    finish_run(1'b1);
  endtask

  // writes of one sweep ending with ERROR, with OKAY after the pin fell, and before it
  int reset_outcomes[3];

  // Up to the third data-phase edge a write has not left the fabric side, so a queue reset
  // whose pin falls before it must end the write with ERROR. Later the acknowledge and the
  // reset race to the fabric side and either response is allowed. The write is tracked, so
  // the model's reset drops it and the register must read as reset after either response.
  task automatic write_across_reset(bit [11:0] address, bit [31:0] data, real fall_cycles, int low_cycles);
    ahb_xfer_t item;
    ahb_xfer_t result;
    int        started = ahb_started;
    real       fall_limit;
    bit        early;
    bit        completed;

    item = transfer(1'b1, address, data);
    item.track = 1'b1;
    fork
      ahb_one(item, result);
      begin
        wait (ahb_started != started);
        fall_limit = $realtime + 3.0 * period_f - 0.05;
        #(period_f * fall_cycles);
        clear_of_clk_q();
        early = $realtime < fall_limit;
        completed = ahb_list[0].done;
        rst_q_n = 1'b0;
        model.reset();
        line_taken = 1'b0;
        wait_q(low_cycles);
        clear_of_clk_q();
        rst_q_n = 1'b1;
      end
    join
    if (!result.done)
      fail($sformatf("AHB write to %h across a queue reset not completed", address));
    if (early && !result.error)
      fail($sformatf("AHB write to %h got OKAY with the queue reset pin falling %0.1f clk_f cycles into its data phase",
                     address, fall_cycles));
    if (completed && result.error)
      fail($sformatf("AHB write to %h completed before a queue reset got ERROR", address));
    reset_outcomes[completed ? 2 : int'(!result.error)]++;

    while (!q_live)
      @(posedge clk_q);
    wait_f(20);
    reg_check(address);
  endtask

  // a tenth of a cycle apart where acknowledge and reset race, coarser before and after
  task automatic sweep_write_resets(bit [11:0] address, bit [31:0] data, bit shortest, string mode);
    real fall_cycles = 0.1;
    int  point = 0;

    reset_outcomes = '{0, 0, 0};
    while (fall_cycles < 11.5) begin
      write_across_reset(address, data + point, fall_cycles, shortest ? 4 : 4 + point % 3);
      fall_cycles += fall_cycles < 2.95 ? 0.5 : (fall_cycles < 5.85 ? 0.1 : 1.0);
      point++;
    end
    $display("%s: %0d writes across a queue reset, %0d ERROR, %0d OKAY after the pin fell, %0d OKAY before it",
             mode, point, reset_outcomes[0], reset_outcomes[1], reset_outcomes[2]);
  endtask

  task automatic run_reset_q();
    ahb_xfer_t result;
    int        started;

    reg_write(12'h008, 32'h0000_3010);
    reg_write(12'h10C, 32'hAAAA_AAAA);
    reg_write(12'h224, 32'h0000_1234);
    generate_mode = GEN_VALIDATION;
    generate_percent = 80;
    all_drains(DRAIN_RANDOM);
    drain_percent = 60;
    wait_q(300);

    // the shortest reset alone in mid-traffic, with an access while the pin is low
    fork
      begin
        queue_reset(2);
        generate_mode = GEN_RANDOM;
      end
      begin
        wait_q(2);
        ahb_one(transfer(1'b0, 12'h008, 32'h0), result);
        if (!result.error)
          fail("AHB read during queue reset not refused");
      end
    join
    wait_f(20);
    reg_check(12'h008);
    reg_check(12'h10C);
    reg_check(12'h224);
    wait_q(300);

    // reset early in a write, then an access in the first clk_f cycle after the pin rises
    started = ahb_started;
    fork
      begin
        ahb_one(transfer(1'b1, 12'h03C, 32'h0000_0505), result);
        if (!result.error)
          fail("AHB write with the queue reset pin falling before its third data-phase edge not refused");
      end
      begin
        wait (ahb_started != started);
        wait_f(2);
        clear_of_clk_q();
        rst_q_n = 1'b0;
        model.reset();
        line_taken = 1'b0;
      end
    join
    wait_q(6);
    @(posedge clk_f);
    fork
      begin
        ahb_one(transfer(1'b1, 12'h038, 32'h0000_0606), result);
        if (!result.error)
          fail("AHB write in the first cycle after the queue reset pin rose not refused");
      end
      begin
        @(negedge clk_f);
        #0.05;
        clear_of_clk_q();
        rst_q_n = 1'b1;
      end
    join
    while (!q_live)
      @(posedge clk_q);
    wait_f(20);
    reg_check(12'h03C);
    reg_check(12'h038);
    reg_check(12'h224);
    wait_q(300);

    sweep_write_resets(12'h034, 32'h0000_0700, 1'b0, "functional mode");

    // a write that starts just after the pin falls, with the shortest reset
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          @(posedge clk_f);
          #(period_f * 0.2);
          clear_of_clk_q();
          rst_q_n = 1'b0;
          model.reset();
          line_taken = 1'b0;
          wait_q(4);
          clear_of_clk_q();
          rst_q_n = 1'b1;
        end
        begin
          @(posedge clk_f);
          #(period_f * (0.3 + 0.5 * round));
          ahb_one(transfer(1'b1, 12'h030, 32'h0000_0900 + round), result);
          if (!result.error)
            fail($sformatf("AHB write started during a queue reset not refused (round %0d)", round));
        end
      join
      while (!q_live)
        @(posedge clk_q);
      wait_f(20);
      reg_check(12'h030);
    end

    // test mode takes the pin past the synchronizer, so the reset shows at the third edge
    wait_q(100);
    test_mode = 1'b1;
    wait_q(8);
    @(posedge clk_q);
    #(period_q * 0.3);
    rst_q_n = 1'b0;
    model.reset();
    line_taken = 1'b0;
    wait_q(3);
    check_queue_outputs_low("queue reset in test mode");
    wait_q(3);
    #(period_q * 0.3);
    rst_q_n = 1'b1;
    while (!q_live)
      @(posedge clk_q);
    wait_q(200);

    // With the synchronizer bypassed the shortest reset can end before the fabric side has
    // dropped its request, which the queue side must then never act on.
    sweep_write_resets(12'h02C, 32'h0000_0B00, 1'b1, "test mode");
    test_mode = 1'b0;
    wait_q(100);
    reg_check(12'h034);
    finish_run(1'b1);
  endtask

  task automatic run_reset_f();
    ahb_xfer_t result;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    int        started;

    port_low = 0;
    port_high = 12;
    generate_mode = GEN_RANDOM;
    generate_percent = 70;
    all_drains(DRAIN_RANDOM);
    drain_percent = 70;

    for (int round = 0; round < 6; round++) begin
      old_value = choice.word();
      new_value = ~old_value;
      reg_write(12'h23C, old_value);
      reg_write(12'h038, 32'h0000_4433);

      // reset while a write or a read is in progress
      fork
        begin
          if (round % 2 == 0)
            ahb_one(transfer(1'b1, 12'h23C, new_value), result);
          else
            ahb_one(transfer(1'b0, 12'h038, 32'h0), result);
        end
        begin
          started = ahb_started;
          while (ahb_started == started)
            @(posedge clk_f);
          wait_f(round);
          #(period_f * 0.3);
          rst_f_n = 1'b0;
        end
      join
      if (!result.done)
        $display("round %0d: access cut by the fabric reset", round);
      wait_f(2 + round % 2);
      #(period_f * 0.3);
      rst_f_n = 1'b1;
      wait_f(4);

      // the first transfer after the reset ends
      if (round % 2 == 0) begin
        reg_value(12'h23C, value);
        if (value != old_value && value != new_value)
          fail($sformatf("DROP_COUNT[15] reads %h after a fabric reset, neither %h nor %h", value, old_value, new_value));
        model.drop_count[15] = value;
        reg_check(12'h23C);
      end else begin
        reg_write(12'h034, 32'h0000_2211 + round);
        reg_check(12'h034);
        reg_check(12'h038);
      end
    end

    // test mode takes the fabric reset past its synchronizer, so an access in progress is
    // ended by the second edge after the pin falls
    wait_f(20);
    test_mode = 1'b1;
    wait_f(8);
    fork
      ahb_one(transfer(1'b0, 12'h038, 32'h0), result);
      begin
        started = ahb_started;
        while (ahb_started == started)
          @(posedge clk_f);
        @(posedge clk_f);
        #(period_f * 0.3);
        rst_f_n = 1'b0;
        wait_f(2);
        #(period_f * 0.3);
        if (!ahb_hreadyout)
          fail("fabric reset in test mode: hreadyout still low two edges after the pin fell");
        wait_f(2);
        #(period_f * 0.3);
        rst_f_n = 1'b1;
      end
    join
    wait_f(20);
    test_mode = 1'b0;
    wait_f(20);
    reg_check(12'h038);
    wait_q(200);

    // an access on each of the first eight edges after the pin rises, with no lines in flight
    generate_mode = GEN_NONE;
    wait_sent();
    all_drains(DRAIN_OPEN);
    wait_quiet(1000);
    release_sweep();
    finish_run(1'b1);
  endtask

  // The shortest fabric reset with the bus idle, then a write or a read of PORT_RANGE[0] whose
  // address phase is on the given clk_f edge after rst_f_n rises. The transfer may wait or end
  // with ERROR and no effect. Returns 1 when it ended OKAY without having been performed.
  task automatic access_after_release(bit write, int edge_index, output bit lost);
    ahb_xfer_t result;
    bit [31:0] held = write ? 32'h0000_FF00 : 32'(16'hC030 + 16'h0101 * edge_index);
    bit [31:0] data = 32'h0000_1F00;
    bit [31:0] value;
    bit        taken;
    string     name = "read";
    string     response = "OKAY";

    if (write)
      name = "write";
    reg_write(12'h000, held);
    wait_f(4);

    @(posedge clk_f);
    #(period_f * 0.3);
    rst_f_n = 1'b0;
    repeat (4) begin
      @(posedge clk_f);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("rst_f_n low: hreadyout %b hresp %b, must be 1 and 0", ahb_hreadyout, ahb_hresp));
    end
    #(period_f * 0.3);
    rst_f_n = 1'b1;

    wait_f(edge_index - 1);
    fork
      ahb_one(transfer(write, 12'h000, data), result);
      begin
        @(posedge clk_f);
        taken = ahb_hreadyout;
      end
    join
    if (!taken)
      fail($sformatf("address phase on edge %0d after rst_f_n rose not taken: hreadyout low with the bus idle", edge_index));
    if (!result.done)
      fail($sformatf("%s on edge %0d after rst_f_n rose not completed", name, edge_index));

    wait_f(20);
    reg_value(12'h000, value);
    if (result.error)
      response = "ERROR";
    $display("fabric reset, %s on edge %0d after the rise: %s after %0d waits, data %h, register then reads %h",
             name, edge_index, response, result.waits, write ? data : result.rdata, value);
    lost = 1'b0;
    if (write && !result.error && value != data)
      lost = 1'b1;
    if (write && result.error && value != held)
      fail($sformatf("write on edge %0d after rst_f_n rose ended with ERROR but was performed", edge_index));
    if (!write && !result.error && result.rdata != held)
      lost = 1'b1;
    if (!write && value != held)
      fail($sformatf("read on edge %0d after rst_f_n rose changed PORT_RANGE[0] to %h", edge_index, value));
  endtask

  task automatic release_sweep();
    string missed[2] = '{"", ""};
    int    count = 0;

    for (int write = 1; write >= 0; write--)
      for (int edge_index = 1; edge_index <= 8; edge_index++) begin
        bit lost;
        access_after_release(1'(write), edge_index, lost);
        if (lost) begin
          missed[write] = {missed[write], $sformatf(" %0d", edge_index)};
          count++;
        end
      end
    reg_write(12'h000, 32'h0000_FF00);
    $display("%0d of 16 transfers after a fabric reset ended OKAY without effect", count);
    if (count != 0 && late_failure == "")
      late_failure = $sformatf("%0d transfers after a fabric reset ended OKAY without effect (writes on edges%s, reads on edges%s after the rise)",
                               count, missed[1] == "" ? " none" : missed[1], missed[0] == "" ? " none" : missed[0]);
  endtask

  task automatic replay_pattern(int slice, bit stall, int lines);
    int groups[BANKS][$];
    int chosen = -1;
    int first = SLICE_QUEUES * slice;
    line_t batch[$];

    // fill the drain buffer from queues 24 to 31, so that no drain read takes a bank
    if (stall) begin
      drain_mode[slice] = DRAIN_SHUT;
      line_queue.push_back(line_to(1, first + 24, first + 25, first + 26, first + 27));
      line_queue.push_back(line_to(2, first + 28, first + 29, first + 30, first + 31));
      wait_sent();
      wait_q(80);
      model.settle(slice);
      if (model.buffer_known(slice) != DRAIN_BUFFER)
        fail($sformatf("test fault: drain %0d buffer not settled", slice));
    end

    for (int q = first; q < first + 24; q++)
      groups[(model.allocated[q] + model.optional_total[q]) % BANKS].push_back(q);
    for (int b = 0; b < BANKS; b++)
      if (groups[b].size() >= 4 * lines && chosen < 0)
        chosen = b;
    if (chosen < 0)
      fail("test fault: no queues share a bank");
    for (int i = 0; i < lines; i++)
      batch.push_back(line_to(choice.below(PORTS), groups[chosen][4*i], groups[chosen][4*i + 1],
                              groups[chosen][4*i + 2], groups[chosen][4*i + 3]));
    if (stall)
      start_age(slice);
    foreach (batch[i])
      line_queue.push_back(batch[i]);
    wait_sent();
    wait_q(80);
    age_slice = -1;
    for (int i = 0; i < 4 * lines; i++) begin
      int q = groups[chosen][i];
      if (model.notified[q] != model.allocated[q])
        fail($sformatf("queue %0d: %0d of %0d elements written", q, model.notified[q], model.allocated[q]));
    end
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(400);
  endtask

  // Lines to a few queues of one slice, back to back, so that elements of one queue
  // wait in replay behind each other and on every lane. With the drain stalled no
  // read takes a bank; with it open the reads do.
  task automatic replay_storm(int slice, bit stall, int hot, int lines);
    int    first = SLICE_QUEUES * slice;
    int    pool[$];
    int    planned[int];
    line_t batch[$];

    if (stall) begin
      drain_mode[slice] = DRAIN_SHUT;
      line_queue.push_back(line_to(1, first + 24, first + 25, first + 26, first + 27));
      line_queue.push_back(line_to(2, first + 28, first + 29, first + 30, first + 31));
      wait_sent();
      wait_q(80);
    end

    while (pool.size() < hot) begin
      int q = first + choice.below(24);
      bit known = 1'b0;
      foreach (pool[i])
        if (pool[i] == q)
          known = 1'b1;
      if (!known) begin
        pool.push_back(q);
        planned[q] = 0;
      end
    end

    for (int i = 0; i < lines; i++) begin
      int    qids[LANES];
      line_t line;
      line.port = choice.below(PORTS);
      for (int lane = 0; lane < LANES; lane++) begin
        int qid = -1;
        if (choice.chance(80)) begin
          qid = pool[choice.below(hot)];
          if (!model.has_room(qid, planned[qid]))
            qid = -1;
          else
            planned[qid]++;
        end
        if (qid < 0)
          qid = (first + SLICE_QUEUES * choice.between(1, SLICES - 1) + choice.below(SLICE_QUEUES)) % QUEUES;
        qids[lane] = qid;
        line.data[128*lane +: 128] = element_to(qid);
      end
      batch.push_back(line);
    end
    gap_check = !stall;
    foreach (batch[i])
      line_queue.push_back(batch[i]);
    wait_sent();
    wait_q(80);
    gap_check = 1'b0;
    foreach (pool[i])
      if (model.notified[pool[i]] != model.allocated[pool[i]])
        fail($sformatf("queue %0d: %0d of %0d elements written", pool[i], model.notified[pool[i]], model.allocated[pool[i]]));
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  // An element of queue q waits in entry e of lane l's replay behind older elements
  // on bank b when lane i brings the next element of q with its own bank free. That
  // element must wait as well, or q would be written out of slot order.
  task automatic order_case(int slice, int l, int e, int i);
    int    groups[BANKS][$];
    int    bank = 0;
    int    next = 0;
    int    a;
    int    q;
    line_t line;

    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*slice + 24; qid++)
      if (model.has_room(qid, 2))
        groups[(model.allocated[qid] + model.optional_total[qid]) % BANKS].push_back(qid);
    for (int b = 1; b < BANKS; b++)
      if (groups[b].size() > groups[bank].size())
        bank = b;
    if (groups[bank].size() < 5)
      fail("test fault: too few queues share a bank");

    line.port = choice.below(PORTS);
    for (int lane = 0; lane < LANES; lane++)
      if (lane == l)
        line.data[128*lane +: 128] = wrong_type();
      else begin
        line.data[128*lane +: 128] = element_to(groups[bank][next]);
        next++;
      end
    line_queue.push_back(line);

    a = groups[bank][next++];
    line.port = choice.below(PORTS);
    for (int lane = 0; lane < LANES; lane++)
      line.data[128*lane +: 128] = lane == l ? element_to(a) : wrong_type();
    line_queue.push_back(line);

    q = a;
    if (e == 1) begin
      q = groups[bank][next++];
      line.port = choice.below(PORTS);
      for (int lane = 0; lane < LANES; lane++)
        line.data[128*lane +: 128] = lane == l ? element_to(q) : wrong_type();
      line_queue.push_back(line);
    end

    line.port = choice.below(PORTS);
    for (int lane = 0; lane < LANES; lane++)
      line.data[128*lane +: 128] = lane == i ? element_to(q) : wrong_type();
    line_queue.push_back(line);
    wait_sent();
    wait_q(30);
  endtask

  // the slice's drain shut behind a full buffer, so that no drain read takes a bank
  task automatic shut_drain(int slice);
    int first = SLICE_QUEUES * slice;
    drain_mode[slice] = DRAIN_SHUT;
    line_queue.push_back(line_to(1, first + 24, first + 25, first + 26, first + 27));
    line_queue.push_back(line_to(2, first + 28, first + 29, first + 30, first + 31));
    wait_sent();
    wait_q(80);
  endtask

  task automatic order_cases(int slice);
    shut_drain(slice);
    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < 2; e++)
        for (int i = 0; i < LANES; i++)
          if (e == 0 || i != l)
            order_case(slice, l, e, i);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  // a line with an element on every lane that names a queue, and elsewhere an element that fails its type check
  function automatic line_t lanes_to(int qids[LANES]);
    line_t line;
    line.port = choice.below(PORTS);
    for (int lane = 0; lane < LANES; lane++)
      line.data[128*lane +: 128] = qids[lane] < 0 ? wrong_type() : element_to(qids[lane]);
    return line;
  endfunction

  // lines accepted on consecutive edges, so that they meet in the slice as planned
  task automatic back_to_back(line_t lines[$]);
    int first = accepted_lines;
    burst_window = 1'b1;
    foreach (lines[i])
      line_queue.push_back(lines[i]);
    wait_sent();
    burst_window = 1'b0;
    if (accept_cycles[first + lines.size() - 1] - accept_cycles[first] != lines.size() - 1)
      fail("test fault: lines not accepted on consecutive edges");
  endtask

  // Lane l holds one replay entry, alone on its bank, which is written in the cycle in which
  // the line in S2 also uses lane l. Allocation counts that entry as freed, so the next line
  // on lane l is taken at once and its element is written 7 cycles after acceptance.
  task automatic freed_entry(int slice, int l);
    int    groups[BANKS][$];
    int    others[$];
    int    bank = 0;
    int    older[$];
    int    qids[LANES];
    line_t lines[$];

    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (model.has_room(qid, 1))
        groups[(model.allocated[qid] + model.optional_total[qid]) % BANKS].push_back(qid);
    for (int b = 1; b < BANKS; b++)
      if (groups[b].size() > groups[bank].size())
        bank = b;
    for (int b = 0; b < BANKS; b++)
      if (b != bank)
        foreach (groups[b][k])
          others.push_back(groups[b][k]);
    if (groups[bank].size() < 3 || others.size() < 2)
      fail("test fault: too few queues for the freed entry case");
    for (int lane = 0; lane < LANES; lane++)
      if (lane != l && older.size() < 2)
        older.push_back(lane);

    // two lanes on the bank, the upper one left in replay, then lane l on the bank and twice off it
    qids = '{-1, -1, -1, -1};
    qids[older[0]] = groups[bank][0];
    qids[older[1]] = groups[bank][1];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[l] = groups[bank][2];
    lines.push_back(lanes_to(qids));
    qids[l] = others[0];
    lines.push_back(lanes_to(qids));
    qids[l] = others[1];
    lines.push_back(lanes_to(qids));
    expected_latency[others[0]] = 7;
    expected_latency[others[1]] = 7;
    back_to_back(lines);
    wait_q(30);
    if (expected_latency.size() != 0)
      fail($sformatf("slice %0d lane %0d: %0d elements not written", slice, l, expected_latency.size()));
  endtask

  // An element waits at the head of lane l's replay for the element before it in its queue,
  // which is in lane 0 and loses its bank to older elements for three cycles. The lane l
  // element must wait until lane 0 has written, or its queue is written out of slot order.
  task automatic order_behind_elders(int slice, int l);
    int    groups[BANKS][$];
    int    bank = 0;
    int    elder[$];
    int    qids[LANES];
    line_t lines[$];

    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (model.has_room(qid, 2))
        groups[(model.allocated[qid] + model.optional_total[qid]) % BANKS].push_back(qid);
    for (int b = 1; b < BANKS; b++)
      if (groups[b].size() > groups[bank].size())
        bank = b;
    if (groups[bank].size() < 6)
      fail("test fault: too few queues share a bank");
    for (int lane = 1; lane < LANES; lane++)
      if (lane != l)
        elder.push_back(lane);

    qids = '{-1, -1, -1, -1};
    qids[0] = groups[bank][0];
    qids[elder[0]] = groups[bank][1];
    qids[elder[1]] = groups[bank][2];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[elder[0]] = groups[bank][3];
    qids[elder[1]] = groups[bank][4];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[0] = groups[bank][5];
    qids[l] = groups[bank][5];
    lines.push_back(lanes_to(qids));
    back_to_back(lines);
    wait_q(30);
  endtask

  // queues of the slice whose next slots all fall on the bank that most of them share
  function automatic void shared_bank(int slice, int count, output int qids[$]);
    int groups[BANKS][$];
    int bank = 0;
    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (model.has_room(qid, 2))
        groups[(model.allocated[qid] + model.optional_total[qid]) % BANKS].push_back(qid);
    for (int b = 1; b < BANKS; b++)
      if (groups[b].size() > groups[bank].size())
        bank = b;
    if (groups[bank].size() < count)
      fail("test fault: too few queues share a bank");
    qids = groups[bank];
  endfunction

  // lines of the case back to back, then every queue named in expected_together seen
  task automatic together_case(int slice, string name, line_t lines[$]);
    back_to_back(lines);
    wait_q(30);
    if (expected_together.size() != 0)
      fail($sformatf("slice %0d, %s: %0d queues not written", slice, name, expected_together.size()));
  endtask

  // Lane 0 takes the bank of the element on lane j, so it waits in replay and the next
  // element of its queue, on lane i, waits behind it. That one is linked to the lane j
  // head and written with it in the next cycle.
  task automatic chained_losers(int slice, int j, int i);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];

    shared_bank(slice, 2, group);
    qids[0] = group[0];
    qids[j] = group[1];
    qids[i] = group[1];
    lines.push_back(lanes_to(qids));
    expected_together[group[1]] = 2;
    together_case(slice, $sformatf("lanes %0d and %0d chained", j, i), lines);
  endtask

  // The only replay entry of a queue is a ready head alone on its bank when the next line
  // brings the following slot on lane i. The new element is written with that head.
  task automatic head_follower(int slice, int k, int i);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];

    shared_bank(slice, 2, group);
    qids[0] = group[0];
    qids[k] = group[1];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[i] = group[1];
    lines.push_back(lanes_to(qids));
    expected_together[group[1]] = 2;
    together_case(slice, $sformatf("lane %0d following the lane %0d head", i, k), lines);
  endtask

  // The lane 3 element is linked to place 1 of lane 2, behind an entry that an older
  // lane 1 head keeps from the bank for a cycle. The link reaches place 0 when that
  // entry is written, and the two elements of the queue are written together after it.
  task automatic link_countdown(int slice);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];

    shared_bank(slice, 4, group);
    qids[0] = group[0];
    qids[1] = group[1];
    qids[2] = group[2];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[2] = group[3];
    qids[3] = group[3];
    lines.push_back(lanes_to(qids));
    expected_together[group[3]] = 2;
    together_case(slice, "link counting down", lines);
  endtask

  // Lanes 1 to 3 of one line wait on one bank, and with two fillers lane 3 waits once more.
  // The last line links its lane 3 element to lane 2, which the older lane 3 entries
  // reach before it. The link moves down with the element and counts the lane 2 pops, and
  // the element is written with the lane 2 head once that head wins its bank.
  task automatic link_moves_down(int slice, int fillers);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];
    int    last;

    shared_bank(slice, 4 + fillers, group);
    qids[0] = group[0];
    qids[1] = group[1];
    qids[2] = group[2];
    qids[3] = group[3];
    lines.push_back(lanes_to(qids));
    if (fillers > 1) begin
      qids = '{-1, -1, -1, -1};
      qids[3] = group[4];
      lines.push_back(lanes_to(qids));
    end
    last = group[3 + fillers];
    qids = '{-1, -1, -1, -1};
    qids[2] = last;
    qids[3] = last;
    lines.push_back(lanes_to(qids));
    expected_together[last] = 2;
    together_case(slice, $sformatf("link moving down past %0d entries", fillers), lines);
  endtask

  // Lane 3 holds three older entries when the element that follows the lane 2 head is
  // pushed into its last entry. A lane 1 entry from the line before keeps the bank for the
  // first cycle, so that every lane of the next line waits.
  task automatic push_behind_three(int slice);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];

    shared_bank(slice, 9, group);
    qids[0] = group[0];
    qids[1] = group[1];
    lines.push_back(lanes_to(qids));
    qids = '{group[2], group[3], group[4], group[5]};
    lines.push_back(lanes_to(qids));
    for (int k = 6; k < 8; k++) begin
      qids = '{-1, -1, -1, -1};
      qids[3] = group[k];
      lines.push_back(lanes_to(qids));
    end
    qids = '{-1, -1, -1, -1};
    qids[2] = group[8];
    qids[3] = group[8];
    lines.push_back(lanes_to(qids));
    expected_together[group[8]] = 2;
    together_case(slice, "push behind three entries", lines);
  endtask

  function automatic int next_slot(int qid);
    return model.allocated[qid] + model.optional_total[qid];
  endfunction

  // a queue of the slice, other than those given, whose next slot is on the bank, moved
  // there with single elements when no queue is
  task automatic queue_on_bank(int slice, int bank, int extra, int used[$], output int found);
    int qids[LANES];

    found = -1;
    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (found < 0 && next_slot(qid) % BANKS == bank && model.has_room(qid, extra) && !(qid inside {used}))
        found = qid;
    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (found < 0 && model.has_room(qid, extra + BANKS) && !(qid inside {used}))
        found = qid;
    if (found < 0)
      fail($sformatf("test fault: no queue of slice %0d left for bank %0d", slice, bank));
    if (next_slot(found) % BANKS == bank)
      return;
    while (next_slot(found) % BANKS != bank) begin
      qids = '{found, -1, -1, -1};
      line_queue.push_back(lanes_to(qids));
      wait_sent();
    end
    wait_q(20);
  endtask

  // The lane 3 element follows the lane k head, which is written now, but an element of
  // another queue on lane 0 takes its bank. It waits in replay, ready at once, and is
  // written in the next cycle.
  task automatic follower_blocked(int slice, int k);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    int    other;
    line_t lines[$];

    shared_bank(slice, 2, group);
    qids[0] = group[0];
    qids[k] = group[1];
    lines.push_back(lanes_to(qids));
    queue_on_bank(slice, (next_slot(group[1]) + 1) % BANKS, 1, group, other);
    qids = '{other, -1, -1, group[1]};
    lines.push_back(lanes_to(qids));
    expected_together[group[1]] = 1;
    together_case(slice, $sformatf("lane 3 following the lane %0d head off its bank", k), lines);
  endtask

  // as link_countdown, with the element before the lane 3 one on lane l
  task automatic link_from_lane(int slice, int l);
    int    group[$];
    int    qids[LANES] = '{-1, -1, -1, -1};
    line_t lines[$];

    shared_bank(slice, 4, group);
    qids[0] = group[0];
    qids[1] = group[1];
    qids[2] = group[2];
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[l] = group[3];
    qids[3] = group[3];
    lines.push_back(lanes_to(qids));
    expected_together[group[3]] = 2;
    together_case(slice, $sformatf("lane 3 linked to lane %0d", l), lines);
  endtask

  function automatic bit chain_start(int slot, int bank);
    return slot % BANKS == bank && ((slot + 2) & 8) == 0;
  endfunction

  // Every queue of the slice is written last by a chained replay head on lane 3 or on lane
  // 0, with bit 3 clear in the pointer after it. On lane 3 the head follows the lane j loser
  // of its own line, which an element of another queue on lane 0 beats to the bank. On lane
  // 0 it follows a lane 3 head that an older lane j entry keeps from the bank for a cycle.
  // The queues start on the banks in turn, so that the other queues of one case are on the
  // bank of the next, and the cases run a few cycles apart. The drain reads each half of the
  // slice before the other half is written, because a later write of a queue would hide a
  // wrong written pointer.
  task automatic chain_every_queue(int slice, int j, int lane);
    for (int half = 0; half < 2; half++) begin
      int low = SLICE_QUEUES*slice + half*SLICE_QUEUES/2;
      int this_half[$];

      for (int qid = low; qid < low + SLICE_QUEUES/2; qid++)
        this_half.push_back(qid);
      shut_drain(slice);

      foreach (this_half[k]) begin
        int qid = this_half[k];
        int qids[LANES];

        if (!model.has_room(qid, 18))
          fail($sformatf("test fault: queue %0d too full to chain", qid));
        while (!chain_start(next_slot(qid), k % BANKS)) begin
          qids = '{-1, -1, -1, -1};
          for (int l = 0; l < LANES && !chain_start(next_slot(qid) + l, k % BANKS); l++)
            qids[l] = qid;
          line_queue.push_back(lanes_to(qids));
          wait_sent();
        end
      end
      wait_q(20);

      foreach (this_half[k]) begin
        int    qid = this_half[k];
        int    qids[LANES];
        int    used[$];
        int    others[$];
        line_t lines[$];

        used = this_half;
        for (int n = 0; n < (lane == 0 ? 2 : 1); n++) begin
          int other;
          queue_on_bank(slice, k % BANKS, 1, used, other);
          others.push_back(other);
          used.push_back(other);
        end
        qids = '{others[0], -1, -1, qid};
        if (lane == 0) begin
          qids[j] = others[1];
          lines.push_back(lanes_to(qids));
          qids = '{qid, -1, -1, -1};
        end else
          qids[j] = qid;
        lines.push_back(lanes_to(qids));
        expected_together[qid] = 2;
        back_to_back(lines);
        wait_q(3);
      end
      wait_q(30);
      if (expected_together.size() != 0)
        fail($sformatf("slice %0d, chains on lane %0d: %0d queues not written", slice, lane, expected_together.size()));
      drain_mode[slice] = DRAIN_OPEN;
      wait_quiet(600);
    end
  endtask

  // Lane 0 brings the slot after a lane 1 head, which an older lane 0 head keeps from the
  // bank for a cycle, and is written with it. The first queue of the slice is used at
  // slots 0 and 1, where an empty lane reads as holding queue 0 at slot 0.
  task automatic link_at_slot_zero(int slice);
    int    qid = SLICE_QUEUES * slice;
    int    qids[LANES];
    int    used[$];
    int    older[3];
    line_t lines[$];

    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
    while (next_slot(qid) % (2*QUEUE_SLOTS) != 0) begin
      qids = '{-1, -1, -1, -1};
      for (int lane = 0; lane < LANES && (next_slot(qid) + lane) % (2*QUEUE_SLOTS) != 0; lane++)
        qids[lane] = qid;
      line_queue.push_back(lanes_to(qids));
      wait_sent();
      wait_quiet(600);
    end
    shut_drain(slice);

    used = '{qid};
    foreach (older[k]) begin
      queue_on_bank(slice, 0, 2, used, older[k]);
      used.push_back(older[k]);
    end
    qids = '{older[0], -1, -1, older[1]};
    lines.push_back(lanes_to(qids));
    qids = '{older[2], qid, -1, -1};
    lines.push_back(lanes_to(qids));
    qids = '{qid, -1, -1, -1};
    lines.push_back(lanes_to(qids));
    expected_together[qid] = 2;
    together_case(slice, "lane 0 linked at slot 1", lines);
  endtask

  // a queue of the slice on the bank, other than those given, whose pointer two slots on
  // has bit 3 clear, moved there a line at a time when no queue is
  task automatic chain_target(int slice, int bank, int used[$], output int found);
    int qids[LANES];

    found = -1;
    for (int qid = SLICE_QUEUES*slice; qid < SLICE_QUEUES*(slice+1); qid++)
      if (found < 0 && next_slot(qid) % BANKS == bank && ((next_slot(qid) + 2) & 8) == 0 &&
          model.has_room(qid, 2) && !(qid inside {used}))
        found = qid;
    if (found >= 0)
      return;
    queue_on_bank(slice, bank, 2 + 2*BANKS, used, found);
    while (((next_slot(found) + 2) & 8) != 0) begin
      qids = '{found, found, found, found};
      line_queue.push_back(lanes_to(qids));
      wait_sent();
    end
    wait_q(20);
  endtask

  // Two lines on the other lanes leave four older entries on one bank. Lane g then takes
  // depth elements of other queues and slot s of queue q on that bank, and lane 2 brings slot
  // s + 1 while lane g has not written, so that element waits linked to place depth of lane
  // g. It must be written with slot s and not before. The pointer after it has bit 3 clear,
  // and queue q is not written again before the drain reads it.
  task automatic tail_link(int slice, int g, int depth, ref int targets[$]);
    int    groups[BANKS][$];
    int    bank = 0;
    int    qid;
    int    used[$];
    int    older[$];
    int    qids[LANES];
    int    next = 0;
    line_t lines[$];

    for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
      if (model.has_room(q, 2) && !(q inside {targets}))
        groups[next_slot(q) % BANKS].push_back(q);
    for (int b = 1; b < BANKS; b++)
      if (groups[b].size() > groups[bank].size())
        bank = b;

    chain_target(slice, bank, targets, qid);
    targets.push_back(qid);
    foreach (groups[bank][k])
      if (groups[bank][k] != qid && older.size() < 2*(LANES-1) + depth)
        older.push_back(groups[bank][k]);
    used = {targets, older};
    while (older.size() < 2*(LANES-1) + depth) begin
      int extra;
      queue_on_bank(slice, bank, 2, used, extra);
      older.push_back(extra);
      used.push_back(extra);
    end

    for (int round = 0; round < 2; round++) begin
      qids = '{-1, -1, -1, -1};
      for (int lane = 0; lane < LANES; lane++)
        if (lane != g)
          qids[lane] = older[next++];
      lines.push_back(lanes_to(qids));
    end
    for (int k = 0; k < depth; k++) begin
      qids = '{-1, -1, -1, -1};
      qids[g] = older[next++];
      lines.push_back(lanes_to(qids));
    end
    qids = '{-1, -1, -1, -1};
    qids[g] = qid;
    lines.push_back(lanes_to(qids));
    qids = '{-1, -1, -1, -1};
    qids[2] = qid;
    lines.push_back(lanes_to(qids));
    expected_together[qid] = 2;
    together_case(slice, $sformatf("queue %0d on lane 2 linked to place %0d of lane %0d", qid, depth, g), lines);
  endtask

  // links to the tails of lanes 0, 1 and 3 at places 1 and 2
  task automatic replay_tails(int slice);
    int targets[$];

    shut_drain(slice);
    for (int g = 0; g < LANES; g++)
      if (g != 2)
        for (int depth = 1; depth <= 2; depth++)
          tail_link(slice, g, depth, targets);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  // replay heads written in the same cycle as the heads that they follow, no drain reads
  task automatic replay_chains(int slice);
    shut_drain(slice);
    for (int j = 1; j < LANES; j++)
      for (int i = j + 1; i < LANES; i++)
        chained_losers(slice, j, i);
    for (int k = 1; k < LANES; k++)
      for (int i = 0; i < LANES; i++)
        head_follower(slice, k, i);
    link_countdown(slice);
    link_moves_down(slice, 1);
    link_moves_down(slice, 2);
    push_behind_three(slice);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  // links to other lanes and their places, each group from empty queues
  task automatic replay_links(int slice);
    shut_drain(slice);
    for (int k = 1; k < LANES; k++)
      follower_blocked(slice, k);
    link_from_lane(slice, 0);
    link_from_lane(slice, 1);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
    chain_every_queue(slice, 1 + slice % 2, 3);
    chain_every_queue(slice, 1 + slice % 2, 0);
    link_at_slot_zero(slice);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  // no drain reads while the cases run, so that every bank goes by the replay rules alone
  task automatic replay_timing(int slice);
    shut_drain(slice);
    for (int l = 0; l < LANES; l++)
      freed_entry(slice, l);
    for (int l = 1; l < LANES; l++)
      order_behind_elders(slice, l);
    drain_mode[slice] = DRAIN_OPEN;
    wait_quiet(600);
  endtask

  task automatic run_replay_room();
    replay_pattern(3, 1'b1, 3);
    replay_pattern(7, 1'b1, 3);
    replay_pattern(3, 1'b1, 3);
    replay_pattern(3, 1'b1, 3);
    replay_pattern(5, 1'b0, 3);
    replay_pattern(6, 1'b1, 6);
    replay_pattern(0, 1'b0, 6);
    replay_pattern(0, 1'b1, 3);
    replay_pattern(0, 1'b1, 3);
    for (int slice = 0; slice < SLICES; slice++)
      order_cases(slice);
    for (int slice = 0; slice < SLICES; slice++) begin
      replay_storm(slice, 1'b1, 2 + slice % 4, 24);
      replay_storm(slice, 1'b0, 3 + slice % 4, 24);
    end
    for (int slice = 0; slice < SLICES; slice++)
      replay_timing(slice);
    for (int slice = 0; slice < SLICES; slice++)
      replay_chains(slice);
    for (int slice = 0; slice < SLICES; slice++)
      replay_links(slice);
    for (int slice = 0; slice < SLICES; slice++)
      replay_tails(slice);
    $display("%0d bank writes checked for age order, %0d for exact latency, %0d for chained writes, longest drain pause %0d cycles",
             age_checked, exact_checked, together_checked, longest_gap);
    finish_run(1'b1);
  endtask

  task automatic run_hold_stall();
    int low_before;
    stall_slice = 6;
    stall_percent = 75;
    generate_mode = GEN_STALL;
    generate_percent = 100;
    wait_accepted(150);
    low_before = ready_low_cycles;
    drain_mode[6] = DRAIN_RANDOM;
    drain_percent = 70;
    wait_accepted(350);
    drain_mode[6] = DRAIN_OPEN;
    wait_accepted(500);
    generate_mode = GEN_NONE;
    wait_sent();
    if (ready_low_cycles == 0)
      fail("wr_ready never fell while one slice was blocked");
    wait_q(30);
    if (!wr_ready)
      fail("wr_ready did not recover");
    $display("wr_ready low for %0d of the offered cycles (%0d after the first 150 lines)", ready_low_cycles, ready_low_cycles - low_before);

    // the blocked slice's queues hold up to 1,024 elements, which its port drains one a cycle
    wait_quiet(1200);

    // every other slice blocked in turn, its input queue filled with lines of every lane pattern
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != 6) begin
        stall_slice = slice;
        stall_percent = 60;
        generate_mode = GEN_STALL;
        wait_accepted(accepted_lines + 80);
        generate_mode = GEN_NONE;
        wait_sent();
        wait_quiet(600);
      end
    finish_run(1'b1);
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic = new(seed);
    drains = new(seed + 1000);
    bus = new(seed + 2000);
    choice = new(seed + 3000);
    model = new();
    all_drains(DRAIN_OPEN);
    for (int s = 0; s < SLICES; s++) begin
      drain_phase[s] = 0;
      slice_latency[s] = 0;
      stall_seen[s] = 1'b0;
    end

    // both resets together
    rst_q_n = 1'b0;
    rst_f_n = 1'b0;
    wait_f(6);
    @(negedge clk_q);
    rst_q_n = 1'b1;
    @(negedge clk_f);
    rst_f_n = 1'b1;
    while (!q_live || !f_live)
      @(posedge clk_q);

    // the fabric side may take 16 cycles to see the queue domain out of reset
    wait_f(17);
    f_recovering = 1'b0;
    q_checks = 1'b1;
    f_checks = 1'b1;
    for (int i = 0; i < 100 && !wr_ready; i++)
      @(posedge clk_q);
    if (!wr_ready)
      fail("wr_ready not high 100 cycles after reset");

    case (test_name)
      "spread":          run_spread();
      "random_workload": run_random_workload();
      "latency":         run_latency();
      "same_queue":      run_same_queue();
      "validation":      run_validation();
      "overflow":        run_overflow();
      "drain_stalls":    run_drain_stalls();
      "ahb":             run_ahb();
      "reset_q":         run_reset_q();
      "reset_f":         run_reset_f();
      "replay_room":     run_replay_room();
      "hold_stall":      run_hold_stall();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
