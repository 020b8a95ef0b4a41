module enq_ovf_count
  import enq_pkg::*;
(
  input  logic                                  clk_q,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [SLICES-1:0][LANES-1:0]          ovf_valid,
  input  logic [SLICES-1:0][LANES-1:0][PORT_BITS-1:0] ovf_port,
  input  logic                                  cfg_write,
  input  logic [5:0]                            cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic [PORTS-1:0][31:0]                ovf_count,
  output logic [PORTS-1:0]                      ovf_pending
);

  localparam int EVENTS = SLICES * LANES;
  localparam int SUM_BITS = 6;
  localparam int GROUPS = 3;
  localparam int GROUP_BITS = 4;

  // slice outputs, registered on arrival
  logic [EVENTS-1:0]                event_valid;
  logic [EVENTS-1:0][PORT_BITS-1:0] event_port;

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= ovf_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    event_port <= ovf_port;
  end

  // A count over all 32 events does not fit one cycle, so events are first
  // counted per port within groups of neighbouring slices: slices 0 and 1,
  // 2 to 4, and 5 to 7.
  logic [GROUPS-1:0][PORTS-1:0][GROUP_BITS-1:0] part_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group == 0 ? 0 : (group == 1 ? 2 : 5);
    localparam int LAST = group == 0 ? 1 : (group == 1 ? 4 : 7);

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [GROUP_BITS-1:0] part;

      always_comb begin
        part = '0;
        for (int event_id = FIRST * LANES; event_id < (LAST + 1) * LANES; event_id++) begin
          part = part + GROUP_BITS'(event_valid[event_id] & (event_port[event_id] == 4'(port)));
        end
      end

      always_ff @(posedge clk_q) begin
        part_q[group][port] <= part;
      end
    end
  end

  // per-port total, registered before the counters
  logic [PORTS-1:0][SUM_BITS-1:0] sum;
  logic [PORTS-1:0][SUM_BITS-1:0] sum_q;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      sum[port] = SUM_BITS'(part_q[0][port]) + SUM_BITS'(part_q[1][port]) + SUM_BITS'(part_q[2][port]);
    end
  end

  always_ff @(posedge clk_q) begin
    sum_q <= sum;
  end

  // counters
  for (genvar port = 0; port < PORTS; port++) begin : g_count
    enq_counter #(
      .ADD_BITS (SUM_BITS)
    ) u_count (
      .clk_q      (clk_q),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (cfg_write & (cfg_addr == {2'd3, 4'(port)})),
      .load_value (cfg_wdata),
      .add        (sum_q[port]),
      .value      (ovf_count[port]),
      .pending    (ovf_pending[port])
    );
  end

endmodule
