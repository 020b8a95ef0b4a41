module enq_rst_sync #(
  parameter int TIMED_STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic [1:0] async_stage;
  logic [TIMED_STAGES-1:0] timed_stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // plain stages, so that both reset edges reach the logic on a clock edge
  always_ff @(posedge clk) begin
    timed_stage[0] <= async_stage[1];
    for (int stage = 1; stage < TIMED_STAGES; stage++) begin
      timed_stage[stage] <= timed_stage[stage-1];
    end
  end

  // the last asynchronous stage, which asserts with the pin and releases ahead of the plain stages
  assign rst_early_n = test_mode ? rst_in_n : async_stage[1];
  assign rst_out_n = test_mode ? rst_in_n : timed_stage[TIMED_STAGES-1];

endmodule
