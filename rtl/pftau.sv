// Particle-flow tau finder for one phi sector. Tracks and clusters arrive per
// region on two valid/ready streams, are linked into charged and neutral
// candidates, and six cone lanes sum signal and isolation pT around the
// highest-pT seeds. Every step runs at a fixed offset from the region start.
module pftau
  import pftau_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  input  logic        trk_last,

  input  logic        clu_valid,
  output logic        clu_ready,
  input  logic [63:0] clu_data,
  input  logic        clu_last,

  output logic        tau_valid,
  output logic [63:0] tau_data,
  output logic        tau_last,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst;
  logic cfg_side_rst_n;
  logic cfg_side_rst;

  pftau_sync #(.STAGES(3)) u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  pftau_sync #(.STAGES(3)) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_side_rst_n)
  );

  // The core performs no register access while the register port is in reset,
  // because until the port's own reset has acted its request words are left from
  // power-up or from a cut access.
  logic port_rst_core_n;
  logic port_rst_core;

  pftau_sync #(.STAGES(3)) u_port_rst_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (port_rst_core_n)
  );

  assign core_rst = ~core_rst_n;
  assign cfg_side_rst = ~cfg_side_rst_n;
  assign port_rst_core = ~port_rst_core_n;

  // Live configuration
  logic [13:0] seed_pt_min;
  logic [11:0] link_dr2_max;
  logic [7:0]  link_win_lo;
  logic [7:0]  link_win_hi;
  logic [11:0] iso_dr2;
  logic [11:0] cone_dr2 [16];

  // Register port crossing
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        done_level;
  logic [15:0] done_rdata;

  // Region control
  logic start;
  logic busy;
  logic region_done;

  // Input buffers
  logic                  trk_region_ready;
  logic                  trk_busy;
  logic                  trk_overflow;
  logic [INDEX_BITS-1:0] trk_count;
  logic                  trk_out_valid;
  logic [INDEX_BITS-1:0] trk_out_index;
  logic [PT_BITS-1:0]    trk_out_pt;
  logic [COORD_BITS-1:0] trk_out_eta;
  logic [COORD_BITS-1:0] trk_out_phi;

  logic                  clu_region_ready;
  logic                  clu_busy;
  logic                  clu_overflow;
  logic [INDEX_BITS-1:0] clu_count;
  logic                  clu_out_valid;
  logic [INDEX_BITS-1:0] clu_out_index;
  logic [PT_BITS-1:0]    clu_out_pt;
  logic [COORD_BITS-1:0] clu_out_eta;
  logic [COORD_BITS-1:0] clu_out_phi;

  // Neutral candidates
  logic                  neu_valid;
  logic [INDEX_BITS-1:0] neu_index;
  logic [PT_BITS-1:0]    neu_pt;
  logic [COORD_BITS-1:0] neu_eta;
  logic [COORD_BITS-1:0] neu_phi;

  // Seeds
  logic                  seed_valid  [SEEDS];
  logic [COORD_BITS-1:0] seed_eta    [SEEDS];
  logic [COORD_BITS-1:0] seed_phi    [SEEDS];
  logic [DR2_BITS-1:0]   seed_radius [SEEDS];
  logic [DR2_BITS-1:0]   seed_iso_dr2;

  // Candidate reads
  logic        cand_rd_en;
  logic        cand_rd_bank;
  logic [5:0]  cand_rd_addr;
  logic [34:0] cand_rd_data;

  // Tau words
  logic        tau_wr_valid;
  logic [63:0] tau_wr_data;
  logic        tau_wr_last;

  pftau_in_buf #(.CAPACITY(TRACKS)) u_trk_buf (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (trk_valid),
    .in_ready     (trk_ready),
    .in_data      (trk_data),
    .in_last      (trk_last),
    .start        (start),
    .region_ready (trk_region_ready),
    .busy         (trk_busy),
    .overflow     (trk_overflow),
    .count        (trk_count),
    .out_valid    (trk_out_valid),
    .out_index    (trk_out_index),
    .out_pt       (trk_out_pt),
    .out_eta      (trk_out_eta),
    .out_phi      (trk_out_phi)
  );

  pftau_in_buf #(.CAPACITY(CLUSTERS)) u_clu_buf (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (clu_valid),
    .in_ready     (clu_ready),
    .in_data      (clu_data),
    .in_last      (clu_last),
    .start        (start),
    .region_ready (clu_region_ready),
    .busy         (clu_busy),
    .overflow     (clu_overflow),
    .count        (clu_count),
    .out_valid    (clu_out_valid),
    .out_index    (clu_out_index),
    .out_pt       (clu_out_pt),
    .out_eta      (clu_out_eta),
    .out_phi      (clu_out_phi)
  );

  pftau_sequencer u_seq (
    .clk              (clk),
    .rst              (core_rst),
    .trk_region_ready (trk_region_ready),
    .clu_region_ready (clu_region_ready),
    .trk_busy         (trk_busy),
    .clu_busy         (clu_busy),
    .region_done      (region_done),
    .start            (start),
    .busy             (busy)
  );

  pftau_link u_link (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (start),
    .link_dr2_max  (link_dr2_max),
    .link_win_lo   (link_win_lo),
    .link_win_hi   (link_win_hi),
    .clu_valid     (clu_out_valid),
    .clu_index     (clu_out_index),
    .clu_et        (clu_out_pt),
    .clu_eta       (clu_out_eta),
    .clu_phi       (clu_out_phi),
    .trk_valid     (trk_out_valid),
    .trk_index     (trk_out_index),
    .trk_pt        (trk_out_pt),
    .trk_eta       (trk_out_eta),
    .trk_phi       (trk_out_phi),
    .neu_valid     (neu_valid),
    .neu_index     (neu_index),
    .neu_pt        (neu_pt),
    .neu_eta       (neu_eta),
    .neu_phi       (neu_phi)
  );

  pftau_cand u_cand (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .start     (start),
    .trk_valid (trk_out_valid),
    .trk_index (trk_out_index),
    .trk_pt    (trk_out_pt),
    .trk_eta   (trk_out_eta),
    .trk_phi   (trk_out_phi),
    .neu_valid (neu_valid),
    .neu_index (neu_index),
    .neu_pt    (neu_pt),
    .neu_eta   (neu_eta),
    .neu_phi   (neu_phi),
    .rd_en     (cand_rd_en),
    .rd_bank   (cand_rd_bank),
    .rd_addr   (cand_rd_addr),
    .rd_data   (cand_rd_data)
  );

  pftau_seed u_seed (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (start),
    .seed_pt_min  (seed_pt_min),
    .iso_dr2      (iso_dr2),
    .cone_dr2     (cone_dr2),
    .trk_valid    (trk_out_valid),
    .trk_index    (trk_out_index),
    .trk_pt       (trk_out_pt),
    .trk_eta      (trk_out_eta),
    .trk_phi      (trk_out_phi),
    .seed_valid   (seed_valid),
    .seed_eta     (seed_eta),
    .seed_phi     (seed_phi),
    .seed_radius  (seed_radius),
    .seed_iso_dr2 (seed_iso_dr2)
  );

  pftau_cone u_cone (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (start),
    .trk_count    (trk_count),
    .clu_count    (clu_count),
    .seed_valid   (seed_valid),
    .seed_eta     (seed_eta),
    .seed_phi     (seed_phi),
    .seed_radius  (seed_radius),
    .seed_iso_dr2 (seed_iso_dr2),
    .rd_en        (cand_rd_en),
    .rd_bank      (cand_rd_bank),
    .rd_addr      (cand_rd_addr),
    .rd_data      (cand_rd_data),
    .tau_wr_valid (tau_wr_valid),
    .tau_wr_data  (tau_wr_data),
    .tau_wr_last  (tau_wr_last)
  );

  pftau_tau_out u_tau_out (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .wr_valid     (tau_wr_valid),
    .wr_data      (tau_wr_data),
    .wr_last      (tau_wr_last),
    .tau_valid    (tau_valid),
    .tau_data     (tau_data),
    .tau_last     (tau_last),
    .region_done  (region_done)
  );

  pftau_regs u_regs (
    .clk          (clk),
    .rst          (core_rst),
    .port_rst     (port_rst_core),
    .scan_en      (scan_en),
    .req_level    (req_level),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .done_level   (done_level),
    .done_rdata   (done_rdata),
    .busy         (busy),
    .trk_overflow (trk_overflow),
    .clu_overflow (clu_overflow),
    .seed_pt_min  (seed_pt_min),
    .link_dr2_max (link_dr2_max),
    .link_win_lo  (link_win_lo),
    .link_win_hi  (link_win_hi),
    .iso_dr2      (iso_dr2),
    .cone_dr2     (cone_dr2)
  );

  pftau_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_side_rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .done_level (done_level),
    .done_rdata (done_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
