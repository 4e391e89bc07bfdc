module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // a read and a write of one address at one edge return X, and the
  // schedule must never make one
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // the check is armed once both ports have idled for 16 edges, which the
  // core reset gives, so random power-up state before it is not counted
  logic [4:0] idle_edges = 5'd0;
  logic       armed;

  assign armed = idle_edges[4];

  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0 || wen_in !== 1'b0) begin
      idle_edges <= armed ? idle_edges : 5'd0;
    end else if (!armed) begin
      idle_edges <= idle_edges + 5'd1;
    end
  end

  always_ff @(posedge rclk) begin
    assert (!(armed === 1'b1 && ren_in === 1'b1 && wen_in === 1'b1 && waddr_in == raddr_in))
      else $error("bank read and write of address %0d at one edge", raddr_in);
  end

endmodule
