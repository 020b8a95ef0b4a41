module enq_bus_stage
  import enq_pkg::*;
#(
  parameter int SLICE_COUNT = 1
) (
  input  logic                                clk_q,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SLICE_COUNT-1:0][LANES-1:0]   in_valid,
  input  logic [PORT_BITS-1:0]                in_port,
  input  logic [LINE_BITS-1:0]                in_data,
  output logic [SLICE_COUNT-1:0][LANES-1:0]   out_valid,
  output logic [PORT_BITS-1:0]                out_port,
  output logic [LINE_BITS-1:0]                out_data
);

  logic payload_clk;

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload moves only for a line with elements in this arm
  enq_icg u_icg (
    .clk     (clk_q),
    .en      (|in_valid),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_port <= in_port;
    out_data <= in_data;
  end

endmodule
