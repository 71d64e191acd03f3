// Candidate store, a ping-pong pair of SRAMs with one region each. Charged
// candidates are written as the tracks are played out and neutral candidates
// as the link array emits them, which can be after the next region has begun
// writing its tracks into the other SRAM. The cone reads one slot a cycle.
module pftau_cand
  import pftau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,

  input  logic                  trk_valid,
  input  logic [INDEX_BITS-1:0] trk_index,
  input  logic [PT_BITS-1:0]    trk_pt,
  input  logic [COORD_BITS-1:0] trk_eta,
  input  logic [COORD_BITS-1:0] trk_phi,

  input  logic                  neu_valid,
  input  logic [INDEX_BITS-1:0] neu_index,
  input  logic [PT_BITS-1:0]    neu_pt,
  input  logic [COORD_BITS-1:0] neu_eta,
  input  logic [COORD_BITS-1:0] neu_phi,

  input  logic                  rd_en,
  input  logic                  rd_bank,
  input  logic [5:0]            rd_addr,
  output logic [34:0]           rd_data
);

  localparam int CAND_BITS = 1 + PT_BITS + 2 * COORD_BITS;

  // Region parity, 0 for the first region after reset
  logic parity;
  logic region_bank;

  assign region_bank = ~parity;

  // Write control
  logic charged_write;
  logic charged_bank;
  logic neutral_write;
  logic neutral_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      charged_write <= 1'b0;
      charged_bank <= 1'b0;
      neutral_write <= 1'b0;
      neutral_bank <= 1'b0;
    end else begin
      if (start) begin
        parity <= ~parity;
      end

      charged_write <= trk_valid;
      charged_bank <= region_bank;

      // Neutral 0 of a region comes before the next region starts, so the
      // bank taken with it holds for that region's later neutrals
      neutral_write <= neu_valid;
      if (neu_valid && neu_index == '0) begin
        neutral_bank <= region_bank;
      end
    end
  end

  // Charged word
  logic                 charged_clk;
  logic [5:0]           charged_address;
  logic [CAND_BITS-1:0] charged_word;

  pftau_clock_gate u_charged_gate (
    .clk         (clk),
    .enable      (trk_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (charged_clk)
  );

  always_ff @(posedge charged_clk) begin
    charged_address <= 6'(trk_index);
    charged_word <= {1'b1, trk_phi, trk_eta, trk_pt};
  end

  // Neutral word
  logic                 neutral_clk;
  logic [5:0]           neutral_address;
  logic [CAND_BITS-1:0] neutral_word;

  pftau_clock_gate u_neutral_gate (
    .clk         (clk),
    .enable      (neu_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (neutral_clk)
  );

  always_ff @(posedge neutral_clk) begin
    neutral_address <= 6'(TRACKS) + 6'(neu_index);
    neutral_word <= {1'b1, neu_phi, neu_eta, neu_pt};
  end

  // Write port of each bank
  logic [1:0]           charged_select;
  logic [1:0]           neutral_select;
  logic [1:0]           write_enable;
  logic [5:0]           write_address [2];
  logic [CAND_BITS-1:0] write_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign charged_select[b] = charged_write & (charged_bank == 1'(b));
    assign neutral_select[b] = neutral_write & (neutral_bank == 1'(b));
    assign write_enable[b] = charged_select[b] | neutral_select[b];
    assign write_address[b] = charged_select[b] ? charged_address : neutral_address;
    assign write_word[b] = charged_select[b] ? charged_word : neutral_word;
  end

  // Bank memories
  logic [63:0] read_word [2];

  pftau_sram_64x64 u_ram0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ren     (rd_en & ~rd_bank),
    .raddr   (rd_addr),
    .rdata   (read_word[0]),
    .wen     (write_enable[0]),
    .waddr   (write_address[0]),
    .wdata   ({{(64 - CAND_BITS){1'b0}}, write_word[0]})
  );

  pftau_sram_64x64 u_ram1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ren     (rd_en & rd_bank),
    .raddr   (rd_addr),
    .rdata   (read_word[1]),
    .wen     (write_enable[1]),
    .waddr   (write_address[1]),
    .wdata   ({{(64 - CAND_BITS){1'b0}}, write_word[1]})
  );

  // Read select
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (rd_en) begin
      read_bank <= rd_bank;
    end
  end

  assign rd_data = read_bank ? read_word[1][CAND_BITS-1:0] : read_word[0][CAND_BITS-1:0];

  // Bits above the candidate word
  logic unused_bits;

  assign unused_bits = ^{read_word[0][63:CAND_BITS], read_word[1][63:CAND_BITS]};

  // Assertions judge only once a reset has acted, since registers start random
  localparam logic [7:0] ARMED = 8'hA5;
  logic [7:0] armed_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_code <= ARMED;
    end
  end

  // One write a bank a cycle
  always_ff @(posedge clk) begin
    if (!rst && armed_code == ARMED) begin
      assert (!(charged_select[0] && neutral_select[0])) else $error("charged and neutral write to bank 0");
      assert (!(charged_select[1] && neutral_select[1])) else $error("charged and neutral write to bank 1");
    end
  end

endmodule
