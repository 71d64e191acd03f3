// 64x64 1R1W register file macro with gated read and write clocks
module pftau_sram_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  pftau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  pftau_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Enables stay low in reset, so the open gates cause no access
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren & ~rst),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen & ~rst),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Assertions judge only once a reset has acted, since registers start random
  localparam logic [7:0] ARMED = 8'hA5;
  logic [7:0] armed_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_code <= ARMED;
    end
  end

  // One address is never read and written in the same cycle
  always_ff @(posedge clk) begin
    if (!rst && armed_code == ARMED && ren && wen) begin
      assert (raddr != waddr) else $error("read and write of address %0d in one cycle", raddr);
    end
  end

endmodule
