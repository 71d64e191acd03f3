// Squared distance on differences saturated to 6 bits, first operand minus second
module pftau_dr2
  import pftau_pkg::*;
(
  input  logic [COORD_BITS-1:0] a_eta,
  input  logic [COORD_BITS-1:0] a_phi,
  input  logic [COORD_BITS-1:0] b_eta,
  input  logic [COORD_BITS-1:0] b_phi,
  output logic [DR2_BITS-1:0]   dr2
);

  logic signed [COORD_BITS:0] eta_diff;
  logic signed [COORD_BITS:0] phi_diff;
  logic signed [5:0]          eta_sat;
  logic signed [5:0]          phi_sat;
  logic [10:0]                eta_square;
  logic [10:0]                phi_square;

  // Differences
  assign eta_diff = $signed({a_eta[COORD_BITS-1], a_eta}) - $signed({b_eta[COORD_BITS-1], b_eta});
  assign phi_diff = $signed({a_phi[COORD_BITS-1], a_phi}) - $signed({b_phi[COORD_BITS-1], b_phi});

  // Saturate to -32..31
  assign eta_sat = (eta_diff > 11'sd31) ? 6'sd31 : (eta_diff < -11'sd32) ? -6'sd32 : eta_diff[5:0];
  assign phi_sat = (phi_diff > 11'sd31) ? 6'sd31 : (phi_diff < -11'sd32) ? -6'sd32 : phi_diff[5:0];

  // Squares and sum
  assign eta_square = 11'(eta_sat * eta_sat);
  assign phi_square = 11'(phi_sat * phi_sat);
  assign dr2 = {1'b0, eta_square} + {1'b0, phi_square};

endmodule
