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
  logic rst_f_early_n;
  logic slice_rst_n;

  // the queue reset's second plain stage is the per-unit stage below
  enq_rst_sync #(
    .TIMED_STAGES (1)
  ) u_rst_sync_q (
    .clk         (clk_q),
    .rst_in_n    (rst_q_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (rst_q_sync_n)
  );

  enq_rst_sync u_rst_sync_f (
    .clk         (clk_f),
    .rst_in_n    (rst_f_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_f_early_n),
    .rst_out_n   (rst_f_sync_n)
  );

  // The second plain stage of the queue reset is one shared register for the slices, so that
  // every slice leaves reset in the same cycle, and one for each unit of the top, so that no
  // register drives every reset. The keep stops synthesis from merging the equal stages.
  logic front_rst_n;
  logic cfg_rst_n;
  logic south_rst_n;
  logic north_rst_n;

  (* keep *)
  always_ff @(posedge clk_q) begin
    slice_rst_n <= rst_q_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_q) begin
    front_rst_n <= rst_q_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_q) begin
    cfg_rst_n <= rst_q_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_q) begin
    south_rst_n <= rst_q_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_q) begin
    north_rst_n <= rst_q_sync_n;
  end

  // configuration
  logic [PORTS-1:0][15:0] port_range;
  logic [QUEUES-1:0][1:0] queue_type;
  logic                   cfg_write;
  logic [5:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [PORTS-1:0][31:0] drop_count;
  logic [PORTS-1:0]       drop_pending;
  logic [PORTS-1:0][31:0] ovf_count;
  logic [PORTS-1:0]       ovf_pending;

  enq_cfg u_cfg (
    .clk_q         (clk_q),
    .rst_q_n       (cfg_rst_n),
    .clk_f         (clk_f),
    .rst_f_n       (rst_f_sync_n),
    .rst_f_early_n (rst_f_early_n),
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
    .drop_pending  (drop_pending),
    .ovf_count     (ovf_count),
    .ovf_pending   (ovf_pending)
  );

  // hold junction
  logic [SLICES-1:0] hold;
  logic              stall;

  always_ff @(posedge clk_q) begin
    if (!front_rst_n) begin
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
    .clk_q        (clk_q),
    .rst_n        (front_rst_n),
    .slices_live  (slice_rst_n),
    .stall        (stall),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_port      (wr_port),
    .wr_data      (wr_data),
    .cr_valid     (cr_valid),
    .cr_port      (cr_port),
    .port_range   (port_range),
    .queue_type   (queue_type),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .drop_count   (drop_count),
    .drop_pending (drop_pending),
    .ovf_count    (ovf_count),
    .ovf_pending  (ovf_pending),
    .ovf_valid    (ovf_valid),
    .ovf_port     (ovf_port),
    .bus_valid    (bus_valid),
    .bus_port     (bus_port),
    .bus_data     (bus_data)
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
    .rst_n     (south_rst_n),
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
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid[SLICES-1:SOUTH_SLICES]),
    .in_port   (bus_port),
    .in_data   (bus_data),
    .out_valid (slice_valid[SLICES-1:SOUTH_SLICES]),
    .out_port  (north_port),
    .out_data  (north_data)
  );

  // slices
  logic [SLICES-1:0]                          slice_dr_valid;
  logic [SLICES-1:0][ELEM_BITS-1:0]           slice_dr_data;
  logic [SLICES-1:0][QID_BITS-1:0]            slice_dr_qid;
  logic [SLICES-1:0]                          dr_credit;
  logic [SLICES-1:0][BANKS-1:0]               slice_nt_valid;
  logic [SLICES-1:0][BANKS*QID_BITS-1:0]      slice_nt_qid;

  enq_slice u_slice0 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[0]),
    .in_port   ({LANES{south_port}}),
    .in_data   (south_data),
    .hold      (hold[0]),
    .ovf_valid (ovf_valid[0]),
    .ovf_port  (ovf_port[0]),
    .dr_valid  (slice_dr_valid[0]),
    .dr_credit (dr_credit[0]),
    .dr_data   (slice_dr_data[0]),
    .dr_qid    (slice_dr_qid[0]),
    .nt_valid  (slice_nt_valid[0]),
    .nt_qid    (slice_nt_qid[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );

  enq_slice u_slice1 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[1]),
    .in_port   ({LANES{south_port}}),
    .in_data   (south_data),
    .hold      (hold[1]),
    .ovf_valid (ovf_valid[1]),
    .ovf_port  (ovf_port[1]),
    .dr_valid  (slice_dr_valid[1]),
    .dr_credit (dr_credit[1]),
    .dr_data   (slice_dr_data[1]),
    .dr_qid    (slice_dr_qid[1]),
    .nt_valid  (slice_nt_valid[1]),
    .nt_qid    (slice_nt_qid[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (scan_out[1])
  );

  enq_slice u_slice2 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[2]),
    .in_port   ({LANES{south_port}}),
    .in_data   (south_data),
    .hold      (hold[2]),
    .ovf_valid (ovf_valid[2]),
    .ovf_port  (ovf_port[2]),
    .dr_valid  (slice_dr_valid[2]),
    .dr_credit (dr_credit[2]),
    .dr_data   (slice_dr_data[2]),
    .dr_qid    (slice_dr_qid[2]),
    .nt_valid  (slice_nt_valid[2]),
    .nt_qid    (slice_nt_qid[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (scan_out[2])
  );

  enq_slice u_slice3 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[3]),
    .in_port   ({LANES{south_port}}),
    .in_data   (south_data),
    .hold      (hold[3]),
    .ovf_valid (ovf_valid[3]),
    .ovf_port  (ovf_port[3]),
    .dr_valid  (slice_dr_valid[3]),
    .dr_credit (dr_credit[3]),
    .dr_data   (slice_dr_data[3]),
    .dr_qid    (slice_dr_qid[3]),
    .nt_valid  (slice_nt_valid[3]),
    .nt_qid    (slice_nt_qid[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (scan_out[3])
  );

  enq_slice u_slice4 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[4]),
    .in_port   ({LANES{south_port}}),
    .in_data   (south_data),
    .hold      (hold[4]),
    .ovf_valid (ovf_valid[4]),
    .ovf_port  (ovf_port[4]),
    .dr_valid  (slice_dr_valid[4]),
    .dr_credit (dr_credit[4]),
    .dr_data   (slice_dr_data[4]),
    .dr_qid    (slice_dr_qid[4]),
    .nt_valid  (slice_nt_valid[4]),
    .nt_qid    (slice_nt_qid[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4]),
    .scan_out  (scan_out[4])
  );

  enq_slice u_slice5 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[5]),
    .in_port   ({LANES{north_port}}),
    .in_data   (north_data),
    .hold      (hold[5]),
    .ovf_valid (ovf_valid[5]),
    .ovf_port  (ovf_port[5]),
    .dr_valid  (slice_dr_valid[5]),
    .dr_credit (dr_credit[5]),
    .dr_data   (slice_dr_data[5]),
    .dr_qid    (slice_dr_qid[5]),
    .nt_valid  (slice_nt_valid[5]),
    .nt_qid    (slice_nt_qid[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5]),
    .scan_out  (scan_out[5])
  );

  enq_slice u_slice6 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[6]),
    .in_port   ({LANES{north_port}}),
    .in_data   (north_data),
    .hold      (hold[6]),
    .ovf_valid (ovf_valid[6]),
    .ovf_port  (ovf_port[6]),
    .dr_valid  (slice_dr_valid[6]),
    .dr_credit (dr_credit[6]),
    .dr_data   (slice_dr_data[6]),
    .dr_qid    (slice_dr_qid[6]),
    .nt_valid  (slice_nt_valid[6]),
    .nt_qid    (slice_nt_qid[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6]),
    .scan_out  (scan_out[6])
  );

  enq_slice u_slice7 (
    .clk_q     (clk_q),
    .rst_q_n   (slice_rst_n),
    .in_valid  (slice_valid[7]),
    .in_port   ({LANES{north_port}}),
    .in_data   (north_data),
    .hold      (hold[7]),
    .ovf_valid (ovf_valid[7]),
    .ovf_port  (ovf_port[7]),
    .dr_valid  (slice_dr_valid[7]),
    .dr_credit (dr_credit[7]),
    .dr_data   (slice_dr_data[7]),
    .dr_qid    (slice_dr_qid[7]),
    .nt_valid  (slice_nt_valid[7]),
    .nt_qid    (slice_nt_qid[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7]),
    .scan_out  (scan_out[7])
  );

  // drain buffers and notification registers beside the notch
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_port
    logic port_rst_n;

    (* keep *)
    always_ff @(posedge clk_q) begin
      port_rst_n <= rst_q_sync_n;
    end

    enq_drain_buf u_drain (
      .clk_q     (clk_q),
      .rst_n     (port_rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_dr_valid[slice]),
      .in_data   (slice_dr_data[slice]),
      .in_qid    (slice_dr_qid[slice]),
      .credit    (dr_credit[slice]),
      .out_valid (dr_valid[slice]),
      .out_ready (dr_ready[slice]),
      .out_data  (dr_data[slice*ELEM_BITS +: ELEM_BITS]),
      .out_qid   (dr_qid[slice*QID_BITS +: QID_BITS])
    );

    always_ff @(posedge clk_q) begin
      if (!port_rst_n) begin
        nt_valid[slice*BANKS +: BANKS] <= '0;
      end else begin
        nt_valid[slice*BANKS +: BANKS] <= slice_nt_valid[slice];
      end
    end

    always_ff @(posedge clk_q) begin
      nt_qid[slice*BANKS*QID_BITS +: BANKS*QID_BITS] <= slice_nt_qid[slice];
    end
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES] = '0;

endmodule
