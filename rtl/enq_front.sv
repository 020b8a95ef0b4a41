module enq_front
  import enq_pkg::*;
(
  input  logic                               clk_q,
  input  logic                               rst_n,
  input  logic                               slices_live,
  input  logic                               stall,
  input  logic                               scan_en,

  input  logic                               wr_valid,
  output logic                               wr_ready,
  input  logic [PORT_BITS-1:0]               wr_port,
  input  logic [LINE_BITS-1:0]               wr_data,
  output logic                               cr_valid,
  output logic [PORT_BITS-1:0]               cr_port,

  input  logic [PORTS-1:0][15:0]             port_range,
  input  logic [QUEUES-1:0][1:0]             queue_type,
  input  logic                               cfg_write,
  input  logic [5:0]                         cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  output logic [PORTS-1:0][31:0]             drop_count,
  output logic [PORTS-1:0]                   drop_pending,
  output logic [PORTS-1:0][31:0]             ovf_count,
  output logic [PORTS-1:0]                   ovf_pending,

  input  logic [SLICES-1:0][LANES-1:0]       ovf_valid,
  input  logic [SLICES-1:0][LANES-1:0][PORT_BITS-1:0] ovf_port,

  output logic [SLICES-1:0][LANES-1:0]       bus_valid,
  output logic [PORT_BITS-1:0]               bus_port,
  output logic [LINE_BITS-1:0]               bus_data
);

  localparam int WORD_BITS = PORT_BITS + LINE_BITS;

  // f0: two-entry skid written from the pins
  logic [1:0]           skid_full;
  logic [WORD_BITS-1:0] skid_head;
  logic [WORD_BITS-1:0] skid_next;
  logic                 accept;
  logic                 pop;
  logic                 launch;
  logic                 f1_valid;
  logic [1:0]           kept;

  assign accept = wr_valid & wr_ready;
  assign launch = f1_valid & ~stall;
  assign pop = skid_full[0] & (~f1_valid | ~stall);

  always_ff @(posedge clk_q) begin
    if (pop | ~skid_full[0]) begin
      skid_head <= skid_full[1] ? skid_next : {wr_port, wr_data};
    end
    if (~skid_full[1]) begin
      skid_next <= {wr_port, wr_data};
    end
  end

  // occupancy after this edge, counting a line that may still be accepted
  always_comb begin
    kept = {1'b0, skid_full[0]} + {1'b0, skid_full[1]} - {1'b0, pop};
  end

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      skid_full <= 2'b00;
      wr_ready <= 1'b0;
    end else begin
      skid_full[0] <= (kept != 2'd0) | accept;
      skid_full[1] <= (kept == 2'd2) | ((kept == 2'd1) & accept);
      wr_ready <= slices_live & ((kept == 2'd0) | ((kept == 2'd1) & ~wr_ready));
    end
  end

  // f1: lanes and configuration lookup
  logic                         f1_clk;
  logic [PORT_BITS-1:0]         f1_port;
  logic [LINE_BITS-1:0]         f1_data;
  logic [7:0]                   f1_base;
  logic [7:0]                   f1_limit;
  logic [LANES-1:0][1:0]        f1_type;
  logic [PORT_BITS-1:0]         head_port;
  logic [LANES-1:0][QID_BITS-1:0] head_qid;
  logic [15:0]                  head_range;

  assign head_port = skid_head[WORD_BITS-1 -: PORT_BITS];
  assign head_range = port_range[head_port];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_qid[lane] = skid_head[lane*ELEM_BITS +: QID_BITS];
    end
  end

  enq_icg u_f1_icg (
    .clk     (clk_q),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_port <= head_port;
    f1_data <= skid_head[LINE_BITS-1:0];
    f1_base <= head_range[7:0];
    f1_limit <= head_range[15:8];
    for (int lane = 0; lane < LANES; lane++) begin
      f1_type[lane] <= queue_type[head_qid[lane]];
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= pop | (f1_valid & stall);
    end
  end

  // f2: validation and slice decode
  logic [LANES-1:0]              pass;
  logic [SLICES*LANES-1:0]       lane_valid;
  logic [2:0]                    fail_count;
  logic [QID_BITS-1:0]           qid;

  always_comb begin
    fail_count = 3'd0;
    lane_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      qid = f1_data[lane*ELEM_BITS +: QID_BITS];
      pass[lane] = (qid >= f1_base) & (qid <= f1_limit) & (f1_data[lane*ELEM_BITS+TYPE_LSB +: 2] == f1_type[lane]);
      fail_count = fail_count + {2'b00, ~pass[lane]};
      for (int slice = 0; slice < SLICES; slice++) begin
        lane_valid[slice*LANES+lane] = launch & pass[lane] & (qid[7:5] == 3'(slice));
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= lane_valid;
    end
  end

  logic bus_clk;

  enq_icg u_bus_icg (
    .clk     (clk_q),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_port <= f1_port;
    bus_data <= f1_data;
  end

  // credit, one per launched line
  logic [2:0] drop_events;

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
      drop_events <= 3'd0;
    end else begin
      cr_valid <= launch;
      drop_events <= launch ? fail_count : 3'd0;
    end
  end

  always_ff @(posedge clk_q) begin
    cr_port <= f1_port;
  end

  // drop counters
  for (genvar port = 0; port < PORTS; port++) begin : g_drop
    enq_counter #(
      .ADD_BITS (3)
    ) u_count (
      .clk_q      (clk_q),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (cfg_write & (cfg_addr == {2'd2, 4'(port)})),
      .load_value (cfg_wdata),
      .add        ((cr_port == 4'(port)) ? drop_events : 3'd0),
      .value      (drop_count[port]),
      .pending    (drop_pending[port])
    );
  end

  // overflow counters
  enq_ovf_count u_ovf (
    .clk_q       (clk_q),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ovf_valid   (ovf_valid),
    .ovf_port    (ovf_port),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .ovf_count   (ovf_count),
    .ovf_pending (ovf_pending)
  );

endmodule
