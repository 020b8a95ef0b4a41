module enq_top
  import enq_pkg::*;
(
  input  logic                            clk_q,
  input  logic                            clk_f,
  input  logic                            rst_q_n,
  input  logic                            rst_f_n,

  input  logic                            wr_valid,
  output logic                            wr_ready,
  input  logic [PORT_BITS-1:0]            wr_port,
  input  logic [LINE_BITS-1:0]            wr_data,
  output logic                            cr_valid,
  output logic [PORT_BITS-1:0]            cr_port,

  output logic [SLICES-1:0]               dr_valid,
  input  logic [SLICES-1:0]               dr_ready,
  output logic [SLICES*ELEM_BITS-1:0]     dr_data,
  output logic [SLICES*QID_BITS-1:0]      dr_qid,

  output logic [SLICES*BANKS-1:0]         nt_valid,
  output logic [SLICES*BANKS*QID_BITS-1:0] nt_qid,

  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,

  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int SOUTH_SLICES = 5;
  localparam int NORTH_SLICES = SLICES - SOUTH_SLICES;

  // resets
  logic rst_q_sync_n;
  logic rst_f_sync_n;
  logic slice_rst_n;

  enq_rst_sync u_rst_sync_q (
    .clk       (clk_q),
    .rst_in_n  (rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (rst_q_sync_n)
  );

  enq_rst_sync u_rst_sync_f (
    .clk       (clk_f),
    .rst_in_n  (rst_f_n),
    .test_mode (test_mode),
    .rst_out_n (rst_f_sync_n)
  );

  // one shared stage, so that every slice leaves reset in the same cycle
  always_ff @(posedge clk_q) begin
    slice_rst_n <= rst_q_sync_n;
  end

  // configuration
  logic [PORTS-1:0][15:0] port_range;
  logic [QUEUES-1:0][1:0] queue_type;
  logic                   cfg_write;
  logic [5:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [PORTS-1:0][31:0] drop_count;
  logic [PORTS-1:0][31:0] ovf_count;

  enq_cfg u_cfg (
    .clk_q         (clk_q),
    .rst_q_n       (rst_q_sync_n),
    .clk_f         (clk_f),
    .rst_f_n       (rst_f_sync_n),
    .scan_en       (scan_en),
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
    .port_range    (port_range),
    .queue_type    (queue_type),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .drop_count    (drop_count),
    .ovf_count     (ovf_count)
  );

  // hold junction
  logic [SLICES-1:0] hold;
  logic              stall;

  always_ff @(posedge clk_q) begin
    if (!rst_q_sync_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |hold;
    end
  end

  // front end and bus register
  logic [SLICES-1:0][LANES-1:0]            bus_valid;
  logic [PORT_BITS-1:0]                    bus_port;
  logic [LINE_BITS-1:0]                    bus_data;
  logic [SLICES-1:0][LANES-1:0]            ovf_valid;
  logic [SLICES-1:0][LANES-1:0][PORT_BITS-1:0] ovf_port;

  enq_front u_front (
    .clk_q       (clk_q),
    .rst_n       (rst_q_sync_n),
    .slices_live (slice_rst_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_port     (wr_port),
    .wr_data     (wr_data),
    .cr_valid    (cr_valid),
    .cr_port     (cr_port),
    .port_range  (port_range),
    .queue_type  (queue_type),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .drop_count  (drop_count),
    .ovf_count   (ovf_count),
    .ovf_valid   (ovf_valid),
    .ovf_port    (ovf_port),
    .bus_valid   (bus_valid),
    .bus_port    (bus_port),
    .bus_data    (bus_data)
  );

  // bus repeaters, one for each arm
  logic [SLICES-1:0][LANES-1:0] slice_valid;
  logic [PORT_BITS-1:0]         south_port;
  logic [LINE_BITS-1:0]         south_data;
  logic [PORT_BITS-1:0]         north_port;
  logic [LINE_BITS-1:0]         north_data;

  enq_bus_stage #(
    .SLICE_COUNT (SOUTH_SLICES)
  ) u_rep_south (
    .clk_q     (clk_q),
    .rst_n     (rst_q_sync_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid[SOUTH_SLICES-1:0]),
    .in_port   (bus_port),
    .in_data   (bus_data),
    .out_valid (slice_valid[SOUTH_SLICES-1:0]),
    .out_port  (south_port),
    .out_data  (south_data)
  );

  enq_bus_stage #(
    .SLICE_COUNT (NORTH_SLICES)
  ) u_rep_north (
    .clk_q     (clk_q),
    .rst_n     (rst_q_sync_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid[SLICES-1:SOUTH_SLICES]),
    .in_port   (bus_port),
    .in_data   (bus_data),
    .out_valid (slice_valid[SLICES-1:SOUTH_SLICES]),
    .out_port  (north_port),
    .out_data  (north_data)
  );

  // slices with their drain buffers and notification registers
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [PORT_BITS-1:0]          in_port;
    logic [LINE_BITS-1:0]          in_data;
    logic                          slice_dr_valid;
    logic [ELEM_BITS-1:0]          slice_dr_data;
    logic [QID_BITS-1:0]           slice_dr_qid;
    logic                          dr_credit;
    logic [BANKS-1:0]              slice_nt_valid;
    logic [BANKS*QID_BITS-1:0]     slice_nt_qid;

    if (slice < SOUTH_SLICES) begin : g_south
      assign in_port = south_port;
      assign in_data = south_data;
    end else begin : g_north
      assign in_port = north_port;
      assign in_data = north_data;
    end

    enq_slice u_slice (
      .clk_q     (clk_q),
      .rst_q_n   (slice_rst_n),
      .in_valid  (slice_valid[slice]),
      .in_port   ({LANES{in_port}}),
      .in_data   (in_data),
      .hold      (hold[slice]),
      .ovf_valid (ovf_valid[slice]),
      .ovf_port  (ovf_port[slice]),
      .dr_valid  (slice_dr_valid),
      .dr_credit (dr_credit),
      .dr_data   (slice_dr_data),
      .dr_qid    (slice_dr_qid),
      .nt_valid  (slice_nt_valid),
      .nt_qid    (slice_nt_qid),
      .scan_en   (scan_en),
      .scan_in   (scan_in[slice]),
      .scan_out  (scan_out[slice])
    );

    enq_drain_buf u_drain (
      .clk_q     (clk_q),
      .rst_n     (rst_q_sync_n),
      .scan_en   (scan_en),
      .in_valid  (slice_dr_valid),
      .in_data   (slice_dr_data),
      .in_qid    (slice_dr_qid),
      .credit    (dr_credit),
      .out_valid (dr_valid[slice]),
      .out_ready (dr_ready[slice]),
      .out_data  (dr_data[slice*ELEM_BITS +: ELEM_BITS]),
      .out_qid   (dr_qid[slice*QID_BITS +: QID_BITS])
    );

    always_ff @(posedge clk_q) begin
      if (!rst_q_sync_n) begin
        nt_valid[slice*BANKS +: BANKS] <= '0;
      end else begin
        nt_valid[slice*BANKS +: BANKS] <= slice_nt_valid;
      end
    end

    always_ff @(posedge clk_q) begin
      nt_qid[slice*BANKS*QID_BITS +: BANKS*QID_BITS] <= slice_nt_qid;
    end
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES] = '0;

endmodule
