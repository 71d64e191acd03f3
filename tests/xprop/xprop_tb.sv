// Four-state run from an unknown start: after reset no control output may be unknown
`timescale 1ps/1ps

module xprop_tb;

  import pftau_pkg::*;

  localparam int RESET_CFG_CYCLES = 8;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int MAX_REPORTS = 10;
  localparam logic [15:0] TEST_SEED_PT_MIN = 16'h0155;

  // Core clock at 941 ps, register-port clock at 10 ns, out of phase
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #3000;
    forever #5000 cfg_clk = ~cfg_clk;
  end

  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        trk_ready;
  logic        clu_ready;
  logic        tau_valid;
  logic [63:0] tau_data;
  logic        tau_last;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic [15:0] scan_out;

  pftau dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .trk_valid (1'b0),
    .trk_ready (trk_ready),
    .trk_data  (64'd0),
    .trk_last  (1'b0),
    .clu_valid (1'b0),
    .clu_ready (clu_ready),
    .clu_data  (64'd0),
    .clu_last  (1'b0),
    .tau_valid (tau_valid),
    .tau_data  (tau_data),
    .tau_last  (tau_last),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // Failure reporting
  int failures = 0;
  int core_samples = 0;
  int port_samples = 0;
  bit checking = 1'b0;
  bit port_checking = 1'b0;
  bit request_open = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("xprop: FAIL: %s at %0t ps", message, $realtime);
    end
  endfunction

  // Outputs sampled in the middle of each cycle of their clock
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(trk_ready)) fail($sformatf("trk_ready is %b", trk_ready));
      if ($isunknown(clu_ready)) fail($sformatf("clu_ready is %b", clu_ready));
      if ($isunknown(tau_valid)) fail($sformatf("tau_valid is %b", tau_valid));
      if ($isunknown(tau_last)) fail($sformatf("tau_last is %b", tau_last));
      if (tau_valid === 1'b1 && $isunknown(tau_data)) fail($sformatf("tau_data is %h while valid", tau_data));
    end
  end

  always @(negedge cfg_clk) begin
    if (port_checking) begin
      port_samples++;
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h while acknowledged", cfg_rdata));
      if (!request_open && cfg_ack === 1'b1) fail("cfg_ack is high with no request");
    end
  end

  // One access on the register port
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_data);
    int waited;
    @(negedge cfg_clk);
    request_open = 1'b1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h within %0d cycles", address, ACCESS_TIMEOUT));
    end
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address %h does not fall within %0d cycles", address, ACCESS_TIMEOUT));
    end
    request_open = 1'b0;
  endtask

  // Every register must read its reset value
  task automatic check_defaults();
    logic [15:0] read_data;
    logic [15:0] expected;
    access(1'b0, ADDR_STATUS, '0, read_data);
    if (read_data !== 16'd0) fail($sformatf("STATUS reads %h after reset, not 0", read_data));
    access(1'b0, ADDR_SEED_PT_MIN, '0, read_data);
    expected = 16'(SEED_PT_MIN_RESET);
    if (read_data !== expected) fail($sformatf("SEED_PT_MIN reads %h after reset, not %h", read_data, expected));
    access(1'b0, ADDR_LINK_DR2_MAX, '0, read_data);
    expected = 16'(LINK_DR2_MAX_RESET);
    if (read_data !== expected) fail($sformatf("LINK_DR2_MAX reads %h after reset, not %h", read_data, expected));
    access(1'b0, ADDR_LINK_WIN_LO, '0, read_data);
    expected = 16'(LINK_WIN_LO_RESET);
    if (read_data !== expected) fail($sformatf("LINK_WIN_LO reads %h after reset, not %h", read_data, expected));
    access(1'b0, ADDR_LINK_WIN_HI, '0, read_data);
    expected = 16'(LINK_WIN_HI_RESET);
    if (read_data !== expected) fail($sformatf("LINK_WIN_HI reads %h after reset, not %h", read_data, expected));
    access(1'b0, ADDR_ISO_DR2, '0, read_data);
    expected = 16'(ISO_DR2_RESET);
    if (read_data !== expected) fail($sformatf("ISO_DR2 reads %h after reset, not %h", read_data, expected));
    for (int bin = 0; bin < 16; bin++) begin
      access(1'b0, ADDR_CONE_DR2 + 8'(bin), '0, read_data);
      expected = 16'(CONE_DR2_RESET[bin]);
      if (read_data !== expected) fail($sformatf("CONE_DR2[%0d] reads %h after reset, not %h", bin, read_data, expected));
    end
  endtask

  initial begin
    logic [15:0] read_data;

    if ($test$plusargs("core_first")) begin
      // Both resets for their minimum from power-up, the core released first, so the core
      // runs while the register port still holds its unknown start state
      repeat (MIN_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
      repeat (MIN_RESET_CYCLES) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      port_checking = 1'b1;
    end else begin
      // Both resets for eight register-port cycles, about 85 core cycles
      repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      port_checking = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
    end

    repeat (IDLE_CYCLES) @(negedge clk);
    check_defaults();

    access(1'b0, ADDR_ID, '0, read_data);
    if (read_data !== ID_VALUE) fail($sformatf("ID reads %h, not %h", read_data, ID_VALUE));
    access(1'b1, ADDR_SEED_PT_MIN, TEST_SEED_PT_MIN, read_data);
    access(1'b0, ADDR_SEED_PT_MIN, '0, read_data);
    if (read_data !== TEST_SEED_PT_MIN) begin
      fail($sformatf("SEED_PT_MIN reads %h after writing %h", read_data, TEST_SEED_PT_MIN));
    end

    repeat (20) @(negedge cfg_clk);

    if (failures == 0) begin
      $display("xprop: PASS: %0d core and %0d register-port samples known after reset", core_samples,
               port_samples);
    end else begin
      $display("xprop: FAIL: %0d unknown or wrong samples", failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
