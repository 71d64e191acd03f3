// Seed selection for one region. Tracks enter a 24-entry list as they are played
// out, each with its pT order against the earlier entries, and count as seed
// candidates when their pT reaches SEED_PT_MIN. Six rounds of two cycles follow: the
// first picks the remaining entry that no other remaining entry beats and takes every
// entry's saturated offset to it, the second removes every entry inside its cone.
module pftau_seed
  import pftau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [PT_BITS-1:0]    seed_pt_min,
  input  logic [DR2_BITS-1:0]   iso_dr2,
  input  logic [DR2_BITS-1:0]   cone_dr2 [16],
  input  logic                  trk_valid,
  input  logic [INDEX_BITS-1:0] trk_index,
  input  logic [PT_BITS-1:0]    trk_pt,
  input  logic [COORD_BITS-1:0] trk_eta,
  input  logic [COORD_BITS-1:0] trk_phi,
  output logic                  seed_valid  [SEEDS],
  output logic [COORD_BITS-1:0] seed_eta    [SEEDS],
  output logic [COORD_BITS-1:0] seed_phi    [SEEDS],
  output logic [DR2_BITS-1:0]   seed_radius [SEEDS],
  output logic [DR2_BITS-1:0]   seed_iso_dr2
);

  localparam int LAST_LEAD_CYCLE = SEED_FIRST_ROUND - 1;

  // Region clock
  // The unit's gate opens with the start pulse and holds for a fixed count that ends after
  // the last exclusion round. A later start reloads the count, which keeps
  // the gate open while regions overlap.
  localparam int AWAKE_CYCLES = SEED_FIRST_ROUND + 2 * SEEDS + 3;
  localparam int AWAKE_BITS = $clog2(AWAKE_CYCLES + 1);

  logic                  region_clk;
  logic [AWAKE_BITS-1:0] awake_count;
  logic                  awake;

  pftau_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (start | awake),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (rst) begin
      awake_count <= '0;
      awake <= 1'b0;
    end else begin
      if (start) begin
        awake_count <= AWAKE_BITS'(AWAKE_CYCLES);
      end else if (awake_count != '0) begin
        awake_count <= awake_count - 1'b1;
      end
      awake <= start | (awake_count > AWAKE_BITS'(1));
    end
  end

  // Round control
  logic [4:0]       lead_count;
  logic [SEEDS-1:0] max_round;
  logic [SEEDS-2:0] exclude_round;
  logic             round_max;
  logic             round_exclude;

  // The round registers move only from the start pulse to the last exclusion,
  // because an empty max and exclusion round leaves both shift registers at zero
  logic round_clk;

  pftau_clock_gate u_round_gate (
    .clk         (region_clk),
    .enable      (start | (lead_count != '0) | round_max | round_exclude),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge region_clk) begin
    if (rst) begin
      round_max <= 1'b0;
      round_exclude <= 1'b0;
    end else begin
      if (lead_count == 5'(LAST_LEAD_CYCLE)) begin
        round_max <= 1'b1;
      end else begin
        round_max <= |exclude_round;
      end
      round_exclude <= round_max;
    end
  end

  always_ff @(posedge round_clk) begin
    if (rst) begin
      lead_count <= '0;
      max_round <= '0;
      exclude_round <= '0;
    end else begin
      if (start) begin
        lead_count <= 5'd1;
      end else if (lead_count == 5'(LAST_LEAD_CYCLE)) begin
        lead_count <= '0;
      end else if (lead_count != '0) begin
        lead_count <= lead_count + 5'd1;
      end

      if (lead_count == 5'(LAST_LEAD_CYCLE)) begin
        max_round <= SEEDS'(1);
      end else begin
        max_round <= {exclude_round, 1'b0};
      end

      exclude_round <= max_round[SEEDS-2:0];
    end
  end

  // Configuration copy
  logic                config_clk;
  logic [PT_BITS-1:0]  pt_min_copy;
  logic [DR2_BITS-1:0] iso_copy;
  logic [DR2_BITS-1:0] cone_copy [16];

  pftau_clock_gate u_config_gate (
    .clk         (region_clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pt_min_copy <= seed_pt_min;
    iso_copy <= iso_dr2;
    cone_copy <= cone_dr2;
  end

  // List entries and their pT order
  // The order is kept as a matrix filled at insertion, because a 24-entry max tree
  // followed by 24 distance units does not fit a two-cycle round at the slow corner.
  logic [PT_BITS-1:0]    entry_pt  [TRACKS];
  logic [COORD_BITS-1:0] entry_eta [TRACKS];
  logic [COORD_BITS-1:0] entry_phi [TRACKS];
  logic [TRACKS-1:0]     beaten_by [TRACKS];

  for (genvar i = 0; i < TRACKS; i++) begin : g_entry
    logic                  entry_clk;
    logic                  entry_write;
    logic [PT_BITS-1:0]    pt;
    logic [COORD_BITS-1:0] eta;
    logic [COORD_BITS-1:0] phi;
    logic [TRACKS-1:0]     order;
    logic [TRACKS-1:0]     incoming_order;

    assign entry_write = trk_valid & (trk_index == INDEX_BITS'(i));

    pftau_clock_gate u_entry_gate (
      .clk         (region_clk),
      .enable      (entry_write),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An earlier entry with an equal pT stays ahead
    always_comb begin
      incoming_order = '0;
      for (int j = 0; j < i; j++) begin
        incoming_order[j] = (entry_pt[j] >= trk_pt);
      end
    end

    always_ff @(posedge entry_clk) begin
      pt <= trk_pt;
      eta <= trk_eta;
      phi <= trk_phi;
      order <= incoming_order;
    end

    assign entry_pt[i] = pt;
    assign entry_eta[i] = eta;
    assign entry_phi[i] = phi;
    assign beaten_by[i] = order;
  end

  // Round leader, the remaining entry that no other remaining entry beats
  logic [TRACKS-1:0]     remaining;
  logic [TRACKS-1:0]     leader_pick;
  logic                  leader_found;
  logic [PT_BITS-1:0]    leader_pt;
  logic [COORD_BITS-1:0] leader_eta;
  logic [COORD_BITS-1:0] leader_phi;

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      leader_pick[i] = remaining[i];
      for (int j = 0; j < TRACKS; j++) begin
        if (j < i) begin
          leader_pick[i] = leader_pick[i] & ~(remaining[j] & beaten_by[i][j]);
        end else if (j > i) begin
          leader_pick[i] = leader_pick[i] & ~(remaining[j] & ~beaten_by[j][i]);
        end
      end
    end
  end

  always_comb begin
    leader_pt = '0;
    leader_eta = '0;
    leader_phi = '0;
    for (int i = 0; i < TRACKS; i++) begin
      leader_pt = leader_pt | (leader_pick[i] ? entry_pt[i] : '0);
      leader_eta = leader_eta | (leader_pick[i] ? entry_eta[i] : '0);
      leader_phi = leader_phi | (leader_pick[i] ? entry_phi[i] : '0);
    end
  end

  assign leader_found = |remaining;

  // Signal radius of the leader
  logic [3:0]          leader_bin;
  logic [DR2_BITS-1:0] leader_radius;

  assign leader_bin = (leader_pt[PT_BITS-1:9] != '0) ? 4'd15 : leader_pt[8:5];
  assign leader_radius = cone_copy[leader_bin];

  // Saturated differences to the leader, entry minus leader
  logic signed [5:0] eta_offset [TRACKS];
  logic signed [5:0] phi_offset [TRACKS];

  for (genvar i = 0; i < TRACKS; i++) begin : g_offset
    logic signed [COORD_BITS:0] eta_diff;
    logic signed [COORD_BITS:0] phi_diff;

    assign eta_diff = $signed({entry_eta[i][COORD_BITS-1], entry_eta[i]}) - $signed({leader_eta[COORD_BITS-1], leader_eta});
    assign phi_diff = $signed({entry_phi[i][COORD_BITS-1], entry_phi[i]}) - $signed({leader_phi[COORD_BITS-1], leader_phi});
    assign eta_offset[i] = (eta_diff > 11'sd31) ? 6'sd31 : (eta_diff < -11'sd32) ? -6'sd32 : eta_diff[5:0];
    assign phi_offset[i] = (phi_diff > 11'sd31) ? 6'sd31 : (phi_diff < -11'sd32) ? -6'sd32 : phi_diff[5:0];
  end

  // Round registers, loaded at the max cycle
  // The offsets are loaded only when a leader is found, because cut_valid masks them otherwise.
  logic                leader_clk;
  logic                cut_clk;
  logic                cut_valid;
  logic [DR2_BITS-1:0] cut_radius;
  logic signed [5:0]   cut_eta [TRACKS];
  logic signed [5:0]   cut_phi [TRACKS];

  pftau_clock_gate u_leader_gate (
    .clk         (region_clk),
    .enable      (round_max),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (leader_clk)
  );

  pftau_clock_gate u_cut_gate (
    .clk         (region_clk),
    .enable      (round_max & leader_found),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge leader_clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= leader_found;
    end
  end

  always_ff @(posedge cut_clk) begin
    cut_radius <= leader_radius;
    cut_eta <= eta_offset;
    cut_phi <= phi_offset;
  end

  // Cone exclusion
  logic [TRACKS-1:0] inside_cone;

  for (genvar i = 0; i < TRACKS; i++) begin : g_exclude
    logic [10:0]         eta_square;
    logic [10:0]         phi_square;
    logic [DR2_BITS-1:0] distance;

    assign eta_square = 11'(cut_eta[i] * cut_eta[i]);
    assign phi_square = 11'(cut_phi[i] * cut_phi[i]);
    assign distance = {1'b0, eta_square} + {1'b0, phi_square};
    assign inside_cone[i] = cut_valid & (distance <= cut_radius);
  end

  // Remaining entries
  logic mask_clk;
  logic mask_enable;

  assign mask_enable = start | trk_valid | round_exclude;

  pftau_clock_gate u_mask_gate (
    .clk         (region_clk),
    .enable      (mask_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst || start) begin
      remaining <= '0;
    end else if (round_exclude) begin
      remaining <= remaining & ~inside_cone;
    end else if (trk_valid) begin
      for (int i = 0; i < TRACKS; i++) begin
        if (trk_index == INDEX_BITS'(i)) begin
          remaining[i] <= (trk_pt >= pt_min_copy);
        end
      end
    end
  end

  // Seed outputs, one gate per seed
  for (genvar k = 0; k < SEEDS; k++) begin : g_seed
    logic                  seed_clk;
    logic                  valid;
    logic [COORD_BITS-1:0] eta;
    logic [COORD_BITS-1:0] phi;
    logic [DR2_BITS-1:0]   radius;

    pftau_clock_gate u_seed_gate (
      .clk         (region_clk),
      .enable      (max_round[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= leader_found;
      end
      eta <= leader_eta;
      phi <= leader_phi;
      radius <= leader_radius;
    end

    assign seed_valid[k] = valid;
    assign seed_eta[k] = eta;
    assign seed_phi[k] = phi;
    assign seed_radius[k] = radius;

    if (k == 0) begin : g_iso
      always_ff @(posedge seed_clk) begin
        seed_iso_dr2 <= iso_copy;
      end
    end
  end

endmodule
