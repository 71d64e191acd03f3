// Shift test through every scan chain of the stitched netlist
`timescale 1ns/1ps

module scan_tb;

  import scan_chains_pkg::*;

  // Each chain sees at least its own length of compared bits
  localparam int SHIFTS = 2 * LONGEST + 64;
  localparam int LAST_SEARCHED = SHIFTS - 32;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic stimulus [CHAINS][SHIFTS];
  logic response [CHAINS][SHIFTS];

  // Shift mode: both clocks at 10 ns and in phase
  always #5 begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  pftau dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .trk_valid (1'b0),
    .trk_ready (),
    .trk_data  (64'd0),
    .trk_last  (1'b0),
    .clu_valid (1'b0),
    .clu_ready (),
    .clu_data  (64'd0),
    .clu_last  (1'b0),
    .tau_valid (),
    .tau_data  (),
    .tau_last  (),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (16'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Stimulus
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = next_random(state);
        stimulus[chain][shift] = state[16];
      end
    end
  end

  // Offset and polarity at which a response matches the stimulus from there on, or -1
  function automatic int matching_length(int chain, output logic inverted);
    for (int length = 0; length <= LAST_SEARCHED; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int shift = length; shift < SHIFTS && match; shift++) begin
          match = response[chain][shift] === (stimulus[chain][shift - length] ^ logic'(polarity));
        end
        if (match) begin
          inverted = logic'(polarity);
          return length;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Shift, then judge every chain
  initial begin
    int failures;
    failures = 0;

    // Sample scan_out and drive scan_in in the middle of each cycle
    #1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][shift] = scan_out[chain];
        scan_in[chain] = stimulus[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknown;
      int first_bad;
      int known_from;
      int measured;
      logic inverted;
      logic expected;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      known_from = -1;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (known_from < 0 && !$isunknown(response[chain][shift])) begin
          known_from = shift;
        end
        if (shift >= length) begin
          expected = stimulus[chain][shift - length] ^ CHAIN_INVERTS[chain];
          if (response[chain][shift] !== expected) begin
            mismatches++;
            if ($isunknown(response[chain][shift])) begin
              unknown++;
            end
            if (first_bad < 0) begin
              first_bad = shift;
            end
          end
        end
      end

      if (mismatches == 0) begin
        $display("scan: chain %0d: %0d flops, %s, %0d bits compared, pass", chain, length,
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", SHIFTS - length);
      end else begin
        failures++;
        measured = matching_length(chain, inverted);
        $display("scan: FAIL: chain %0d: %0d of %0d bits wrong (%0d unknown), first after %0d shifts",
                 chain, mismatches, SHIFTS - length, unknown, first_bad);
        if (measured >= 0) begin
          $display("scan: FAIL: chain %0d shifts through %0d flops, %s; the netlist holds %0d, %s",
                   chain, measured, inverted ? "inverting" : "not inverting", length,
                   CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
        end else if (known_from < 0) begin
          $display("scan: FAIL: chain %0d: scan_out[%0d] stays unknown", chain, chain);
        end else begin
          $display("scan: FAIL: chain %0d: scan_out[%0d] follows scan_in[%0d] at no length", chain, chain,
                   chain);
        end
      end
    end

    if (failures == 0) begin
      $display("scan: PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("scan: FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift test failed");
    end
    $finish;
  end

endmodule
