// Integrated clock gate, held open while its domain is in reset
module pftau_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Registers behind the gate reset through their D inputs, so they need edges during reset
  logic open_enable;

  assign open_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
