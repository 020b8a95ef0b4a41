package enq_ref_pkg;

  localparam int LANES         = 4;
  localparam int PORTS         = 16;
  localparam int QUEUES        = 256;
  localparam int SLICES        = 8;
  localparam int SLICE_QUEUES  = 32;
  localparam int BANKS         = 4;
  localparam int QUEUE_SLOTS   = 32;
  localparam int DRAIN_BUFFER  = 8;
  localparam int NOTIFY_OFFSET = 2;
  localparam int CREDIT_EDGES  = 3;

  typedef logic [127:0] element_t;
  typedef logic [511:0] line_data_t;

  typedef struct {
    int         port;
    line_data_t data;
  } line_t;

  typedef struct {
    element_t data;
    int       port;
    longint   accepted;
    bit       optional;
    bit       overflow;
  } entry_t;

  typedef struct {
    int     port;
    longint accepted;
  } credit_t;

  // xorshift64*, so that a seed gives the same traffic in every simulator
  class prng;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      repeat (4)
        void'(word());
    endfunction

    function bit [31:0] word();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic element_t make_element(bit [7:0] qid, bit [1:0] kind, int serial, prng random);
    element_t element;
    element[127:96] = 32'(serial);
    element[95:64]  = random.word();
    element[63:32]  = random.word();
    element[31:10]  = random.word();
    element[9:8]    = kind;
    element[7:0]    = qid;
    return element;
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    return address[1:0] == 2'b00 && address[7:6] == 2'b00 && address[11:10] == 2'b00;
  endfunction

  class enq_model;

    // configuration and counters
    bit [7:0]  base[PORTS];
    bit [7:0]  limit[PORTS];
    bit [1:0]  queue_type[QUEUES];
    bit [31:0] drop_count[PORTS];
    bit [31:0] ovf_count[PORTS];

    // With a drain reading, a queue that holds 32 undelivered elements may have room again
    // by the time the next element is given a slot, so that element may be stored or dropped.
    bit        full_unknown;

    // configuration write in progress
    bit        pending;
    bit [11:0] pending_address;
    bit [31:0] pending_data;

    // queues
    entry_t    stored[QUEUES][$];
    entry_t    unwritten[QUEUES][$];
    int        allocated[QUEUES];
    int        optional_total[QUEUES];
    int        notified[QUEUES];
    int        delivered[QUEUES];
    int        buffered[QUEUES];
    credit_t   credits[$];

    // statistics
    int        lines;
    int        elements_delivered;
    int        optional_stored;
    int        optional_dropped;
    int        overflow_stored;
    int        overflow_dropped;
    int        max_latency;
    int        latency_samples;
    string     error;

    function new();
      reset();
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        base[p] = 8'h00;
        limit[p] = 8'hFF;
        drop_count[p] = 0;
        ovf_count[p] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_type[q] = 2'd0;
        stored[q].delete();
        unwritten[q].delete();
        allocated[q] = 0;
        optional_total[q] = 0;
        notified[q] = 0;
        delivered[q] = 0;
        buffered[q] = -1;
      end
      credits.delete();
      pending = 0;
    endfunction

    // registers
    function bit [31:0] read(bit [11:0] address);
      int index = int'(address[5:2]);
      case (address[9:8])
        2'd0: return {16'h0000, limit[index], base[index]};
        2'd1: begin
          bit [31:0] value;
          for (int i = 0; i < 16; i++)
            value[2*i +: 2] = queue_type[16*index + i];
          return value;
        end
        2'd2: return drop_count[index];
        default: return ovf_count[index];
      endcase
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      int index = int'(address[5:2]);
      case (address[9:8])
        2'd0: begin
          base[index] = data[7:0];
          limit[index] = data[15:8];
        end
        2'd1: begin
          for (int i = 0; i < 16; i++)
            queue_type[16*index + i] = data[2*i +: 2];
        end
        2'd2: drop_count[index] = data;
        default: ovf_count[index] = data;
      endcase
    endfunction

    function void begin_write(bit [11:0] address, bit [31:0] data);
      pending = 1;
      pending_address = address;
      pending_data = data;
    endfunction

    function void end_write(bit done);
      if (pending && done)
        write(pending_address, pending_data);
      pending = 0;
    endfunction

    // validation, against the written value or the one in progress
    function bit passes(int port, element_t element, bit use_pending);
      bit [7:0] port_base = base[port];
      bit [7:0] port_limit = limit[port];
      bit [1:0] kind = queue_type[element[7:0]];
      int index = int'(pending_address[5:2]);
      if (use_pending && pending_address[9:8] == 2'd0 && index == port) begin
        port_base = pending_data[7:0];
        port_limit = pending_data[15:8];
      end
      if (use_pending && pending_address[9:8] == 2'd1 && index == int'(element[7:4]))
        kind = pending_data[2*element[3:0] +: 2];
      return element[7:0] >= port_base && element[7:0] <= port_limit && element[9:8] == kind;
    endfunction

    function bit valid_now(int port, element_t element);
      return passes(port, element, 0) && (!pending || passes(port, element, 1));
    endfunction

    // a store is certain while fewer than 32 elements are undelivered
    function bit has_room(int qid, int extra);
      return stored[qid].size() + extra < QUEUE_SLOTS;
    endfunction

    function int slice_backlog(int slice);
      int total = 0;
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
        total += stored[q].size();
      return total;
    endfunction

    function void forget_buffer(int slice);
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
        buffered[q] = -1;
    endfunction

    // called with the drain port stalled and every element written, so that the
    // buffer holds the oldest elements and nothing more is read from the banks
    function void settle(int slice);
      int total = slice_backlog(slice);
      int busy = 0;
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
        if (stored[q].size() != 0)
          busy++;
      forget_buffer(slice);
      if (busy > 1 && total > DRAIN_BUFFER)
        return;
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++)
        buffered[q] = stored[q].size() < DRAIN_BUFFER ? stored[q].size() : DRAIN_BUFFER;
    endfunction

    function int buffer_known(int slice);
      int total = 0;
      for (int q = SLICE_QUEUES*slice; q < SLICE_QUEUES*(slice+1); q++) begin
        if (buffered[q] < 0)
          return -1;
        total += buffered[q];
      end
      return total;
    endfunction

    // write channel
    function void accept(int port, line_data_t data, longint cycle);
      lines++;
      credits.push_back('{port: port, accepted: cycle});
      for (int lane = 0; lane < LANES; lane++) begin
        element_t element = data[128*lane +: 128];
        int qid = int'(element[7:0]);
        int slice = qid / SLICE_QUEUES;
        bit old_pass = passes(port, element, 0);
        bit new_pass = pending ? passes(port, element, 1) : old_pass;
        bit optional = old_pass != new_pass;
        int size = stored[qid].size();
        int occupied;

        if (!old_pass && !new_pass) begin
          drop_count[port]++;
          continue;
        end

        if (size >= QUEUE_SLOTS) begin
          occupied = buffered[qid] >= 0 ? size - buffered[qid] : size - DRAIN_BUFFER;
          if (optional) begin
            fail($sformatf("test fault: optional element to queue %0d with %0d undelivered", qid, size));
            continue;
          end
          if (full_unknown) begin
            stored[qid].push_back('{data: element, port: port, accepted: cycle, optional: 1, overflow: 1});
            optional_total[qid]++;
            continue;
          end
          if (occupied >= QUEUE_SLOTS) begin
            ovf_count[port]++;
            continue;
          end
          if (buffered[qid] < 0) begin
            fail($sformatf("test fault: queue %0d may or may not be full (%0d undelivered)", qid, size));
            continue;
          end
        end

        // a stalled port with room in its buffer takes the new element too
        if (buffer_known(slice) >= 0 && buffer_known(slice) < DRAIN_BUFFER)
          forget_buffer(slice);

        stored[qid].push_back('{data: element, port: port, accepted: cycle, optional: optional, overflow: 0});
        if (optional)
          optional_total[qid]++;
        else begin
          allocated[qid]++;
          unwritten[qid].push_back('{data: element, port: port, accepted: cycle, optional: 0, overflow: 0});
        end
      end
    endfunction

    function string credit(int port, longint cycle);
      credit_t expected;
      if (credits.size() == 0)
        return $sformatf("credit for port %0d with no line outstanding", port);
      expected = credits.pop_front();
      if (expected.port != port)
        return $sformatf("credit for port %0d, expected port %0d (line accepted at cycle %0d)",
                         port, expected.port, expected.accepted);
      if (cycle < expected.accepted + CREDIT_EDGES)
        return $sformatf("credit at cycle %0d for a line accepted at cycle %0d", cycle, expected.accepted);
      return "";
    endfunction

    // drain ports
    function string deliver(int slice, bit [7:0] qid, element_t data);
      int q = int'(qid);
      if (data[7:0] != qid)
        return $sformatf("drain %0d: dr_qid %0d but element queue ID %0d", slice, qid, data[7:0]);
      if (q / SLICE_QUEUES != slice)
        return $sformatf("drain %0d delivered queue %0d of another slice", slice, q);
      forget_buffer(slice);
      while (stored[q].size() != 0) begin
        entry_t head = stored[q][0];
        if (head.data == data) begin
          void'(stored[q].pop_front());
          delivered[q]++;
          elements_delivered++;
          if (head.overflow)
            overflow_stored++;
          else if (head.optional)
            optional_stored++;
          return "";
        end
        if (!head.optional)
          return $sformatf("drain %0d queue %0d: got %h, expected %h (port %0d, accepted at cycle %0d)",
                           slice, q, data, head.data, head.port, head.accepted);
        void'(stored[q].pop_front());
        drop_optional(head);
      end
      return $sformatf("drain %0d queue %0d: element %h was not expected", slice, q, data);
    endfunction

    // notifications of one cycle for one queue, bank mask as seen on nt_valid
    function string notify(int qid, bit [3:0] banks, int count, longint cycle);
      bit [3:0] expected = 0;
      if (notified[qid] + count > allocated[qid] + optional_total[qid])
        return $sformatf("queue %0d notified %0d times for %0d stored elements",
                         qid, notified[qid] + count, allocated[qid] + optional_total[qid]);
      for (int i = 0; i < count; i++)
        expected[(notified[qid] + i) % BANKS] = 1'b1;
      if (expected != banks)
        return $sformatf("queue %0d: notifications on banks %b, slots %0d to %0d need banks %b",
                         qid, banks, notified[qid] % QUEUE_SLOTS, (notified[qid] + count - 1) % QUEUE_SLOTS, expected);
      notified[qid] += count;
      if (optional_total[qid] == 0) begin
        for (int i = 0; i < count; i++) begin
          entry_t head = unwritten[qid].pop_front();
          int latency = int'(cycle - head.accepted) - NOTIFY_OFFSET;
          latency_samples++;
          if (latency > max_latency)
            max_latency = latency;
        end
      end
      return "";
    endfunction

    // for the latency run: the latency of the element notified next on a queue
    function int next_latency(int qid, longint cycle);
      if (unwritten[qid].size() == 0)
        return -1;
      return int'(cycle - unwritten[qid][0].accepted) - NOTIFY_OFFSET;
    endfunction

    function int outstanding();
      int total = credits.size();
      for (int q = 0; q < QUEUES; q++) begin
        foreach (stored[q][i])
          if (!stored[q][i].optional)
            total++;
        if (optional_total[q] == 0)
          total += allocated[q] - notified[q];
      end
      return total;
    endfunction

    // an optional element passed over by the drain, or left over once it has emptied
    function void drop_optional(entry_t head);
      if (head.overflow) begin
        ovf_count[head.port]++;
        overflow_dropped++;
      end else begin
        drop_count[head.port]++;
        optional_dropped++;
      end
    endfunction

    // after the drains have emptied, optional elements still listed were dropped
    function string final_check();
      for (int q = 0; q < QUEUES; q++) begin
        while (stored[q].size() != 0) begin
          entry_t head = stored[q].pop_front();
          if (!head.optional)
            return $sformatf("queue %0d: element %h (port %0d, accepted at cycle %0d) never delivered",
                             q, head.data, head.port, head.accepted);
          drop_optional(head);
        end
        if (notified[q] != delivered[q])
          return $sformatf("queue %0d: %0d notifications for %0d delivered elements", q, notified[q], delivered[q]);
      end
      if (credits.size() != 0)
        return $sformatf("%0d credits missing, first for port %0d accepted at cycle %0d",
                         credits.size(), credits[0].port, credits[0].accepted);
      return "";
    endfunction

  endclass

endpackage
