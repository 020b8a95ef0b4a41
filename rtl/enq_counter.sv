module enq_counter #(
  parameter int ADD_BITS = 3
) (
  input  logic                clk_q,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                load,
  input  logic [31:0]         load_value,
  input  logic [ADD_BITS-1:0] add,
  output logic [31:0]         value,
  output logic                pending
);

  // The carry out of the low half reaches the high half one cycle later, to
  // keep the add short. A low half that has just wrapped is far from wrapping
  // again, so a carry never waits behind another, and value is exact whenever
  // pending is low.
  logic        counter_clk;
  logic [15:0] low;
  logic [15:0] high;

  enq_icg u_icg (
    .clk     (clk_q),
    .en      (load | (add != '0) | pending | ~rst_n),
    .test_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      pending <= 1'b0;
    end else if (load) begin
      low <= load_value[15:0];
      high <= load_value[31:16];
      pending <= 1'b0;
    end else begin
      {pending, low} <= {1'b0, low} + {{(17-ADD_BITS){1'b0}}, add};
      high <= high + {15'd0, pending};
    end
  end

  assign value = {high, low};

endmodule
