// Behavioural model of the 64x64 register file macro, with its real pins

// The top-level testbench raises this flag at the clk edges from E4 to R3. It stays low in
// every other testbench, so their models check nothing.
package pftau_macro_watch;
  bit core_in_reset = 1'b0;
endpackage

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

  // No enable may reach the macro while the core is in reset
  always @(posedge rclk) begin
    if (pftau_macro_watch::core_in_reset && ren_in !== 1'b0) $error("%m: read enable while the core is in reset");
  end

  always @(posedge wclk) begin
    if (pftau_macro_watch::core_in_reset && wen_in !== 1'b0) $error("%m: write enable while the core is in reset");
  end

endmodule
