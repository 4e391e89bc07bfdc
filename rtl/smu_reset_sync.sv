module smu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // asserted and released at clock edges
  // Both flops sample the pin without an asynchronous clear, so that the
  // reset reaches every synchronously reset flop of the domain from the
  // second one at one timed edge. They stay out of the scan chains.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
