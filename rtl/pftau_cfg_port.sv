// Register port on cfg_clk. We capture a request into held words and pass it to
// the core as req_level, and the synchronized done level completes it. The
// acknowledge stays high until cfg_req falls, req_level has been low for four
// cycles and done is low again, so a short core reset that repeats an access
// never shows the requester a second acknowledge.
module pftau_cfg_port
  import pftau_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        done_level,
  input  logic [15:0] done_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    DRAIN
  } state_t;

  state_t     state;
  logic       done_synced;
  logic       ack_level;
  logic [1:0] drain_count;
  logic       capture;
  logic       complete;
  logic       drained;

  pftau_sync #(.STAGES(2)) u_done_sync (
    .clk (cfg_clk),
    .d   (done_level),
    .q   (done_synced)
  );

  assign capture = (state == IDLE) & cfg_req & ~done_synced & ~cfg_rst;
  assign complete = (state == WAIT) & done_synced & ~cfg_rst;
  assign drained = (drain_count == 2'd3) & ~done_synced;

  // Handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      req_level <= 1'b0;
      ack_level <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            req_level <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (done_synced) begin
            ack_level <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          drain_count <= '0;
          if (!cfg_req) begin
            req_level <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end
          if (drained) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign cfg_ack = ack_level & ~cfg_rst;

  // Held request words
  logic request_clk;

  pftau_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Keep the words through a reset, because the core may still perform the
  // request whose level the reset has just dropped.
  always_ff @(posedge request_clk) begin
    if (capture) begin
      req_write <= cfg_write;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

  // Read data
  logic rdata_clk;

  pftau_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (complete & ~req_write),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= done_rdata;
    end
  end

endmodule
