// Tau word FIFO of ten regions in one SRAM. Every word is written as it comes
// from the cone lanes and read back one cycle later into the output registers.
module pftau_tau_out
  import pftau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic        tau_valid,
  output logic [63:0] tau_data,
  output logic        tau_last,
  output logic        region_done
);

  localparam int DEPTH = 10 * SEEDS;

  // Pointers
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       read_enable;
  logic       read_last;
  logic       fetch_valid;
  logic       fetch_last;
  logic       valid_reg;
  logic       last_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      valid_reg <= 1'b0;
      last_reg <= 1'b0;
    end else begin
      read_enable <= wr_valid;
      read_last <= wr_valid & wr_last;
      fetch_valid <= read_enable;
      fetch_last <= read_last;
      valid_reg <= fetch_valid;
      last_reg <= fetch_last;
    end
  end

  logic pointer_clk;

  pftau_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (wr_valid | read_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (wr_valid) begin
        write_pointer <= (write_pointer == 6'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= (read_pointer == 6'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // FIFO memory
  logic [63:0] read_word;

  pftau_sram_64x64 u_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   (read_pointer),
    .rdata   (read_word),
    .wen     (wr_valid),
    .waddr   (write_pointer),
    .wdata   (wr_data)
  );

  // Output word
  logic out_clk;

  pftau_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      tau_data <= '0;
    end else begin
      tau_data <= read_word;
    end
  end

  assign tau_valid = valid_reg & ~rst;
  assign tau_last = last_reg & ~rst;
  assign region_done = tau_last;

endmodule
