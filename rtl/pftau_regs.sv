// Configuration and status registers on the core clock. The register port sends
// a request as a level with held address and data words. Once the synchronized
// level is high and no access is done yet, we perform the access in that cycle and
// raise done_level, which falls again after the level falls. Each configuration
// register sits behind its own clock gate, opened by its write.
module pftau_regs
  import pftau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        done_level,
  output logic [15:0] done_rdata,

  input  logic        busy,
  input  logic        trk_overflow,
  input  logic        clu_overflow,

  output logic [13:0] seed_pt_min,
  output logic [11:0] link_dr2_max,
  output logic [7:0]  link_win_lo,
  output logic [7:0]  link_win_hi,
  output logic [11:0] iso_dr2,
  output logic [11:0] cone_dr2 [16]
);

  // Request handshake
  logic req_synced;
  logic access;
  logic write_access;
  logic read_access;

  pftau_sync #(.STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_synced)
  );

  assign access = req_synced & ~done_level & ~rst & ~port_rst;
  assign write_access = access & req_write;
  assign read_access = access & ~req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_level <= 1'b0;
    end else if (!req_synced) begin
      done_level <= 1'b0;
    end else if (access) begin
      done_level <= 1'b1;
    end
  end

  // Access clock
  // Every register write and read capture happens in an access cycle, so the
  // register gates sit behind one gate that opens only then.
  logic access_clk;

  pftau_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (req_synced & ~done_level & ~port_rst),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Write strobes
  logic write_status;
  logic write_seed_pt_min;
  logic write_link_dr2_max;
  logic write_link_win_lo;
  logic write_link_win_hi;
  logic write_iso_dr2;
  logic write_cone_bank;
  logic [15:0] write_cone_dr2;

  assign write_status = write_access & (req_addr == ADDR_STATUS);
  assign write_seed_pt_min = write_access & (req_addr == ADDR_SEED_PT_MIN);
  assign write_link_dr2_max = write_access & (req_addr == ADDR_LINK_DR2_MAX);
  assign write_link_win_lo = write_access & (req_addr == ADDR_LINK_WIN_LO);
  assign write_link_win_hi = write_access & (req_addr == ADDR_LINK_WIN_HI);
  assign write_iso_dr2 = write_access & (req_addr == ADDR_ISO_DR2);
  assign write_cone_bank = write_access & (req_addr[7:4] == ADDR_CONE_DR2[7:4]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_cone_dr2[i] = write_cone_bank & (req_addr[3:0] == 4'(i));
    end
  end

  // Sticky overflow flags
  logic trk_overflow_seen;
  logic clu_overflow_seen;

  // A pulse in the cycle of a clear wins, so the flag stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_overflow_seen <= 1'b0;
      clu_overflow_seen <= 1'b0;
    end else begin
      trk_overflow_seen <= (trk_overflow_seen & ~(write_status & req_wdata[1])) | trk_overflow;
      clu_overflow_seen <= (clu_overflow_seen & ~(write_status & req_wdata[2])) | clu_overflow;
    end
  end

  // Seed threshold
  logic seed_pt_min_clk;

  pftau_clock_gate u_seed_pt_min_gate (
    .clk         (access_clk),
    .enable      (write_seed_pt_min),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (seed_pt_min_clk)
  );

  always_ff @(posedge seed_pt_min_clk) begin
    if (rst) begin
      seed_pt_min <= SEED_PT_MIN_RESET;
    end else begin
      seed_pt_min <= req_wdata[13:0];
    end
  end

  // Link distance limit
  logic link_dr2_max_clk;

  pftau_clock_gate u_link_dr2_max_gate (
    .clk         (access_clk),
    .enable      (write_link_dr2_max),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (link_dr2_max_clk)
  );

  always_ff @(posedge link_dr2_max_clk) begin
    if (rst) begin
      link_dr2_max <= LINK_DR2_MAX_RESET;
    end else begin
      link_dr2_max <= req_wdata[11:0];
    end
  end

  // Link pT window
  logic link_win_lo_clk;
  logic link_win_hi_clk;

  pftau_clock_gate u_link_win_lo_gate (
    .clk         (access_clk),
    .enable      (write_link_win_lo),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (link_win_lo_clk)
  );

  pftau_clock_gate u_link_win_hi_gate (
    .clk         (access_clk),
    .enable      (write_link_win_hi),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (link_win_hi_clk)
  );

  always_ff @(posedge link_win_lo_clk) begin
    if (rst) begin
      link_win_lo <= LINK_WIN_LO_RESET;
    end else begin
      link_win_lo <= req_wdata[7:0];
    end
  end

  always_ff @(posedge link_win_hi_clk) begin
    if (rst) begin
      link_win_hi <= LINK_WIN_HI_RESET;
    end else begin
      link_win_hi <= req_wdata[7:0];
    end
  end

  // Isolation radius
  logic iso_dr2_clk;

  pftau_clock_gate u_iso_dr2_gate (
    .clk         (access_clk),
    .enable      (write_iso_dr2),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (iso_dr2_clk)
  );

  always_ff @(posedge iso_dr2_clk) begin
    if (rst) begin
      iso_dr2 <= ISO_DR2_RESET;
    end else begin
      iso_dr2 <= req_wdata[11:0];
    end
  end

  // Signal cone table
  for (genvar i = 0; i < 16; i++) begin : g_cone
    logic cone_clk;

    pftau_clock_gate u_cone_gate (
      .clk         (access_clk),
      .enable      (write_cone_dr2[i]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (cone_clk)
    );

    logic [11:0] radius;

    always_ff @(posedge cone_clk) begin
      if (rst) begin
        radius <= CONE_DR2_RESET[i];
      end else begin
        radius <= req_wdata[11:0];
      end
    end

    assign cone_dr2[i] = radius;
  end

  // Read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (req_addr[7:4] == ADDR_CONE_DR2[7:4]) begin
      read_value = {4'b0, cone_dr2[req_addr[3:0]]};
    end else begin
      case (req_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = {13'b0, clu_overflow_seen, trk_overflow_seen, busy};
        ADDR_SEED_PT_MIN: read_value = {2'b0, seed_pt_min};
        ADDR_LINK_DR2_MAX: read_value = {4'b0, link_dr2_max};
        ADDR_LINK_WIN_LO: read_value = {8'b0, link_win_lo};
        ADDR_LINK_WIN_HI: read_value = {8'b0, link_win_hi};
        ADDR_ISO_DR2: read_value = {4'b0, iso_dr2};
        default: read_value = '0;
      endcase
    end
  end

  // The read word is held through a reset, because the port may still be
  // capturing it when a short reset cuts a finished read.
  logic rdata_clk;

  pftau_clock_gate u_rdata_gate (
    .clk         (access_clk),
    .enable      (read_access),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_access) begin
      done_rdata <= read_value;
    end
  end

  // No register is wider than 14 bits
  logic unused_wdata;

  assign unused_wdata = ^req_wdata[15:14];

endmodule
