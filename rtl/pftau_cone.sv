// Cone sums for one region. Every candidate slot is read once on a fixed schedule,
// registered into one broadcast register and passed to six lanes, each holding its
// own copy of its seed. A lane adds the candidate pT to its signal or isolation sum
// by distance to its seed, and the six tau words then leave in seed order.
module pftau_cone
  import pftau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [INDEX_BITS-1:0] trk_count,
  input  logic [INDEX_BITS-1:0] clu_count,
  input  logic                  seed_valid  [SEEDS],
  input  logic [COORD_BITS-1:0] seed_eta    [SEEDS],
  input  logic [COORD_BITS-1:0] seed_phi    [SEEDS],
  input  logic [DR2_BITS-1:0]   seed_radius [SEEDS],
  input  logic [DR2_BITS-1:0]   seed_iso_dr2,
  output logic                  rd_en,
  output logic                  rd_bank,
  output logic [5:0]            rd_addr,
  input  logic [34:0]           rd_data,
  output logic                  tau_wr_valid,
  output logic [63:0]           tau_wr_data,
  output logic                  tau_wr_last
);

  localparam int LAST_LEAD_CYCLE = CONE_FIRST_READ - 1;
  localparam int LAST_SLOT = SLOTS - 1;
  localparam int TAU_BITS = 53;

  // Region clock
  // The unit's gate opens with the start pulse and holds for a fixed count that ends after
  // the last tau word of a region. A later start reloads the count, which keeps
  // the gate open while regions overlap.
  localparam int AWAKE_CYCLES = CONE_FIRST_READ + SLOTS + 13;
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

  // Read schedule
  logic [5:0]            lead_count;
  logic                  next_parity;
  logic                  reading;
  logic [5:0]            read_slot;
  logic [INDEX_BITS-1:0] read_trk_count;
  logic [INDEX_BITS-1:0] read_clu_count;
  logic                  launch;
  logic [5:0]            next_slot;
  logic                  next_reading;
  logic                  next_present;

  assign launch = (lead_count == 6'(LAST_LEAD_CYCLE));
  assign next_slot = launch ? 6'd0 : read_slot + 6'd1;
  assign next_reading = launch | (reading & (read_slot != 6'(LAST_SLOT)));

  always_comb begin
    if (next_slot < 6'(TRACKS)) begin
      next_present = (next_slot < 6'(launch ? trk_count : read_trk_count));
    end else begin
      next_present = ((next_slot - 6'(TRACKS)) < 6'(read_clu_count));
    end
  end

  always_ff @(posedge region_clk) begin
    if (rst) begin
      reading <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      reading <= next_reading;
      rd_en <= next_reading & next_present;
    end
  end

  // Schedule counters, clocked from the start pulse to the last read
  logic schedule_clk;

  pftau_clock_gate u_schedule_gate (
    .clk         (region_clk),
    .enable      (start | (lead_count != '0) | reading),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      lead_count <= '0;
      next_parity <= 1'b0;
      read_slot <= '0;
      rd_bank <= 1'b0;
      rd_addr <= '0;
    end else begin
      if (start) begin
        lead_count <= 6'd1;
        next_parity <= ~next_parity;
      end else if (launch) begin
        lead_count <= '0;
      end else if (lead_count != '0) begin
        lead_count <= lead_count + 6'd1;
      end

      // The counts and parity belong to the region started 39 cycles ago until the next start
      if (launch) begin
        rd_bank <= ~next_parity;
      end

      if (next_reading) begin
        read_slot <= next_slot;
        rd_addr <= next_slot;
      end
    end
  end

  // Region counts, taken at launch
  logic count_clk;

  pftau_clock_gate u_count_gate (
    .clk         (region_clk),
    .enable      (launch),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    read_trk_count <= trk_count;
    read_clu_count <= clu_count;
  end

  // Pipeline control, read to accumulate
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_issued;
  logic cast_valid;
  logic cast_first;
  logic cast_last;
  logic cast_present;
  logic distance_valid;
  logic distance_first;
  logic distance_last;
  logic distance_present;
  logic add_valid;
  logic add_first;
  logic add_last;
  logic add_present;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_issued <= 1'b0;
      cast_valid <= 1'b0;
      cast_first <= 1'b0;
      cast_last <= 1'b0;
      cast_present <= 1'b0;
      distance_valid <= 1'b0;
      distance_first <= 1'b0;
      distance_last <= 1'b0;
      distance_present <= 1'b0;
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      add_present <= 1'b0;
    end else begin
      read_valid <= reading;
      read_first <= reading & (read_slot == '0);
      read_last <= reading & (read_slot == 6'(LAST_SLOT));
      read_issued <= rd_en;
      cast_valid <= read_valid;
      cast_first <= read_first;
      cast_last <= read_last;
      cast_present <= read_issued & rd_data[34];
      distance_valid <= cast_valid;
      distance_first <= cast_first;
      distance_last <= cast_last;
      distance_present <= cast_present;
      add_valid <= distance_valid;
      add_first <= distance_first;
      add_last <= distance_last;
      add_present <= distance_present;
    end
  end

  // Broadcast register, placed at the centre of the lanes
  logic                  cast_clk;
  logic [PT_BITS-1:0]    cast_pt;
  logic [COORD_BITS-1:0] cast_eta;
  logic [COORD_BITS-1:0] cast_phi;

  pftau_clock_gate u_cast_gate (
    .clk         (region_clk),
    .enable      (read_issued),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cast_clk)
  );

  always_ff @(posedge cast_clk) begin
    cast_pt <= rd_data[13:0];
    cast_eta <= rd_data[23:14];
    cast_phi <= rd_data[33:24];
  end

  // Shared pT delay to the accumulators, moving only with a present candidate
  logic               distance_pt_clk;
  logic               add_pt_clk;
  logic [PT_BITS-1:0] distance_pt;
  logic [PT_BITS-1:0] add_pt;

  pftau_clock_gate u_distance_pt_gate (
    .clk         (region_clk),
    .enable      (cast_present),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (distance_pt_clk)
  );

  pftau_clock_gate u_add_pt_gate (
    .clk         (region_clk),
    .enable      (distance_present),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (add_pt_clk)
  );

  always_ff @(posedge distance_pt_clk) begin
    distance_pt <= cast_pt;
  end

  always_ff @(posedge add_pt_clk) begin
    add_pt <= distance_pt;
  end

  // Isolation radius copy
  logic                copy_clk;
  logic [DR2_BITS-1:0] iso_copy;

  pftau_clock_gate u_copy_gate (
    .clk         (region_clk),
    .enable      (read_first),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    iso_copy <= seed_iso_dr2;
  end

  // Cone lanes
  logic                  lane_valid  [SEEDS];
  logic [COORD_BITS-1:0] lane_eta    [SEEDS];
  logic [COORD_BITS-1:0] lane_phi    [SEEDS];
  logic [SUM_BITS-1:0]   signal_sum  [SEEDS];
  logic [DR2_BITS-1:0]   lane_radius [SEEDS];
  logic [SUM_BITS-1:0]   iso_sum     [SEEDS];

  for (genvar k = 0; k < SEEDS; k++) begin : g_lane
    logic                  seed_clk;
    logic                  distance_clk;
    logic                  window_clk;
    logic                  sum_clk;
    logic                  valid;
    logic [COORD_BITS-1:0] eta;
    logic [COORD_BITS-1:0] phi;
    logic [DR2_BITS-1:0]   radius;
    logic                  in_signal;
    logic                  in_iso;
    logic [PT_BITS-1:0]    signal_add;
    logic [PT_BITS-1:0]    iso_add;
    logic [SUM_BITS:0]     signal_total;
    logic [SUM_BITS:0]     iso_total;
    logic [SUM_BITS-1:0]   signal;
    logic [SUM_BITS-1:0]   iso;

    // Seed copy, taken in the cycle of the first slot's read data
    // Loading it one cycle after the first read keeps the sixth tau word on this
    // region's seed, because at minimum spacing the next region loads in that word's cycle.
    pftau_clock_gate u_seed_gate (
      .clk         (region_clk),
      .enable      (read_first),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= seed_valid[k];
      end
      eta <= seed_eta[k];
      phi <= seed_phi[k];
      radius <= seed_radius[k];
    end

    // Lane stages run only for a present candidate and a valid seed. The sums are
    // clocked on the first slot, to load, and on a candidate inside one of the windows.
    pftau_clock_gate u_distance_gate (
      .clk         (region_clk),
      .enable      (cast_present & valid),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (distance_clk)
    );

    pftau_clock_gate u_window_gate (
      .clk         (region_clk),
      .enable      (distance_present & valid),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    pftau_clock_gate u_sum_gate (
      .clk         (region_clk),
      .enable      (valid & (add_first | (add_present & (in_signal | in_iso)))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // Saturated offsets, candidate minus seed
    logic signed [COORD_BITS:0] eta_diff;
    logic signed [COORD_BITS:0] phi_diff;
    logic signed [5:0]          eta_offset;
    logic signed [5:0]          phi_offset;
    logic [10:0]                eta_square;
    logic [10:0]                phi_square;
    logic [DR2_BITS-1:0]        distance;

    assign eta_diff = $signed({cast_eta[COORD_BITS-1], cast_eta}) - $signed({eta[COORD_BITS-1], eta});
    assign phi_diff = $signed({cast_phi[COORD_BITS-1], cast_phi}) - $signed({phi[COORD_BITS-1], phi});

    always_ff @(posedge distance_clk) begin
      eta_offset <= (eta_diff > 11'sd31) ? 6'sd31 : (eta_diff < -11'sd32) ? -6'sd32 : eta_diff[5:0];
      phi_offset <= (phi_diff > 11'sd31) ? 6'sd31 : (phi_diff < -11'sd32) ? -6'sd32 : phi_diff[5:0];
    end

    // Distance and windows
    assign eta_square = 11'(eta_offset * eta_offset);
    assign phi_square = 11'(phi_offset * phi_offset);
    assign distance = {1'b0, eta_square} + {1'b0, phi_square};

    always_ff @(posedge window_clk) begin
      in_signal <= (distance <= radius);
      in_iso <= (distance > radius) & (distance <= iso_copy);
    end

    // Saturating accumulators, loaded on the first slot
    // The window bits are only fresh for a present candidate, so they are qualified here.
    assign signal_add = (add_present & in_signal) ? add_pt : '0;
    assign iso_add = (add_present & in_iso) ? add_pt : '0;
    assign signal_total = add_first ? {1'b0, 2'b00, signal_add} : {1'b0, signal} + {3'b000, signal_add};
    assign iso_total = add_first ? {1'b0, 2'b00, iso_add} : {1'b0, iso} + {3'b000, iso_add};

    always_ff @(posedge sum_clk) begin
      signal <= signal_total[SUM_BITS] ? '1 : signal_total[SUM_BITS-1:0];
      iso <= iso_total[SUM_BITS] ? '1 : iso_total[SUM_BITS-1:0];
    end

    assign lane_valid[k] = valid;
    assign lane_eta[k] = eta;
    assign lane_phi[k] = phi;
    assign lane_radius[k] = radius;
    assign signal_sum[k] = signal;
    assign iso_sum[k] = iso;
  end

  // Tau words in seed order
  logic       emitting;
  logic [2:0] emit_lane;
  logic       word_clk;

  always_ff @(posedge region_clk) begin
    if (rst) begin
      emitting <= 1'b0;
      emit_lane <= '0;
      tau_wr_valid <= 1'b0;
      tau_wr_last <= 1'b0;
    end else begin
      if (add_valid && add_last) begin
        emitting <= 1'b1;
        emit_lane <= '0;
      end else if (emitting) begin
        emitting <= (emit_lane != 3'(SEEDS-1));
        emit_lane <= emit_lane + 3'd1;
      end
      tau_wr_valid <= emitting;
      tau_wr_last <= emitting & (emit_lane == 3'(SEEDS-1));
    end
  end

  pftau_clock_gate u_word_gate (
    .clk         (region_clk),
    .enable      (emitting),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  logic [TAU_BITS-1:0] tau_word;

  always_ff @(posedge word_clk) begin
    tau_word <= '0;
    for (int k = 0; k < SEEDS; k++) begin
      if (emit_lane == 3'(k) && lane_valid[k]) begin
        tau_word <= {1'b1, lane_phi[k], lane_eta[k], iso_sum[k], signal_sum[k]};
      end
    end
  end

  assign tau_wr_data = {{(64-TAU_BITS){1'b0}}, tau_word};

  // Assertions judge only once a reset has acted, since registers start random
  localparam logic [7:0] ARMED = 8'hA5;
  logic [7:0] armed_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_code <= ARMED;
    end
  end

  // Seed copy of every lane holds from its first use to its tau word
  logic lane_hold;

  assign lane_hold = cast_valid | distance_valid | add_valid | emitting;

  for (genvar k = 0; k < SEEDS; k++) begin : g_check
    a_seed_copy_stable : assert property (
      @(posedge clk) disable iff (rst || armed_code != ARMED)
      lane_hold && !read_first |=> $stable({lane_valid[k], lane_eta[k], lane_phi[k], lane_radius[k], iso_copy})
    );
  end

endmodule
