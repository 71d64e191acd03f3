// Track-to-cluster link array and neutral candidate builder.
// Clusters are loaded one index at a time into a bank together with their pT window bounds, and tracks into a
// 24-entry staging bank. Twelve track pairs then pass a five-stage pipeline (saturated differences and window,
// distance and qualify, two halves of the nearest-cluster select, accumulate) that sums the linked pT per cluster.
// Once the sums are final the neutrals are read out one cluster a cycle, with the linked pT taken off the ET.
module pftau_link
  import pftau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [DR2_BITS-1:0]   link_dr2_max,
  input  logic [7:0]            link_win_lo,
  input  logic [7:0]            link_win_hi,
  input  logic                  clu_valid,
  input  logic [INDEX_BITS-1:0] clu_index,
  input  logic [PT_BITS-1:0]    clu_et,
  input  logic [COORD_BITS-1:0] clu_eta,
  input  logic [COORD_BITS-1:0] clu_phi,
  input  logic                  trk_valid,
  input  logic [INDEX_BITS-1:0] trk_index,
  input  logic [PT_BITS-1:0]    trk_pt,
  input  logic [COORD_BITS-1:0] trk_eta,
  input  logic [COORD_BITS-1:0] trk_phi,
  output logic                  neu_valid,
  output logic [INDEX_BITS-1:0] neu_index,
  output logic [PT_BITS-1:0]    neu_pt,
  output logic [COORD_BITS-1:0] neu_eta,
  output logic [COORD_BITS-1:0] neu_phi
);

  localparam int PAIRS = TRACKS / 2;
  localparam int PAIR_BITS = INDEX_BITS - 1;
  localparam int BOUND_BITS = PT_BITS + 1;
  localparam int SCALED_BITS = PT_BITS + 4;
  localparam int SAT_BITS = 6;
  localparam int SQUARE_BITS = 11;
  localparam int GROUP = 4;
  localparam int GROUPS = (CLUSTERS + GROUP - 1) / GROUP;
  localparam int LANES = GROUPS * GROUP;
  localparam int TIMER_BITS = 6;
  localparam int ENTRY_BITS = $clog2(CLUSTERS);

  localparam logic [PT_BITS-1:0]    PT_MAX = '1;
  localparam logic [BOUND_BITS-1:0] LO_LIMIT = BOUND_BITS'(PT_MAX) + 1'b1;
  localparam logic [DR2_BITS-1:0]   NO_LINK = '1;

  // Timer values in the cycle before each event, counted from the start pulse
  localparam logic [TIMER_BITS-1:0] PAIR_LOAD_FIRST = TIMER_BITS'(CLUSTERS + 2);
  localparam logic [TIMER_BITS-1:0] PAIR_LOAD_LAST = TIMER_BITS'(CLUSTERS + 2 + PAIRS - 1);
  localparam logic [TIMER_BITS-1:0] NEUTRAL_ARM = TIMER_BITS'(CLUSTERS + 18);

  // Magnitude of a difference saturated to -32..31, so 0..32
  function automatic logic [SAT_BITS-1:0] magnitude(input logic [COORD_BITS:0] difference);
    logic [SAT_BITS-1:0] clamped;
    if (difference[COORD_BITS:SAT_BITS-1] == {(COORD_BITS-SAT_BITS+2){difference[COORD_BITS]}}) begin
      clamped = difference[SAT_BITS-1:0];
    end else if (difference[COORD_BITS]) begin
      clamped = {1'b1, {(SAT_BITS-1){1'b0}}};
    end else begin
      clamped = {1'b0, {(SAT_BITS-1){1'b1}}};
    end
    return difference[COORD_BITS] ? (~clamped + 1'b1) : clamped;
  endfunction

  // Region clock
  // The unit's gate opens with the start pulse and holds for a fixed count that ends after
  // the last neutral of a region has left. A later start reloads the count, which keeps
  // the gate open while regions overlap.
  localparam int AWAKE_CYCLES = NEUTRAL_FIRST + CLUSTERS + 2;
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

  // Region timer and counters
  // The counters move only between the start pulse and the neutral arm, so their gate
  // follows the timer, the pair loads and the two streams.
  logic                  count_clk;
  logic [TIMER_BITS-1:0] timer;
  logic                  pair_load;
  logic [PAIR_BITS-1:0]  pair_index;
  logic [INDEX_BITS-1:0] trk_count;
  logic [INDEX_BITS-1:0] clu_count;
  logic                  neutral_arm;

  pftau_clock_gate u_count_gate (
    .clk         (region_clk),
    .enable      (start | (timer != '0) | pair_load | trk_valid | clu_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      timer <= '0;
      pair_index <= '0;
      trk_count <= '0;
      clu_count <= '0;
    end else begin
      if (start) begin
        timer <= TIMER_BITS'(1);
      end else if (timer == NEUTRAL_ARM) begin
        timer <= '0;
      end else if (timer != '0) begin
        timer <= timer + 1'b1;
      end

      if (start) begin
        pair_index <= '0;
      end else if (pair_load) begin
        pair_index <= pair_index + 1'b1;
      end

      if (start) begin
        trk_count <= '0;
      end else if (trk_valid) begin
        trk_count <= trk_count + 1'b1;
      end

      if (start) begin
        clu_count <= '0;
      end else if (clu_valid) begin
        clu_count <= clu_count + 1'b1;
      end
    end
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      pair_load <= 1'b0;
      neutral_arm <= 1'b0;
    end else begin
      pair_load <= (timer >= PAIR_LOAD_FIRST) && (timer <= PAIR_LOAD_LAST);
      neutral_arm <= (timer == NEUTRAL_ARM);
    end
  end

  // Cluster lanes in use this region
  logic [CLUSTERS-1:0] lane_present;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      lane_present[c] = (clu_count > INDEX_BITS'(c));
    end
  end

  // Region configuration
  logic                  config_clk;
  logic [DR2_BITS-1:0]   config_dr2_max;
  logic [7:0]            config_win_lo;
  logic [7:0]            config_win_hi;

  pftau_clock_gate u_config_gate (
    .clk         (region_clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_dr2_max <= link_dr2_max;
    config_win_lo <= link_win_lo;
    config_win_hi <= link_win_hi;
  end

  // Cluster input stage, with each bound product split at bit 4 of the window factor
  logic                    load_clk;
  logic                    load_valid;
  logic [PT_BITS-1:0]      load_et;
  logic [COORD_BITS-1:0]   load_eta;
  logic [COORD_BITS-1:0]   load_phi;
  logic [SCALED_BITS-1:0]  lo_upper;
  logic [SCALED_BITS-1:0]  lo_lower;
  logic [SCALED_BITS-1:0]  hi_upper;
  logic [SCALED_BITS-1:0]  hi_lower;
  logic [CLUSTERS-1:0]     load_select;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= clu_valid;
    end
  end

  pftau_clock_gate u_load_gate (
    .clk         (region_clk),
    .enable      (clu_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_et <= clu_et;
    load_eta <= clu_eta;
    load_phi <= clu_phi;
    lo_upper <= SCALED_BITS'(clu_et) * SCALED_BITS'(config_win_lo[7:4]);
    lo_lower <= SCALED_BITS'(clu_et) * SCALED_BITS'(config_win_lo[3:0]);
    hi_upper <= SCALED_BITS'(clu_et) * SCALED_BITS'(config_win_hi[7:4]);
    hi_lower <= SCALED_BITS'(clu_et) * SCALED_BITS'(config_win_hi[3:0]);
    for (int c = 0; c < CLUSTERS; c++) begin
      load_select[c] <= (clu_index == INDEX_BITS'(c));
    end
  end

  // Window bounds, (ET * factor) >> 4 in full precision
  // A lower bound above the largest pT is kept as PT_MAX + 1 so that no track passes it.
  logic [SCALED_BITS-1:0] lo_scaled;
  logic [SCALED_BITS-1:0] hi_scaled;
  logic [BOUND_BITS-1:0]  load_lo;
  logic [PT_BITS-1:0]     load_hi;

  assign lo_scaled = lo_upper + (lo_lower >> 4);
  assign hi_scaled = hi_upper + (hi_lower >> 4);
  assign load_lo = (lo_scaled > SCALED_BITS'(LO_LIMIT)) ? LO_LIMIT : BOUND_BITS'(lo_scaled);
  assign load_hi = (hi_scaled > SCALED_BITS'(PT_MAX)) ? PT_MAX : PT_BITS'(hi_scaled);

  // Cluster bank, one gate per entry
  logic [PT_BITS-1:0]    bank_et  [CLUSTERS];
  logic [COORD_BITS-1:0] bank_eta [CLUSTERS];
  logic [COORD_BITS-1:0] bank_phi [CLUSTERS];
  logic [BOUND_BITS-1:0] bank_lo  [CLUSTERS];
  logic [PT_BITS-1:0]    bank_hi  [CLUSTERS];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_bank
    logic                  entry_clk;
    logic [PT_BITS-1:0]    et_q;
    logic [COORD_BITS-1:0] eta_q;
    logic [COORD_BITS-1:0] phi_q;
    logic [BOUND_BITS-1:0] lo_q;
    logic [PT_BITS-1:0]    hi_q;

    pftau_clock_gate u_gate (
      .clk         (region_clk),
      .enable      (load_valid & load_select[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      et_q <= load_et;
      eta_q <= load_eta;
      phi_q <= load_phi;
      lo_q <= load_lo;
      hi_q <= load_hi;
    end

    assign bank_et[c] = et_q;
    assign bank_eta[c] = eta_q;
    assign bank_phi[c] = phi_q;
    assign bank_lo[c] = lo_q;
    assign bank_hi[c] = hi_q;
  end

  // Track staging, one gate per entry
  logic [PT_BITS-1:0]    stage_pt  [TRACKS];
  logic [COORD_BITS-1:0] stage_eta [TRACKS];
  logic [COORD_BITS-1:0] stage_phi [TRACKS];

  for (genvar i = 0; i < TRACKS; i++) begin : g_staging
    logic                  entry_clk;
    logic [PT_BITS-1:0]    pt_q;
    logic [COORD_BITS-1:0] eta_q;
    logic [COORD_BITS-1:0] phi_q;

    pftau_clock_gate u_gate (
      .clk         (region_clk),
      .enable      (trk_valid & (trk_index == INDEX_BITS'(i))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pt_q <= trk_pt;
      eta_q <= trk_eta;
      phi_q <= trk_phi;
    end

    assign stage_pt[i] = pt_q;
    assign stage_eta[i] = eta_q;
    assign stage_phi[i] = phi_q;
  end

  // Track pair register
  // A track that is on the play-out stream in the cycle of its pair load is taken from the stream, because at
  // 12 clusters track 23 arrives in the same cycle in which pair 11 is loaded.
  logic                  pair_clk;
  logic [INDEX_BITS-1:0] even_index;
  logic [INDEX_BITS-1:0] odd_index;
  logic                  even_bypass;
  logic                  odd_bypass;
  logic                  pair_has_track;
  logic [PT_BITS-1:0]    staged_pt      [2];
  logic [COORD_BITS-1:0] staged_eta     [2];
  logic [COORD_BITS-1:0] staged_phi     [2];
  logic [PT_BITS-1:0]    pair_pt      [2];
  logic [COORD_BITS-1:0] pair_eta     [2];
  logic [COORD_BITS-1:0] pair_phi     [2];
  logic                  pair_present [2];

  assign even_index = {pair_index, 1'b0};
  assign odd_index = {pair_index, 1'b1};
  assign even_bypass = trk_valid && (trk_index == even_index);
  assign odd_bypass = trk_valid && (trk_index == odd_index);
  assign pair_has_track = even_bypass || (trk_count > even_index);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      staged_pt[t] = '0;
      staged_eta[t] = '0;
      staged_phi[t] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_index == PAIR_BITS'(p)) begin
          staged_pt[t] = stage_pt[2*p+t];
          staged_eta[t] = stage_eta[2*p+t];
          staged_phi[t] = stage_phi[2*p+t];
        end
      end
    end
  end

  pftau_clock_gate u_pair_gate (
    .clk         (region_clk),
    .enable      (pair_load & pair_has_track),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_pt[0] <= even_bypass ? trk_pt : staged_pt[0];
    pair_eta[0] <= even_bypass ? trk_eta : staged_eta[0];
    pair_phi[0] <= even_bypass ? trk_phi : staged_phi[0];
    pair_present[0] <= even_bypass || (trk_count > even_index);
    pair_pt[1] <= odd_bypass ? trk_pt : staged_pt[1];
    pair_eta[1] <= odd_bypass ? trk_eta : staged_eta[1];
    pair_phi[1] <= odd_bypass ? trk_phi : staged_phi[1];
    pair_present[1] <= odd_bypass || (trk_count > odd_index);
  end

  // Stage valid bits
  // A valid bit marks a pair with at least one present track. The first-pair bit runs for
  // every region, because the accumulators must be cleared even when no track came.
  logic pair_valid;
  logic pair_first;
  logic s1_valid;
  logic s1_first;
  logic s2_valid;
  logic s2_first;
  logic s3_valid;
  logic s3_first;
  logic s4_valid;
  logic s4_first;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
    end else begin
      pair_valid <= pair_load && pair_has_track;
      pair_first <= pair_load && (pair_index == '0);
      s1_valid <= pair_valid;
      s1_first <= pair_first;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s4_valid <= s3_valid;
      s4_first <= s3_first;
    end
  end

  // Stage 1: magnitudes of the saturated differences and pT window, per cluster lane pair
  logic [SAT_BITS-1:0] s1_eta [2][CLUSTERS];
  logic [SAT_BITS-1:0] s1_phi [2][CLUSTERS];
  logic                s1_ok  [2][CLUSTERS];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_stage1
    logic                lane_clk;
    logic [COORD_BITS:0] eta_diff [2];
    logic [COORD_BITS:0] phi_diff [2];
    logic [SAT_BITS-1:0] eta_sat  [2];
    logic [SAT_BITS-1:0] phi_sat  [2];
    logic                window   [2];
    logic [SAT_BITS-1:0] eta_q    [2];
    logic [SAT_BITS-1:0] phi_q    [2];
    logic                ok_q     [2];

    for (genvar t = 0; t < 2; t++) begin : g_track
      assign eta_diff[t] = {pair_eta[t][COORD_BITS-1], pair_eta[t]} - {bank_eta[c][COORD_BITS-1], bank_eta[c]};
      assign phi_diff[t] = {pair_phi[t][COORD_BITS-1], pair_phi[t]} - {bank_phi[c][COORD_BITS-1], bank_phi[c]};
      assign eta_sat[t] = magnitude(eta_diff[t]);
      assign phi_sat[t] = magnitude(phi_diff[t]);
      assign window[t] = ({1'b0, pair_pt[t]} >= bank_lo[c]) && (pair_pt[t] <= bank_hi[c]);
    end

    pftau_clock_gate u_gate (
      .clk         (region_clk),
      .enable      (pair_valid & lane_present[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int t = 0; t < 2; t++) begin
        eta_q[t] <= eta_sat[t];
        phi_q[t] <= phi_sat[t];
        ok_q[t] <= window[t] && pair_present[t];
      end
    end

    for (genvar t = 0; t < 2; t++) begin : g_out
      assign s1_eta[t][c] = eta_q[t];
      assign s1_phi[t][c] = phi_q[t];
      assign s1_ok[t][c] = ok_q[t];
    end
  end

  // Stage 2: squared distance and link qualification, an unqualified lane gets the key NO_LINK
  // The limit test subtracts both squares from the limit so that it does not wait for the sum.
  // A lane without a cluster is clocked once, on the first pair, to load NO_LINK, and then
  // holds it through the region while its first stage stays stopped.
  logic [DR2_BITS-1:0] s2_key [2][CLUSTERS];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_stage2
    logic                      lane_clk;
    logic [SQUARE_BITS-1:0] eta_square [2];
    logic [SQUARE_BITS-1:0] phi_square [2];
    logic [DR2_BITS-1:0]    dr2        [2];
    logic [DR2_BITS:0]      margin     [2];
    logic                   qualified  [2];
    logic [DR2_BITS-1:0]    key_q      [2];

    for (genvar t = 0; t < 2; t++) begin : g_track
      assign eta_square[t] = SQUARE_BITS'(s1_eta[t][c]) * SQUARE_BITS'(s1_eta[t][c]);
      assign phi_square[t] = SQUARE_BITS'(s1_phi[t][c]) * SQUARE_BITS'(s1_phi[t][c]);
      assign dr2[t] = {1'b0, eta_square[t]} + {1'b0, phi_square[t]};
      assign margin[t] = {1'b0, config_dr2_max} - {2'b0, eta_square[t]} - {2'b0, phi_square[t]};
      assign qualified[t] = s1_ok[t][c] && lane_present[c] && !margin[t][DR2_BITS];
    end

    pftau_clock_gate u_gate (
      .clk         (region_clk),
      .enable      (s1_valid & (lane_present[c] | s1_first)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int t = 0; t < 2; t++) begin
        key_q[t] <= qualified[t] ? dr2[t] : NO_LINK;
      end
    end

    for (genvar t = 0; t < 2; t++) begin : g_out
      assign s2_key[t][c] = key_q[t];
    end
  end

  // Track pT alongside the lanes
  logic                  s1_clk;
  logic                  s2_clk;
  logic [PT_BITS-1:0]    s1_pt [2];
  logic [PT_BITS-1:0]    s2_pt [2];

  pftau_clock_gate u_s1_gate (
    .clk         (region_clk),
    .enable      (pair_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  pftau_clock_gate u_s2_gate (
    .clk         (region_clk),
    .enable      (s1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_pt <= pair_pt;
  end

  always_ff @(posedge s2_clk) begin
    s2_pt <= s1_pt;
  end

  // Stage 3: nearest lane within each group of four, ties to the lower index
  logic                  s3_clk;
  logic [DR2_BITS-1:0]   lane_key    [2][LANES];
  logic                  local_win   [2][LANES];
  logic [DR2_BITS-1:0]   group_key   [2][GROUPS];
  logic [DR2_BITS-1:0]   s3_key      [2][GROUPS];
  logic [CLUSTERS-1:0]   s3_local    [2];
  logic [PT_BITS-1:0]    s3_pt       [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < LANES; c++) begin
        lane_key[t][c] = (c < CLUSTERS) ? s2_key[t][c % CLUSTERS] : NO_LINK;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_key[t][g] = '0;
        for (int i = 0; i < GROUP; i++) begin
          local_win[t][g*GROUP+i] = 1'b1;
          for (int j = 0; j < GROUP; j++) begin
            if (j < i) begin
              local_win[t][g*GROUP+i] = local_win[t][g*GROUP+i] && (lane_key[t][g*GROUP+i] < lane_key[t][g*GROUP+j]);
            end else if (j > i) begin
              local_win[t][g*GROUP+i] = local_win[t][g*GROUP+i] && (lane_key[t][g*GROUP+i] <= lane_key[t][g*GROUP+j]);
            end
          end
          group_key[t][g] = group_key[t][g] | (local_win[t][g*GROUP+i] ? lane_key[t][g*GROUP+i] : '0);
        end
      end
    end
  end

  pftau_clock_gate u_s3_gate (
    .clk         (region_clk),
    .enable      (s2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_key <= group_key;
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        s3_local[t][c] <= local_win[t][c];
      end
    end
    s3_pt <= s2_pt;
  end

  // Stage 4: nearest group, giving one winning cluster per track or none
  logic                  s4_clk;
  logic                  group_win [2][GROUPS];
  logic                  cluster_win [2][CLUSTERS];
  logic [CLUSTERS-1:0]   s4_win    [2];
  logic [PT_BITS-1:0]    s4_pt     [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_win[t][g] = (s3_key[t][g] != NO_LINK);
        for (int h = 0; h < GROUPS; h++) begin
          if (h < g) begin
            group_win[t][g] = group_win[t][g] && (s3_key[t][g] < s3_key[t][h]);
          end else if (h > g) begin
            group_win[t][g] = group_win[t][g] && (s3_key[t][g] <= s3_key[t][h]);
          end
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        cluster_win[t][c] = group_win[t][c / GROUP] && s3_local[t][c];
      end
    end
  end

  pftau_clock_gate u_s4_gate (
    .clk         (region_clk),
    .enable      (s3_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        s4_win[t][c] <= cluster_win[t][c];
      end
    end
    s4_pt <= s3_pt;
  end

  // Stage 5: per-cluster accumulators, loaded instead of added on the first pair
  // The win bits are only fresh for a valid pair, so they are qualified here.
  logic [PT_BITS-1:0] accumulator [CLUSTERS];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_accumulator
    logic               entry_clk;
    logic [PT_BITS-1:0] base;
    logic [PT_BITS-1:0] even_pt;
    logic [PT_BITS-1:0] odd_pt;
    logic [PT_BITS+1:0] sum;
    logic [PT_BITS-1:0] sum_q;

    assign base = s4_first ? '0 : sum_q;
    assign even_pt = (s4_valid && s4_win[0][c]) ? s4_pt[0] : '0;
    assign odd_pt = (s4_valid && s4_win[1][c]) ? s4_pt[1] : '0;
    assign sum = (PT_BITS+2)'(base) + (PT_BITS+2)'(even_pt) + (PT_BITS+2)'(odd_pt);

    pftau_clock_gate u_gate (
      .clk         (region_clk),
      .enable      (s4_first | (s4_valid & (s4_win[0][c] | s4_win[1][c]))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum_q <= (sum > (PT_BITS+2)'(PT_MAX)) ? PT_MAX : PT_BITS'(sum);
    end

    assign accumulator[c] = sum_q;
  end

  // Neutral read-out control
  logic                  read_clk;
  logic                  neutral_run;
  logic [ENTRY_BITS-1:0] neutral_index;
  logic [INDEX_BITS-1:0] neutral_count;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      neutral_run <= 1'b0;
      neu_valid <= 1'b0;
    end else begin
      if (neutral_arm) begin
        neutral_run <= (clu_count != '0);
      end else if (neutral_run) begin
        neutral_run <= (INDEX_BITS'(neutral_index) + 1'b1 != neutral_count);
      end
      neu_valid <= neutral_run;
    end
  end

  pftau_clock_gate u_read_gate (
    .clk         (region_clk),
    .enable      (neutral_arm | neutral_run),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      neutral_index <= '0;
      neutral_count <= '0;
    end else if (neutral_arm) begin
      neutral_index <= '0;
      neutral_count <= clu_count;
    end else begin
      neutral_index <= neutral_index + 1'b1;
    end
  end

  // Neutral candidate registers
  logic               neutral_clk;
  logic [PT_BITS-1:0] read_et;
  logic [PT_BITS-1:0] read_linked;

  logic [COORD_BITS-1:0] read_eta;
  logic [COORD_BITS-1:0] read_phi;

  always_comb begin
    read_et = '0;
    read_linked = '0;
    read_eta = '0;
    read_phi = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (neutral_index == ENTRY_BITS'(c)) begin
        read_et = bank_et[c];
        read_linked = accumulator[c];
        read_eta = bank_eta[c];
        read_phi = bank_phi[c];
      end
    end
  end

  pftau_clock_gate u_neutral_gate (
    .clk         (region_clk),
    .enable      (neutral_run),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (neutral_clk)
  );

  always_ff @(posedge neutral_clk) begin
    neu_index <= INDEX_BITS'(neutral_index);
    neu_pt <= (read_et > read_linked) ? (read_et - read_linked) : '0;
    neu_eta <= read_eta;
    neu_phi <= read_phi;
  end

endmodule
