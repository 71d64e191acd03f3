// Behavioural model of the 64x64 register file macro, with its real pins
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

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

`ifdef PFTAU_MACRO_RESET_CHECK
  // Only the top-level testbench defines this, since it names the bench's own flag of the clk
  // edges at which the core is in reset (E4 to R3). The macro must see no enable at those edges.
  always @(posedge rclk) begin
    if (pftau_tb.core_in_reset && ren_in !== 1'b0) $error("%m: read enable while the core is in reset");
  end

  always @(posedge wclk) begin
    if (pftau_tb.core_in_reset && wen_in !== 1'b0) $error("%m: write enable while the core is in reset");
  end
`endif

endmodule
