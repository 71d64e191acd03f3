// Activity dump around the top-level testbench for the power runs
`timescale 1ns/1ps

module pftau_power_tb;

  import pftau_pkg::*;

  pftau_tb bench ();

  string activity_file = "activity.vcd";
  int from_cycle = 240;
  int window_cycles = 10 * PERIOD;
  bit window_done = 1'b0;

  // Window of whole region periods, after the pipeline has filled
  initial begin
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("activity_from=%d", from_cycle));
    void'($value$plusargs("activity_cycles=%d", window_cycles));

    wait (bench.cycle == from_cycle);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY from cycle %0d at %0t", from_cycle, $time);

    wait (bench.cycle == from_cycle + window_cycles);
    $dumpflush;
    window_done = 1'b1;
    $display("ACTIVITY to cycle %0d at %0t, %0d regions checked, %0d errors",
             from_cycle + window_cycles, $time, bench.regions_checked, bench.errors);
    if (bench.errors == 0) begin
      $display("ACTIVITY PASS");
    end else begin
      $display("ACTIVITY FAIL");
    end
    $finish;
  end

  // The bench may end before the window does, for example in a short idle run
  final begin
    if (!window_done) $display("ACTIVITY FAIL (run ended at cycle %0d, inside the window)", bench.cycle);
  end

endmodule
