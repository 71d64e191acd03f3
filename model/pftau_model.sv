// Reference model of the tau finder, one region at a time
package pftau_model;

  import pftau_pkg::*;

  typedef struct packed {
    logic [PT_BITS-1:0]           pt;
    logic signed [COORD_BITS-1:0] eta;
    logic signed [COORD_BITS-1:0] phi;
  } object_t;

  typedef struct packed {
    logic [13:0]       seed_pt_min;
    logic [11:0]       link_dr2_max;
    logic [7:0]        link_win_lo;
    logic [7:0]        link_win_hi;
    logic [11:0]       iso_dr2;
    logic [15:0][11:0] cone_dr2;
  } config_t;

  typedef struct packed {
    logic [5:0]                 trk_count;
    logic [5:0]                 clu_count;
    logic                       trk_overflow;
    logic                       clu_overflow;
    object_t [TRACKS-1:0]       trk;
    object_t [CLUSTERS-1:0]     clu;
  } region_t;

  typedef logic [SEEDS-1:0][WORD_BITS-1:0] taus_t;

  localparam int PT_MAX = 16383;
  localparam int SUM_MAX = 65535;
  localparam int COUNT_MAX = 7;

  // Configuration
  function automatic config_t default_config();
    config_t c;
    c.seed_pt_min = SEED_PT_MIN_RESET;
    c.link_dr2_max = LINK_DR2_MAX_RESET;
    c.link_win_lo = LINK_WIN_LO_RESET;
    c.link_win_hi = LINK_WIN_HI_RESET;
    c.iso_dr2 = ISO_DR2_RESET;
    for (int i = 0; i < 16; i++) begin
      c.cone_dr2[i] = CONE_DR2_RESET[i];
    end
    return c;
  endfunction

  function automatic bit is_config_address(logic [7:0] addr);
    return (addr >= ADDR_SEED_PT_MIN && addr <= ADDR_ISO_DR2) || (addr >= ADDR_CONE_DR2 && addr < ADDR_CONE_DR2 + 8'd16);
  endfunction

  function automatic logic [15:0] config_read(config_t c, logic [7:0] addr);
    if (addr == ADDR_SEED_PT_MIN) return {2'b0, c.seed_pt_min};
    if (addr == ADDR_LINK_DR2_MAX) return {4'b0, c.link_dr2_max};
    if (addr == ADDR_LINK_WIN_LO) return {8'b0, c.link_win_lo};
    if (addr == ADDR_LINK_WIN_HI) return {8'b0, c.link_win_hi};
    if (addr == ADDR_ISO_DR2) return {4'b0, c.iso_dr2};
    if (addr >= ADDR_CONE_DR2 && addr < ADDR_CONE_DR2 + 8'd16) return {4'b0, c.cone_dr2[addr[3:0]]};
    return 16'h0000;
  endfunction

  function automatic config_t config_write(config_t c, logic [7:0] addr, logic [15:0] data);
    config_t n = c;
    if (addr == ADDR_SEED_PT_MIN) n.seed_pt_min = data[13:0];
    if (addr == ADDR_LINK_DR2_MAX) n.link_dr2_max = data[11:0];
    if (addr == ADDR_LINK_WIN_LO) n.link_win_lo = data[7:0];
    if (addr == ADDR_LINK_WIN_HI) n.link_win_hi = data[7:0];
    if (addr == ADDR_ISO_DR2) n.iso_dr2 = data[11:0];
    if (addr >= ADDR_CONE_DR2 && addr < ADDR_CONE_DR2 + 8'd16) n.cone_dr2[addr[3:0]] = data[11:0];
    return n;
  endfunction

  // Stream words
  function automatic logic [63:0] object_word(int pt, int eta, int phi);
    logic [63:0] word = '0;
    word[WORD_PT_LSB +: PT_BITS] = PT_BITS'(pt);
    word[WORD_ETA_LSB +: COORD_BITS] = COORD_BITS'(eta);
    word[WORD_PHI_LSB +: COORD_BITS] = COORD_BITS'(phi);
    return word;
  endfunction

  function automatic logic [63:0] null_word();
    logic [63:0] word = '0;
    word[WORD_NULL_BIT] = 1'b1;
    return word;
  endfunction

  function automatic object_t word_object(logic [63:0] word);
    object_t o;
    o.pt = word[WORD_PT_LSB +: PT_BITS];
    o.eta = word[WORD_ETA_LSB +: COORD_BITS];
    o.phi = word[WORD_PHI_LSB +: COORD_BITS];
    return o;
  endfunction

  function automatic region_t empty_region();
    region_t r = '0;
    return r;
  endfunction

  // Null words take no index, and objects past capacity are dropped
  function automatic region_t add_track(region_t r, logic [63:0] word);
    region_t n = r;
    if (!word[WORD_NULL_BIT]) begin
      if (int'(n.trk_count) < TRACKS) begin
        n.trk[n.trk_count] = word_object(word);
        n.trk_count = n.trk_count + 6'd1;
      end else begin
        n.trk_overflow = 1'b1;
      end
    end
    return n;
  endfunction

  function automatic region_t add_cluster(region_t r, logic [63:0] word);
    region_t n = r;
    if (!word[WORD_NULL_BIT]) begin
      if (int'(n.clu_count) < CLUSTERS) begin
        n.clu[n.clu_count] = word_object(word);
        n.clu_count = n.clu_count + 6'd1;
      end else begin
        n.clu_overflow = 1'b1;
      end
    end
    return n;
  endfunction

  // Arithmetic
  function automatic int sat6(int difference);
    if (difference > 31) return 31;
    if (difference < -32) return -32;
    return difference;
  endfunction

  // Operand order matters because sat6 is asymmetric: a is the track, list entry or candidate, b the cluster or seed
  function automatic int dr2(object_t a, object_t b);
    int deta = sat6(int'(a.eta) - int'(b.eta));
    int dphi = sat6(int'(a.phi) - int'(b.phi));
    return deta * deta + dphi * dphi;
  endfunction

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic int cone_index(int pt);
    int index = pt >> 5;
    return (index > 15) ? 15 : index;
  endfunction

  // Neutral candidates after linking
  function automatic void link_region(region_t r, config_t c, output int neutral_pt [CLUSTERS]);
    int linked [CLUSTERS];
    int lo [CLUSTERS];
    int hi [CLUSTERS];

    for (int j = 0; j < CLUSTERS; j++) begin
      lo[j] = (int'(r.clu[j].pt) * int'(c.link_win_lo)) >> 4;
      hi[j] = (int'(r.clu[j].pt) * int'(c.link_win_hi)) >> 4;
      linked[j] = 0;
    end

    for (int i = 0; i < int'(r.trk_count); i++) begin
      int best = -1;
      int best_dr2 = 0;
      int pt = int'(r.trk[i].pt);
      for (int j = 0; j < int'(r.clu_count); j++) begin
        int d = dr2(r.trk[i], r.clu[j]);
        if (d <= int'(c.link_dr2_max) && pt >= lo[j] && pt <= hi[j] && (best < 0 || d < best_dr2)) begin
          best = j;
          best_dr2 = d;
        end
      end
      if (best >= 0) begin
        linked[best] = saturate(linked[best] + pt, PT_MAX);
      end
    end

    for (int j = 0; j < CLUSTERS; j++) begin
      int remainder = int'(r.clu[j].pt) - linked[j];
      neutral_pt[j] = (remainder < 0) ? 0 : remainder;
    end
  endfunction

  // Seed indices in round order, -1 for an empty round
  function automatic void select_seeds(region_t r, config_t c, output int seed [SEEDS]);
    bit removed [TRACKS];

    for (int i = 0; i < TRACKS; i++) begin
      removed[i] = !(i < int'(r.trk_count) && r.trk[i].pt >= c.seed_pt_min);
    end

    for (int k = 0; k < SEEDS; k++) begin
      int best = -1;
      seed[k] = -1;
      for (int i = 0; i < TRACKS; i++) begin
        if (!removed[i] && (best < 0 || r.trk[i].pt > r.trk[best].pt)) begin
          best = i;
        end
      end
      if (best >= 0) begin
        int radius = int'(c.cone_dr2[cone_index(int'(r.trk[best].pt))]);
        seed[k] = best;
        for (int i = 0; i < TRACKS; i++) begin
          if (!removed[i] && dr2(r.trk[i], r.trk[best]) <= radius) begin
            removed[i] = 1'b1;
          end
        end
        removed[best] = 1'b1;
      end
    end
  endfunction

  // Six tau words of one region. Release 1.0 sends zeros where release 1.1 puts the charged
  // count, so the count is filled in only when charged_count is set.
  function automatic taus_t region_taus(region_t r, config_t c, bit charged_count = 1'b0);
    taus_t taus = '0;
    int neutral_pt [CLUSTERS];
    int seed [SEEDS];

    link_region(r, c, neutral_pt);
    select_seeds(r, c, seed);

    for (int k = 0; k < SEEDS; k++) begin
      if (seed[k] >= 0) begin
        object_t s = r.trk[seed[k]];
        int radius = int'(c.cone_dr2[cone_index(int'(s.pt))]);
        int signal = 0;
        int isolation = 0;
        int charged = 0;

        for (int i = 0; i < int'(r.trk_count); i++) begin
          int d = dr2(r.trk[i], s);
          if (d <= radius) begin
            signal = saturate(signal + int'(r.trk[i].pt), SUM_MAX);
            charged = saturate(charged + 1, COUNT_MAX);
          end else if (d <= int'(c.iso_dr2)) begin
            isolation = saturate(isolation + int'(r.trk[i].pt), SUM_MAX);
          end
        end

        for (int j = 0; j < int'(r.clu_count); j++) begin
          int d = dr2(r.clu[j], s);
          if (d <= radius) begin
            signal = saturate(signal + neutral_pt[j], SUM_MAX);
          end else if (d <= int'(c.iso_dr2)) begin
            isolation = saturate(isolation + neutral_pt[j], SUM_MAX);
          end
        end

        taus[k][15:0] = 16'(signal);
        taus[k][31:16] = 16'(isolation);
        taus[k][41:32] = s.eta;
        taus[k][51:42] = s.phi;
        taus[k][52] = 1'b1;
        if (charged_count) begin
          taus[k][55:53] = 3'(charged);
        end
      end
    end
    return taus;
  endfunction

endpackage
