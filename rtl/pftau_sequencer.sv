// Region start pulse and block busy flag
module pftau_sequencer
  import pftau_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic trk_region_ready,
  input  logic clu_region_ready,
  input  logic trk_busy,
  input  logic clu_busy,
  input  logic region_done,
  output logic start,
  output logic busy
);

  localparam int SPACING_BITS = $clog2(PERIOD);
  localparam int FLIGHT_BITS = 4;

  // Cycles since the last start, saturating at PERIOD - 1
  logic [SPACING_BITS-1:0] since_start;
  logic                    spacing_met;

  assign spacing_met = since_start == SPACING_BITS'(PERIOD - 1);

  // Regions between start and their last tau word
  logic [FLIGHT_BITS-1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      since_start <= SPACING_BITS'(PERIOD - 1);
      in_flight <= '0;
      busy <= 1'b0;
    end else begin
      start <= trk_region_ready & clu_region_ready & spacing_met & ~start;

      if (start) begin
        since_start <= SPACING_BITS'(1);
      end else if (!spacing_met) begin
        since_start <= since_start + 1'b1;
      end

      in_flight <= in_flight + FLIGHT_BITS'(start) - FLIGHT_BITS'(region_done);
      busy <= trk_busy | clu_busy | start | (in_flight != '0);
    end
  end

endmodule
