// Self-checking top-level testbench of the tau finder
`timescale 1ns/1ps

module pftau_tb;

  import pftau_pkg::*;
  import pftau_model::*;

  localparam int LATENCY_BOUND = 100 + 2 * (CLUSTERS - 16);
  localparam int NEVER = 32'h3fffffff;
  localparam int MAX_ERRORS = 10;
  localparam int CFG_TIMEOUT = 150;
  localparam int OVERFLOW_SETTLE = 8;

  // Run control
  string test_name = "workload";
  real period_ns = 0.941;
  int errors = 0;
  int watchdog_ns = 40000;
  bit verbose = 1'b0;
  logic [31:0] rng_state = 32'h2545f491;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int cycle = 0;
  int cfg_cycle = 0;

  // Ports
  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [63:0] trk_data = '0;
  logic        trk_last = 1'b0;
  logic        clu_valid = 1'b0;
  logic        clu_ready;
  logic [63:0] clu_data = '0;
  logic        clu_last = 1'b0;
  logic        tau_valid;
  logic [63:0] tau_data;
  logic        tau_last;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pftau dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data),
    .trk_last  (trk_last),
    .clu_valid (clu_valid),
    .clu_ready (clu_ready),
    .clu_data  (clu_data),
    .clu_last  (clu_last),
    .tau_valid (tau_valid),
    .tau_data  (tau_data),
    .tau_last  (tau_last),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Error reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Deterministic random numbers, so that every simulator start sees the same traffic
  function automatic int unsigned next_random();
    logic [31:0] x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span = 32'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  // Clock generation
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ps = int'($rtoi(period_ns * 500.0));
      clk_low_ps = int'($rtoi(period_ns * 1000.0 + 0.5)) - clk_high_ps;
    end
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  initial begin
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run did not finish within %0d ns", watchdog_ns));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // ------------------------------------------------------------------
  // Configuration versions
  // Version v is in force from an edge between version_from and version_sure. A region uses the
  // version in force at the edge that begins its start cycle, so any version whose window holds
  // that edge is accepted. An undisturbed write is performed at the third or fourth clk edge
  // after A0, and other writes anywhere between their request and their acknowledge. A core
  // reset is a version of its own.
  config_t version_config [$];
  int      version_from [$];
  int      version_sure [$];
  config_t live_config;

  function automatic int add_version(config_t c, int from_edge);
    version_config.push_back(c);
    version_from.push_back(from_edge);
    version_sure.push_back(NEVER);
    return version_config.size() - 1;
  endfunction

  // ------------------------------------------------------------------
  // Regions and stream sources
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [31:0] earliest;
    logic [31:0] region;
  } source_word_t;

  source_word_t source_trk [$];
  source_word_t source_clu [$];

  region_t region_content [int];
  int      region_first [int];
  int      region_trk_last [int];
  int      region_clu_last [int];
  int      region_trk_seen [int];
  int      region_clu_seen [int];
  int      region_ref [int];
  int      region_last [int];
  bit      region_complete [int];
  bit      region_overdue [int];

  int next_region = 0;
  int out_region = 0;
  int last_ref = -NEVER;
  int last_accept_edge = -NEVER;
  int last_tau_edge = -NEVER;
  int max_latency = 0;
  int regions_checked = 0;
  int tau_last_edges [$];

  logic [63:0] gen_trk [$];
  logic [63:0] gen_clu [$];
  int next_last_edge = 0;
  int gap_percent = 0;

  // Earliest cycles run back from the last word, with optional bubbles
  function automatic void push_stream(bit stream, int id, int last_edge);
    int count = stream ? gen_clu.size() : gen_trk.size();
    int earliest [$];
    int edge_index = last_edge;
    for (int i = 0; i < count; i++) begin
      earliest.push_front(edge_index);
      edge_index = edge_index - 1 - ((random_range(0, 99) < gap_percent) ? random_range(1, 3) : 0);
    end
    for (int i = 0; i < count; i++) begin
      source_word_t word;
      word.data = stream ? gen_clu[i] : gen_trk[i];
      word.last = (i == count - 1);
      word.earliest = 32'(earliest[i]);
      word.region = 32'(id);
      if (stream) source_clu.push_back(word);
      else source_trk.push_back(word);
    end
  endfunction

  function automatic void queue_region(int last_edge);
    int id = next_region;
    region_t content = empty_region();

    if (gen_trk.size() == 0) gen_trk.push_back(null_word());
    if (gen_clu.size() == 0) gen_clu.push_back(null_word());
    foreach (gen_trk[i]) content = add_track(content, gen_trk[i]);
    foreach (gen_clu[i]) content = add_cluster(content, gen_clu[i]);

    region_content[id] = content;
    region_first[id] = NEVER;
    region_trk_last[id] = NEVER;
    region_clu_last[id] = NEVER;
    region_trk_seen[id] = 0;
    region_clu_seen[id] = 0;
    region_ref[id] = NEVER;
    region_last[id] = NEVER;
    region_complete[id] = 1'b0;
    region_overdue[id] = 1'b0;
    next_region++;

    push_stream(1'b0, id, last_edge);
    push_stream(1'b1, id, last_edge);
    gen_trk.delete();
    gen_clu.delete();
  endfunction

  // ------------------------------------------------------------------
  // Core side: resets, sources, tau sink and checks, all on the falling edge
  int core_reset_request = 0;
  int core_reset_count = 70;
  int fall_e3 = 3;
  int rise_e3 = NEVER;
  int reset_version = 0;
  bit released_once = 1'b0;
  int reset_falls [$];
  int reset_rises [$];

  logic [63:0] tau_buffer [$];
  int first_tau_edge = 0;


  // Regions that must start at their later last word, with latency 78 + CLUSTERS
  bit region_on_time [int];

  // Cycles with a ready low, and with a word held off by it
  int ready_low [2] = '{0, 0};
  int ready_stall [2] = '{0, 0};

  int overflow_event [2] = '{-NEVER, -NEVER};
  int overflow_edges [2][$];

  // Block state when a register request was raised, for STATUS reads. The core performs an
  // access within PERFORM_WINDOW cycles of the request, so later events must not show in it.
  localparam int PERFORM_WINDOW = 13;
  bit quiet_at_request = 1'b0;
  bit request_open = 1'b0;
  int first_accept_after_request = NEVER;
  int clear_request [2] = '{-NEVER, -NEVER};
  int clear_ack [2] = '{-NEVER, -NEVER};

  function automatic void accept_word(bit stream, source_word_t word, int edge_index);
    int id = int'(word.region);
    if (region_first[id] == NEVER) region_first[id] = edge_index;
    last_accept_edge = edge_index;
    if (request_open && first_accept_after_request == NEVER) first_accept_after_request = edge_index;
    if (!word.data[WORD_NULL_BIT]) begin
      if (stream) begin
        region_clu_seen[id]++;
        if (region_clu_seen[id] > CLUSTERS) begin
          overflow_event[1] = edge_index;
          overflow_edges[1].push_back(edge_index);
        end
      end else begin
        region_trk_seen[id]++;
        if (region_trk_seen[id] > TRACKS) begin
          overflow_event[0] = edge_index;
          overflow_edges[0].push_back(edge_index);
        end
      end
    end
    if (word.last) begin
      if (stream) region_clu_last[id] = edge_index;
      else region_trk_last[id] = edge_index;
      if (region_clu_last[id] != NEVER && region_trk_last[id] != NEVER) begin
        int last_word = (region_clu_last[id] > region_trk_last[id]) ? region_clu_last[id] : region_trk_last[id];
        int reference = (last_ref + PERIOD > last_word) ? last_ref + PERIOD : last_word;
        region_ref[id] = reference;
        region_last[id] = last_word;
        last_ref = reference;
        region_complete[id] = 1'b1;
      end
    end
  endfunction

  // A bank holds its region from the edge that transfers the last word to edge S + n + 1, S being
  // the edge that begins the region's start cycle and n its object count on that stream. The
  // ready is low exactly while both banks hold a region.
  function automatic bit ready_expected(bit stream);
    int held = 0;
    for (int id = out_region; id < next_region; id++) begin
      int last_edge = stream ? region_clu_last[id] : region_trk_last[id];
      int objects = stream ? int'(region_content[id].clu_count) : int'(region_content[id].trk_count);
      int free_edge = (region_ref[id] == NEVER) ? NEVER : region_ref[id] + objects + 1;
      if (last_edge <= cycle && free_edge > cycle) held++;
    end
    return held < 2;
  endfunction

  task automatic check_tau_region(int edge_index);
    int id = out_region;
    taus_t got;
    taus_t expected = '0;
    int candidates = 0;
    bit matched = 1'b0;

    if (tau_buffer.size() != SEEDS) begin
      fail($sformatf("tau region of %0d words, expected %0d", tau_buffer.size(), SEEDS));
      tau_buffer.delete();
      return;
    end
    for (int k = 0; k < SEEDS; k++) got[k] = tau_buffer[k];
    tau_buffer.delete();

    if (out_region >= next_region || !region_complete[id]) begin
      fail("tau region with no complete input region");
      return;
    end

    for (int v = 0; v < version_config.size(); v++) begin
      bit later_possible = (v == version_config.size() - 1) || (version_sure[v + 1] > region_ref[id]);
      if (version_from[v] <= region_ref[id] && later_possible) begin
        taus_t model_taus = region_taus(region_content[id], version_config[v]);
        candidates++;
        expected = model_taus;
        if (model_taus == got) matched = 1'b1;
      end
    end

    if (!matched) begin
      fail($sformatf("region %0d: tau words differ from the model (%0d configurations tried, %0d tracks, %0d clusters)",
                     id, candidates, region_content[id].trk_count, region_content[id].clu_count));
      for (int k = 0; k < SEEDS; k++) begin
        $display("  tau %0d got %016h expected %016h", k, got[k], expected[k]);
      end
    end

    if (region_on_time.exists(id) && (region_ref[id] != region_last[id] || edge_index - region_ref[id] != 78 + CLUSTERS)) begin
      fail($sformatf("region %0d: last words at %0d and %0d, start reference %0d, latency %0d, expected a start at the later last word and %0d",
                     id, region_trk_last[id], region_clu_last[id], region_ref[id], edge_index - region_ref[id], 78 + CLUSTERS));
    end
    if (edge_index - region_ref[id] > LATENCY_BOUND) begin
      fail($sformatf("region %0d: latency %0d cycles over the bound of %0d", id, edge_index - region_ref[id], LATENCY_BOUND));
    end
    if (verbose) begin
      int seeds = 0;
      for (int k = 0; k < SEEDS; k++) seeds += int'(got[k][52]);
      $display("region %0d: %0d tracks, %0d clusters, %0d seeds, latency %0d, %0d configurations",
               id, region_content[id].trk_count, region_content[id].clu_count, seeds, edge_index - region_ref[id], candidates);
    end
    if (edge_index - region_ref[id] > max_latency) max_latency = edge_index - region_ref[id];
    tau_last_edges.push_back(edge_index);
    regions_checked++;
    out_region++;
  endtask

  always @(negedge clk) begin : core_side
    int edge_index;
    bit in_window;
    edge_index = cycle + 1;

    // Core reset
    if (core_reset_request > 0 && rst_n) begin
      rst_n = 1'b0;
      fall_e3 = cycle + 3;
      rise_e3 = NEVER;
      core_reset_count = core_reset_request;
      core_reset_request = 0;
      reset_falls.push_back(edge_index);
      reset_rises.push_back(NEVER);
      source_trk.delete();
      source_clu.delete();
      live_config = default_config();
      reset_version = add_version(live_config, edge_index);
      if (verbose) $display("core reset at cycle %0d for %0d cycles, %0d regions lost, requester state %0d",
                            cycle, core_reset_count, next_region - out_region, requester);
      overflow_event = '{-NEVER, -NEVER};
      overflow_edges[0].delete();
      overflow_edges[1].delete();
      clear_request = '{-NEVER, -NEVER};
      clear_ack = '{-NEVER, -NEVER};
    end else if (!rst_n && core_reset_count > 0) begin
      core_reset_count--;
      if (core_reset_count == 0) begin
        rst_n = 1'b1;
        rise_e3 = cycle + 3;
        version_sure[reset_version] = rise_e3;
        if (reset_rises.size() > 0) reset_rises[reset_rises.size() - 1] = rise_e3;
      end
    end
    if (rst_n && cycle >= rise_e3) released_once = 1'b1;

    // No transfer while in reset
    in_window = (cycle >= fall_e3) && (cycle < rise_e3);
    pftau_macro_watch::core_in_reset = in_window;
    if (in_window) begin
      if (trk_ready !== 1'b0 || clu_ready !== 1'b0) fail("ready high while the core is in reset");
      if (tau_valid !== 1'b0 || tau_last !== 1'b0) fail("tau_valid or tau_last high while the core is in reset");
    end
    if (cycle == fall_e3) begin
      tau_buffer.delete();
      out_region = next_region;
      last_ref = -NEVER;
    end
    if (rst_n && released_once && cycle == rise_e3 + 1) begin
      if (trk_ready !== 1'b1 || clu_ready !== 1'b1) fail("ready not high in the first cycles after reset");
    end

    // Ready against the bank rule
    if (rst_n && released_once && cycle > rise_e3 && core_reset_request == 0) begin
      if (trk_ready !== ready_expected(1'b0)) fail($sformatf("trk_ready %b, expected %b by the bank rule", trk_ready, ready_expected(1'b0)));
      if (clu_ready !== ready_expected(1'b1)) fail($sformatf("clu_ready %b, expected %b by the bank rule", clu_ready, ready_expected(1'b1)));
      if (trk_ready === 1'b0) ready_low[0]++;
      if (clu_ready === 1'b0) ready_low[1]++;
    end

    // Stream sources
    trk_valid = 1'b0;
    clu_valid = 1'b0;
    if (rst_n) begin
      if (source_trk.size() > 0 && int'(source_trk[0].earliest) <= edge_index) begin
        trk_valid = 1'b1;
        trk_data = source_trk[0].data;
        trk_last = source_trk[0].last;
        if (trk_ready === 1'b1) begin
          accept_word(1'b0, source_trk[0], edge_index);
          void'(source_trk.pop_front());
        end else begin
          ready_stall[0]++;
        end
      end
      if (source_clu.size() > 0 && int'(source_clu[0].earliest) <= edge_index) begin
        clu_valid = 1'b1;
        clu_data = source_clu[0].data;
        clu_last = source_clu[0].last;
        if (clu_ready === 1'b1) begin
          accept_word(1'b1, source_clu[0], edge_index);
          void'(source_clu.pop_front());
        end else begin
          ready_stall[1]++;
        end
      end
    end
    if (!trk_valid) begin
      trk_data = {next_random(), next_random()};
      trk_last = 1'(next_random());
    end
    if (!clu_valid) begin
      clu_data = {next_random(), next_random()};
      clu_last = 1'(next_random());
    end

    // Tau sink
    if (released_once && !in_window) begin
      if (tau_last === 1'b1 && tau_valid !== 1'b1) fail("tau_last without tau_valid");
      if (tau_valid === 1'b1) begin
        if (tau_buffer.size() == 0) begin
          first_tau_edge = edge_index;
          if (out_region >= next_region || region_first[out_region] == NEVER) fail("tau word with no region in flight");
        end
        tau_buffer.push_back(tau_data);
        last_tau_edge = edge_index;
        if (tau_last === 1'b1) check_tau_region(edge_index);
        else if (tau_buffer.size() >= SEEDS) fail("sixth tau word without tau_last");
      end else if (tau_valid !== 1'b0) begin
        fail("tau_valid unknown");
      end else if (tau_buffer.size() > 0 && rst_n && cycle >= rise_e3) begin
        fail("tau words of one region not in consecutive cycles");
        tau_buffer.delete();
      end
    end

    // Latency bound as a watchdog
    if (out_region < next_region && region_complete[out_region] && !region_overdue[out_region]
        && edge_index > region_ref[out_region] + LATENCY_BOUND) begin
      region_overdue[out_region] = 1'b1;
      fail($sformatf("region %0d: no last tau word within %0d cycles", out_region, LATENCY_BOUND));
    end
  end

  // ------------------------------------------------------------------
  // Register port requester and handshake checks, on the falling edge of cfg_clk
  typedef enum int {CFG_IDLE, CFG_WAIT, CFG_HOLD, CFG_RELEASE} requester_state_t;

  requester_state_t requester = CFG_IDLE;
  int cfg_posted = 0;
  int cfg_done = 0;
  bit post_write = 1'b0;
  logic [7:0] post_addr = '0;
  logic [15:0] post_wdata = '0;
  int post_hold = 0;
  logic [15:0] result_rdata = '0;
  int result_req_edge = 0;
  int result_ack_edge = 0;
  int requester_timer = 0;
  int hold_count = 0;
  int post_version = -1;
  bit abandon_request = 1'b0;
  bit request_seen = 1'b0;

  // Third clk edge after A0, the first at which the core can perform the access
  int perform_first = 0;

  int cfg_reset_request = 0;
  int reset_at_release = 0;
  int cfg_reset_count = 7;
  int cfg_fall_e3 = 3;
  int cfg_rise_e3 = NEVER;
  bit cfg_judged_before = 1'b0;
  logic previous_ack = 1'b0;
  logic [15:0] previous_rdata = '0;

  // Handshake timing and read data of an access that no reset disturbed
  int raise_cfg_cycle = 0;
  int release_cfg_cycle = 0;
  bit access_disturbed = 1'b0;
  bit read_data_known = 1'b0;
  logic [15:0] read_data_last = '0;

  function automatic int third_edge_after(real a0_ns);
    longint a0_ps = longint'(a0_ns * 1000.0 + 0.5);
    longint period_ps = longint'(clk_low_ps + clk_high_ps);
    return int'((a0_ps - longint'(clk_low_ps)) / period_ps) + 4;
  endfunction

  function automatic bit core_in_reset_since(int from_edge);
    for (int i = 0; i < reset_falls.size(); i++) begin
      if (reset_falls[i] + 2 <= from_edge && reset_rises[i] > cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge cfg_clk) begin : cfg_side
    bit cfg_in_window;
    bit judged;

    cfg_in_window = (cfg_cycle >= cfg_fall_e3) && (cfg_cycle < cfg_rise_e3);
    if (cfg_in_window && cfg_ack !== 1'b0) fail("cfg_ack high while the register port is in reset");
    judged = cfg_rst_n && (cfg_cycle >= cfg_rise_e3);

    // Handshake rules
    if (judged && cfg_judged_before) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && previous_ack === 1'b0 && requester != CFG_WAIT) fail("cfg_ack rose with no request waiting");
      if (cfg_ack === 1'b1 && previous_ack === 1'b0 && requester == CFG_WAIT && core_in_reset_since(result_req_edge)) begin
        fail("cfg_ack rose while the core was in reset for the whole access");
      end
      if (cfg_ack === 1'b0 && previous_ack === 1'b1 && requester == CFG_HOLD) fail("cfg_ack fell while cfg_req was held");
      if (cfg_ack === 1'b1 && previous_ack === 1'b1 && cfg_rdata !== previous_rdata) fail("cfg_rdata changed while cfg_ack was high");
    end
    cfg_judged_before = judged;
    if (!request_seen && cfg_cycle >= cfg_fall_e3 && cfg_ack !== 1'b0) fail("cfg_ack high before the first request");
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;

    // The edges of the interface hold only with both domains out of reset
    if (requester != CFG_IDLE) begin
      if (!rst_n || core_reset_request > 0 || cycle <= rise_e3 + 8 || !cfg_rst_n || cfg_reset_request > 0
          || cfg_cycle <= cfg_rise_e3 + 1) begin
        access_disturbed = 1'b1;
      end
    end
    if (!cfg_rst_n || cfg_reset_request > 0) read_data_known = 1'b0;

    // Requester
    case (requester)
      CFG_IDLE: begin
        if (cfg_posted > cfg_done) begin
          cfg_req = 1'b1;
          cfg_write = post_write;
          cfg_addr = post_addr;
          cfg_wdata = post_wdata;
          result_req_edge = cycle;
          requester_timer = 0;
          requester = CFG_WAIT;
          request_seen = 1'b1;
          raise_cfg_cycle = cfg_cycle;
          perform_first = third_edge_after($realtime + 5.0);
          access_disturbed = !rst_n || core_reset_request > 0 || cycle <= rise_e3 + 8 || !cfg_rst_n
                             || cfg_cycle <= cfg_rise_e3 + 1;
          quiet_at_request = (out_region == next_region) && source_trk.size() == 0 && source_clu.size() == 0
                             && last_accept_edge + 4 <= cycle && last_tau_edge + 4 <= cycle && rst_n
                             && cycle >= rise_e3 + 4;
          first_accept_after_request = NEVER;
          request_open = 1'b1;
        end
      end
      CFG_WAIT: begin
        requester_timer++;
        if (abandon_request && requester_timer >= 1) begin
          // Request dropped without its acknowledge, with the register port reset at the same edge
          cfg_req = 1'b0;
          cfg_reset_request = 4;
          abandon_request = 1'b0;
          requester = CFG_IDLE;
          cfg_done++;
        end else if (judged && cfg_ack === 1'b1) begin
          result_rdata = cfg_rdata;
          result_ack_edge = cycle;
          if (post_version >= 0) begin
            if (access_disturbed) begin
              version_sure[post_version] = result_ack_edge;
            end else begin
              version_from[post_version] = perform_first;
              version_sure[post_version] = perform_first + 1;
            end
            post_version = -1;
          end
          if (!access_disturbed) begin
            if (cfg_cycle != raise_cfg_cycle + 4) begin
              fail($sformatf("cfg_ack rose %0d cfg_clk edges after A0, expected just after A0 + 3", cfg_cycle - raise_cfg_cycle - 1));
            end
            if (post_write && read_data_known && cfg_rdata !== read_data_last) begin
              fail($sformatf("cfg_rdata 0x%04h after a write, expected the last read's 0x%04h", cfg_rdata, read_data_last));
            end
          end
          if (!post_write) begin
            read_data_known = !access_disturbed;
            read_data_last = cfg_rdata;
          end
          hold_count = post_hold;
          if (hold_count > 0) begin
            requester = CFG_HOLD;
          end else begin
            cfg_req = 1'b0;
            release_cfg_cycle = cfg_cycle;
            requester = CFG_RELEASE;
            if (reset_at_release > 0) cfg_reset_request = reset_at_release;
            reset_at_release = 0;
          end
          requester_timer = 0;
        end
      end
      CFG_HOLD: begin
        hold_count--;
        if (hold_count <= 0) begin
          cfg_req = 1'b0;
          release_cfg_cycle = cfg_cycle;
          requester = CFG_RELEASE;
          if (reset_at_release > 0) cfg_reset_request = reset_at_release;
          reset_at_release = 0;
        end
      end
      CFG_RELEASE: begin
        requester_timer++;
        if (cfg_ack === 1'b0 || !cfg_rst_n) begin
          if (!access_disturbed && cfg_cycle != release_cfg_cycle + 5) begin
            fail($sformatf("cfg_ack fell %0d cfg_clk edges after B0, expected just after B0 + 4", cfg_cycle - release_cfg_cycle - 1));
          end
          requester = CFG_IDLE;
          cfg_done++;
        end
      end
      default: requester = CFG_IDLE;
    endcase
    // Register-port reset
    if (cfg_reset_request > 0 && cfg_rst_n) begin
      cfg_rst_n = 1'b0;
      cfg_fall_e3 = cfg_cycle + 3;
      cfg_rise_e3 = NEVER;
      cfg_reset_count = cfg_reset_request;
      cfg_reset_request = 0;
      if (verbose) $display("register-port reset at cycle %0d, requester state %0d, cfg_ack %b", cycle, requester, cfg_ack);
    end else if (!cfg_rst_n && cfg_reset_count > 0) begin
      cfg_reset_count--;
      if (cfg_reset_count == 0) begin
        cfg_rst_n = 1'b1;
        cfg_rise_e3 = cfg_cycle + 3;
      end
    end

    if (!cfg_req) begin
      cfg_write = 1'(next_random());
      cfg_addr = 8'(next_random());
      cfg_wdata = 16'(next_random());
    end
    if (requester_timer > CFG_TIMEOUT) begin
      fail("register access not acknowledged, or cfg_ack stuck high");
      $display("BENCH FAIL (register port hung)");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Register accesses
  task automatic cfg_post(bit write, logic [7:0] addr, logic [15:0] data);
    post_write = write;
    post_addr = addr;
    post_wdata = data;
    post_hold = random_range(0, 3);
    cfg_posted++;
  endtask

  task automatic cfg_wait();
    wait (cfg_done == cfg_posted);
  endtask

  function automatic bit cut_by_core_reset(int req_edge, int ack_edge);
    for (int i = 0; i < reset_falls.size(); i++) begin
      if (reset_falls[i] <= ack_edge && reset_rises[i] >= req_edge - 2 && req_edge < reset_falls[i] + 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [15:0] data, int req_edge, int ack_edge);
    logic [15:0] expected;
    logic [15:0] mask = 16'hffff;

    if (verbose) $display("read 0x%02h = 0x%04h, request cycle %0d, acknowledge cycle %0d", addr, data, req_edge, ack_edge);
    if (cut_by_core_reset(req_edge, ack_edge)) return;

    if (addr == ADDR_ID) begin
      expected = ID_VALUE;
    end else if (addr == ADDR_STATUS) begin
      expected = 16'h0000;
      // busy, from the state at the access: a word that arrives after it must not show
      if (quiet_at_request && first_accept_after_request > req_edge + PERFORM_WINDOW) begin
        expected[0] = 1'b0;
      end else if (out_region < next_region && region_first[out_region] != NEVER && region_first[out_region] + 4 <= req_edge) begin
        expected[0] = 1'b1;
      end else if (out_region == next_region && last_accept_edge + 4 <= req_edge && last_tau_edge + 4 <= req_edge
                   && (reset_rises.size() == 0 || reset_rises[reset_rises.size() - 1] + 4 <= req_edge)) begin
        expected[0] = 1'b0;
      end else begin
        mask[0] = 1'b0;
      end
      // sticky overflow, from the events up to the access
      for (int s = 0; s < 2; s++) begin
        int seen = -NEVER;
        bit unsure = 1'b0;
        foreach (overflow_edges[s][i]) begin
          int event_edge = overflow_edges[s][i];
          if (event_edge <= req_edge + PERFORM_WINDOW) begin
            if (event_edge > seen) seen = event_edge;
            if (event_edge + OVERFLOW_SETTLE > req_edge) unsure = 1'b1;
          end
        end
        if (unsure) begin
          mask[s + 1] = 1'b0;
        end else if (seen == -NEVER) begin
          expected[s + 1] = 1'b0;
        end else if (seen > clear_ack[s]) begin
          expected[s + 1] = 1'b1;
        end else if (seen + OVERFLOW_SETTLE < clear_request[s] && clear_ack[s] < req_edge) begin
          expected[s + 1] = 1'b0;
        end else begin
          mask[s + 1] = 1'b0;
        end
      end
    end else begin
      expected = config_read(live_config, addr);
    end

    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%02h returned 0x%04h, expected 0x%04h (mask 0x%04h)", addr, data, expected, mask));
    end
  endfunction

  task automatic reg_read(logic [7:0] addr);
    cfg_post(1'b0, addr, 16'h0000);
    cfg_wait();
    check_read(addr, result_rdata, result_req_edge, result_ack_edge);
  endtask

  // The requester narrows the version's window when the acknowledge rises
  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    config_t updated = config_write(live_config, addr, data);
    if (is_config_address(addr)) post_version = add_version(updated, cycle);
    cfg_post(1'b1, addr, data);
    cfg_wait();
    if (is_config_address(addr)) live_config = updated;
    if (addr == ADDR_STATUS) begin
      for (int s = 0; s < 2; s++) begin
        if (data[s + 1]) begin
          clear_request[s] = result_req_edge;
          clear_ack[s] = result_ack_edge;
        end
      end
    end
  endtask

  task automatic read_all_config();
    reg_read(ADDR_SEED_PT_MIN);
    reg_read(ADDR_LINK_DR2_MAX);
    reg_read(ADDR_LINK_WIN_LO);
    reg_read(ADDR_LINK_WIN_HI);
    reg_read(ADDR_ISO_DR2);
    for (int i = 0; i < 16; i++) reg_read(ADDR_CONE_DR2 + 8'(i));
  endtask

  // Only the registers that change are written
  task automatic write_config(config_t c);
    logic [7:0] addresses [$] = '{ADDR_SEED_PT_MIN, ADDR_LINK_DR2_MAX, ADDR_LINK_WIN_LO, ADDR_LINK_WIN_HI, ADDR_ISO_DR2};
    for (int i = 0; i < 16; i++) addresses.push_back(ADDR_CONE_DR2 + 8'(i));
    foreach (addresses[i]) begin
      if (config_read(c, addresses[i]) != config_read(live_config, addresses[i])) begin
        reg_write(addresses[i], config_read(c, addresses[i]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Region contents
  function automatic int clamp_coord(int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  function automatic logic [63:0] near_word(int pt, int eta, int phi, int spread);
    return object_word(pt, clamp_coord(eta + random_range(-spread, spread)), clamp_coord(phi + random_range(-spread, spread)));
  endfunction

  // Clusters around the centre, with tracks that link to them, seeds and soft tracks
  function automatic void generate_objects(int tracks, int clusters, int centre_eta, int centre_phi, int spread);
    int clu_eta [32];
    int clu_phi [32];
    int clu_et [32];
    for (int j = 0; j < clusters; j++) begin
      clu_et[j] = (random_range(0, 9) == 0) ? random_range(0, 16383) : random_range(0, 700);
      clu_eta[j] = clamp_coord(centre_eta + random_range(-spread, spread));
      clu_phi[j] = clamp_coord(centre_phi + random_range(-spread, spread));
      gen_clu.push_back(object_word(clu_et[j], clu_eta[j], clu_phi[j]));
    end
    for (int i = 0; i < tracks; i++) begin
      int kind = random_range(0, 9);
      if (clusters > 0 && kind < 5) begin
        int j = random_range(0, clusters - 1);
        int pt = (clu_et[j] * random_range(4, 40)) >> 4;
        gen_trk.push_back(near_word((pt > 16383) ? 16383 : pt, clu_eta[j], clu_phi[j], random_range(0, 12)));
      end else if (kind < 8) begin
        gen_trk.push_back(near_word(random_range(0, 600), centre_eta, centre_phi, spread));
      end else if (kind < 9) begin
        gen_trk.push_back(near_word(random_range(0, 40), centre_eta, centre_phi, spread + 10));
      end else begin
        gen_trk.push_back(near_word(random_range(0, 16383), centre_eta, centre_phi, spread));
      end
    end
  endfunction

  function automatic void sprinkle_nulls(int percent);
    logic [63:0] words [$];
    words = gen_trk;
    gen_trk.delete();
    foreach (words[i]) begin
      while (random_range(0, 99) < percent) gen_trk.push_back(null_word());
      gen_trk.push_back(words[i]);
    end
    words = gen_clu;
    gen_clu.delete();
    foreach (words[i]) begin
      while (random_range(0, 99) < percent) gen_clu.push_back(null_word());
      gen_clu.push_back(words[i]);
    end
  endfunction

  function automatic void random_centre(output int eta, output int phi);
    eta = random_range(-450, 450);
    phi = random_range(-450, 450);
  endfunction

  function automatic void region_of(int tracks, int clusters);
    int eta;
    int phi;
    random_centre(eta, phi);
    generate_objects(tracks, clusters, eta, phi, random_range(8, 40));
  endfunction

  // Regions at the arrival rate, last words PERIOD apart
  function automatic void schedule_start(int lead);
    next_last_edge = cycle + lead;
  endfunction

  function automatic void queue_paced();
    if (next_last_edge < cycle + 40) next_last_edge = cycle + 40;
    queue_region(next_last_edge);
    next_last_edge += PERIOD;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((source_trk.size() > 0 || source_clu.size() > 0 || out_region < next_region || tau_buffer.size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d regions still in flight after %0d cycles", next_region - out_region, limit));
    wait_cycles(8);
  endtask

  task automatic core_reset(int hold_cycles);
    core_reset_request = hold_cycles;
    wait (!rst_n);
    wait (rst_n);
  endtask

  task automatic cfg_reset(int hold_cycles);
    cfg_reset_request = hold_cycles;
    wait (!cfg_rst_n);
    wait (cfg_rst_n);
  endtask

  // ------------------------------------------------------------------
  // Tests
  task automatic test_workload();
    schedule_start(40);
    for (int r = 0; r < 36; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    drain(36 * PERIOD + 400);
    reg_read(ADDR_STATUS);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE clusters %0d", CLUSTERS);
  endtask

  task automatic test_saturated();
    int first;
    int last;
    int count;
    for (int r = 0; r < 30; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_region(0);
    end
    drain(30 * PERIOD + 600);
    reg_read(ADDR_STATUS);
    count = tau_last_edges.size();
    if (count < 20) begin
      fail("too few regions for the throughput figure");
    end else begin
      first = tau_last_edges[5];
      last = tau_last_edges[count - 1];
      $display("FIGURE region_cycles %0d", (last - first + (count - 6) - 1) / (count - 6));
      $display("FIGURE region_candidates %0d", TRACKS + CLUSTERS);
    end
  endtask

  task automatic test_partial();
    schedule_start(40);
    for (int r = 0; r < 36; r++) begin
      region_of(TRACKS / 4, CLUSTERS / 4);
      queue_paced();
    end
    drain(36 * PERIOD + 400);
    reg_read(ADDR_STATUS);
  endtask

  task automatic test_idle();
    reg_read(ADDR_ID);
    reg_write(ADDR_SEED_PT_MIN, 16'(SEED_PT_MIN_RESET));
    reg_write(ADDR_ISO_DR2, 16'(ISO_DR2_RESET));
    reg_read(ADDR_STATUS);
    wait_cycles(400);
    reg_read(ADDR_STATUS);
    if (regions_checked != 0) fail("tau words while idle");
  endtask

  // R1 and R9: seeds jump across the region from one region to the next, back to back
  task automatic test_seeds();
    schedule_start(40);
    for (int r = 0; r < 30; r++) begin
      int eta = (r % 2 == 0) ? -300 + random_range(-100, 100) : 300 + random_range(-100, 100);
      int phi = (r % 3 == 0) ? 350 : -250 + random_range(-100, 100);
      generate_objects(TRACKS, CLUSTERS, eta, phi, random_range(6, 24));
      queue_paced();
    end
    drain(30 * PERIOD + 400);
  endtask

  // R2: one or two tracks with every cluster, among full regions
  task automatic test_sparse();
    schedule_start(40);
    for (int r = 0; r < 30; r++) begin
      int eta;
      int phi;
      random_centre(eta, phi);
      if (r % 3 == 0) generate_objects(TRACKS, CLUSTERS, eta, phi, 20);
      else generate_objects(1 + (r % 2), CLUSTERS, eta, phi, 10);
      queue_paced();
    end
    drain(30 * PERIOD + 400);

    // Regions without clusters next to full ones, and clusters without tracks, back to back
    schedule_start(40);
    for (int r = 0; r < 16; r++) begin
      int tracks [16] = '{TRACKS, TRACKS, 0, TRACKS, 3, 0, TRACKS, 0, TRACKS, 1, 0, TRACKS, TRACKS, 0, 5, TRACKS};
      int clusters [16] = '{CLUSTERS, 0, CLUSTERS, 0, CLUSTERS, CLUSTERS, 0, 0, 1, 0, 2, CLUSTERS, 0, CLUSTERS, 0, 7};
      int eta;
      int phi;
      random_centre(eta, phi);
      generate_objects(tracks[r], clusters[r], eta, phi, 15);
      if (r % 4 == 3) sprinkle_nulls(15);
      queue_paced();
    end
    drain(16 * PERIOD + 400);
  endtask

  // R3: core reset in mid-traffic, and short core resets during register accesses
  task automatic test_core_reset();
    int reset_edge;

    // After the minimum power-up resets every register holds its reset value
    read_all_config();
    reg_read(ADDR_ID);
    reg_read(ADDR_STATUS);

    reg_write(ADDR_ISO_DR2, 16'd700);
    reg_write(ADDR_LINK_DR2_MAX, 16'd150);

    // Clusters run ahead of tracks, so that complete cluster regions are buffered at the reset
    schedule_start(60);
    for (int r = 0; r < 10; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    reset_edge = next_last_edge - 4 * PERIOD - TRACKS + 12;
    for (int i = 0; i < source_clu.size(); i++) source_clu[i].earliest = source_clu[i].earliest - 40;
    wait (cycle >= reset_edge);
    core_reset_request = 30;
    wait (!rst_n);
    wait_cycles(6);

    // Request during reset, performed in the first cycle after it ends
    cfg_post(1'b0, ADDR_ISO_DR2, 16'h0000);
    wait (rst_n);
    schedule_start(TRACKS);
    for (int r = 0; r < 6; r++) begin
      region_of(TRACKS, CLUSTERS);
      if (r == 0) begin
        for (int i = 0; i < 3; i++) void'(gen_clu.pop_back());
      end
      queue_region(next_last_edge);
      next_last_edge += PERIOD;
    end
    for (int i = 0; i < source_clu.size(); i++) begin
      if (int'(source_clu[i].region) == next_region - 6) source_clu[i].earliest = 0;
    end
    cfg_wait();
    check_read(ADDR_ISO_DR2, result_rdata, result_req_edge, result_ack_edge);
    reg_read(ADDR_LINK_DR2_MAX);
    drain(10 * PERIOD + 400);

    // Short core resets at several points of a register access, each followed at once by a read
    for (int offset = 0; offset < 9; offset++) begin
      reg_write(ADDR_ISO_DR2, 16'd555);
      cfg_post(1'b0, ADDR_ID, 16'h0000);
      wait (requester == CFG_WAIT);
      #(real'(2 + offset * 4));
      core_reset(4);
      cfg_wait();
      reg_read(ADDR_ISO_DR2);
      reg_read(ADDR_SEED_PT_MIN);
    end

    // Core reset while cfg_ack is high and cfg_req still held: the write is performed again at R4
    for (int hold = 0; hold < 2; hold++) begin
      logic [15:0] value = 16'(611 + 40 * hold);
      int version;
      reg_write(ADDR_SEED_PT_MIN, 16'd45);
      reg_read(ADDR_ID);
      cfg_post(1'b1, ADDR_ISO_DR2, value);
      post_hold = 7 + hold;
      wait (requester == CFG_HOLD);
      #(real'(hold * 7));
      core_reset(4 + hold);
      cfg_wait();
      live_config = config_write(live_config, ADDR_ISO_DR2, value);
      version = add_version(live_config, rise_e3);
      version_sure[version] = cycle;
      reg_read(ADDR_ISO_DR2);
      reg_read(ADDR_SEED_PT_MIN);
    end
    region_of(TRACKS, CLUSTERS);
    schedule_start(40);
    queue_paced();
    drain(PERIOD + 400);

    // Idle core reset after an odd number of starts
    core_reset(4);
    wait_cycles(8);

    reset_during_tau_words();

    // Mid-traffic core reset after three starts, with the fourth cluster region complete in its bank
    schedule_start(60);
    for (int r = 0; r < 5; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    reset_edge = next_last_edge - 3 * PERIOD + 20;
    for (int i = 0; i < source_clu.size(); i++) source_clu[i].earliest = source_clu[i].earliest - 40;
    wait (cycle >= reset_edge);
    core_reset(12);
    schedule_start(TRACKS);
    for (int r = 0; r < 3; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    drain(4 * PERIOD + 400);
  endtask

  // Short core resets with E4 from the second to the seventh tau word read from the tau memory.
  // The macro model checks its enables against the bench's reset window.
  task automatic reset_during_tau_words();
    for (int offset = -10; offset <= -5; offset++) begin
      int id = next_region;
      int tau_last_edge;
      region_of(TRACKS, CLUSTERS);
      schedule_start(40);
      queue_paced();
      while (!region_complete[id]) @(posedge clk);
      tau_last_edge = region_ref[id] + 78 + CLUSTERS;
      wait (cycle >= tau_last_edge + offset - 1);
      core_reset(4);
      wait_cycles(8);
    end
  endtask

  // R10: register-port reset in mid-handshake, with traffic running
  task automatic test_cfg_reset();
    schedule_start(40);
    for (int r = 0; r < 24; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    for (int offset = 0; offset < 6; offset++) begin
      logic [15:0] value = 16'(random_range(0, 300));
      config_t updated = config_write(live_config, ADDR_SEED_PT_MIN, value);
      int version = add_version(updated, cycle);
      cfg_post(1'b1, ADDR_SEED_PT_MIN, value);
      wait (requester == CFG_WAIT);
      #(real'(3 + offset * 7));
      cfg_reset(4 + offset % 2);
      cfg_wait();
      version_sure[version] = result_ack_edge;
      live_config = updated;
      reg_read(ADDR_SEED_PT_MIN);
    end

    // Reset in the cycle in which cfg_req falls, then a read raised during the reset
    begin
      config_t updated = config_write(live_config, ADDR_LINK_WIN_HI, 16'd40);
      int version = add_version(updated, cycle);
      reset_at_release = 4;
      cfg_post(1'b1, ADDR_LINK_WIN_HI, 16'd40);
      wait (!cfg_rst_n);
      cfg_wait();
      version_sure[version] = result_ack_edge;
      live_config = updated;
    end
    cfg_post(1'b0, ADDR_LINK_WIN_HI, 16'h0000);
    cfg_wait();
    check_read(ADDR_LINK_WIN_HI, result_rdata, result_req_edge, result_ack_edge);
    reg_read(ADDR_ID);
    drain(24 * PERIOD + 400);

    begin
      int same_edge = 0;
      int delays [6] = '{0, 0, 0, 0, 2, 10};
      foreach (delays[i]) begin
        int same;
        write_cut_by_both_resets(delays[i], same);
        same_edge += same;
      end
      if (same_edge == 0) fail("no case sampled cfg_rst_n low and rst_n high at the same clk edge first");
    end
    read_all_config();
    schedule_start(40);
    for (int r = 0; r < 3; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    drain(3 * PERIOD + 400);
  endtask

  // A write to LINK_DR2_MAX is captured while the core is in reset, then cfg_req drops and the
  // register port is reset at one cfg_clk edge, and the core leaves its reset at that moment or
  // later. The core must not perform the write, because the port's request words are stale
  // until its own reset has cleared them.
  // It returns 1 when the first clk edge that samples cfg_rst_n low also samples rst_n high.
  task automatic write_cut_by_both_resets(int release_delay, output int same_edge);
    core_reset_request = 1000000;
    wait (!rst_n);
    wait_cycles(6);
    abandon_request = 1'b1;
    cfg_post(1'b1, ADDR_LINK_DR2_MAX, 16'h0000);
    wait (!cfg_rst_n);
    same_edge = (release_delay == 0 && clk === 1'b1);
    wait_cycles(release_delay);
    core_reset_count = 1;
    wait (rst_n);
    wait (cfg_rst_n);
    cfg_wait();
    wait_cycles(40);
    reg_read(ADDR_LINK_DR2_MAX);
  endtask

  // R4: register writes during traffic
  task automatic test_config_writes();
    schedule_start(40);
    for (int r = 0; r < 40; r++) begin
      region_of(TRACKS, CLUSTERS);
      queue_paced();
    end
    while (source_trk.size() > TRACKS) begin
      int choice = random_range(0, 6);
      case (choice)
        0: reg_write(ADDR_SEED_PT_MIN, 16'(random_range(0, 400)));
        1: reg_write(ADDR_LINK_DR2_MAX, 16'(random_range(0, 600)));
        2: reg_write(ADDR_LINK_WIN_LO, 16'(random_range(0, 16)));
        3: reg_write(ADDR_LINK_WIN_HI, 16'(random_range(16, 80)));
        4: reg_write(ADDR_ISO_DR2, 16'(random_range(100, 2100)));
        5: reg_write(ADDR_CONE_DR2 + 8'(random_range(0, 15)), 16'(random_range(0, 1200)));
        default: reg_read(8'(random_range(0, 6)));
      endcase
    end
    reg_read(ADDR_STATUS);
    drain(40 * PERIOD + 400);
    reg_read(ADDR_STATUS);
    writes_at_start();
  endtask

  // Writes aimed at the start of a short region, from three edges before the third clk edge
  // after A0 to three after it. The region must use the old value when its start cycle begins
  // before that edge and the new one when it begins after the fourth, and may use either when it
  // begins at the third. Each register changes the tau words of the region.
  task automatic writes_at_start();
    logic [7:0] addresses [4] = '{ADDR_SEED_PT_MIN, ADDR_LINK_DR2_MAX, ADDR_ISO_DR2, ADDR_CONE_DR2 + 8'd6};
    logic [15:0] values [4] = '{16'd60, 16'd10, 16'd100, 16'd200};
    write_config(default_config());
    for (int a = 0; a < 4; a++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        logic [15:0] value = (offset % 2 == 0) ? config_read(default_config(), addresses[a]) : values[a];
        config_t updated = config_write(live_config, addresses[a], value);
        post_version = add_version(updated, cycle);
        cfg_post(1'b1, addresses[a], value);
        wait (requester == CFG_WAIT);
        gen_trk.push_back(object_word(200, 0, 0));
        gen_trk.push_back(object_word(50, 0, 12));
        gen_clu.push_back(object_word(300, 0, 5));
        queue_region(perform_first + offset);
        cfg_wait();
        live_config = updated;
      end
    end
    drain(PERIOD + 400);
  endtask

  // Null, empty and overflowing regions, STATUS, unmapped addresses and mixed region sizes
  task automatic test_limits();
    reg_read(ADDR_ID);
    reg_write(ADDR_ID, 16'h1234);
    reg_read(ADDR_ID);
    reg_read(ADDR_STATUS);
    reg_write(8'h07, 16'hffff);
    reg_read(8'h07);
    reg_write(8'h0f, 16'h0fff);
    reg_read(8'h0f);
    reg_write(8'h20, 16'h00ff);
    reg_read(8'h20);
    reg_read(8'hff);
    reg_read(8'h81);

    // Null and empty regions, with the mixed sizes at the arrival rate
    schedule_start(40);
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    queue_paced();
    region_of(2, 1);
    queue_paced();
    region_of(0, CLUSTERS);
    queue_paced();
    region_of(TRACKS, 0);
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    sprinkle_nulls(20);
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    queue_paced();
    region_of(1, 0);
    queue_paced();
    region_of(TRACKS / 2, CLUSTERS / 2);
    sprinkle_nulls(30);
    queue_paced();
    reg_read(ADDR_STATUS);
    drain(12 * PERIOD + 400);
    reg_read(ADDR_STATUS);

    // Track overflow alone, then both
    region_of(TRACKS + 3, CLUSTERS);
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    queue_paced();
    drain(3 * PERIOD + 400);
    reg_read(ADDR_STATUS);
    region_of(TRACKS, CLUSTERS + 2);
    sprinkle_nulls(10);
    queue_paced();
    drain(2 * PERIOD + 400);
    reg_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 16'h0002);
    reg_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 16'h0004);
    reg_read(ADDR_STATUS);

    // Overflow during traffic, cleared while regions run
    for (int r = 0; r < 8; r++) begin
      region_of((r % 4 == 1) ? TRACKS + 6 : TRACKS, (r % 4 == 3) ? CLUSTERS + 5 : CLUSTERS);
      queue_paced();
    end
    wait_cycles(2 * PERIOD);
    reg_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 16'h0006);
    reg_read(ADDR_STATUS);
    wait_cycles(PERIOD);
    reg_read(ADDR_STATUS);
    drain(10 * PERIOD + 400);
    reg_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 16'h0006);
    reg_read(ADDR_STATUS);

    stream_lead();
    status_at_access();
    cone_table();
  endtask

  // One stream ahead of the other at the arrival rate, by up to and beyond its bank's slack of
  // P - n - 1 cycles (31 for clusters, CLUSTERS + 7 for tracks). Every word but the last is offered
  // as soon as the previous region's last word has gone, so the lead's first words meet the low
  // ready. Lead is positive for clusters ahead. Last words on each stream stay P or more apart,
  // so a growing lead first widens the other stream's spacing, and each region N + 1 sees a low
  // ready for its lead minus that widening minus the slack.
  task automatic stream_lead();
    int leads [18] = '{0, 31, 31, 31, 32, 32, 40, 40, 40, 0, -(CLUSTERS + 7), -(CLUSTERS + 7), -(CLUSTERS + 8),
                       -(CLUSTERS + 8), -(CLUSTERS + 15), -(CLUSTERS + 15), -(CLUSTERS + 15), 0};
    int previous_trk = 0;
    int previous_clu = 0;
    int low_before [2] = ready_low;
    int stall_before [2] = ready_stall;

    schedule_start(120);
    foreach (leads[r]) begin
      int id = next_region;
      int clu_ahead = (leads[r] > 0) ? leads[r] : 0;
      int trk_ahead = (leads[r] < 0) ? -leads[r] : 0;
      int gap = 0;
      if (clu_ahead - previous_clu > gap) gap = clu_ahead - previous_clu;
      if (trk_ahead - previous_trk > gap) gap = trk_ahead - previous_trk;
      next_last_edge += gap;
      region_of(TRACKS, CLUSTERS);
      queue_paced();
      region_on_time[id] = 1'b1;
      foreach (source_trk[i]) begin
        if (int'(source_trk[i].region) == id) source_trk[i].earliest = source_trk[i].last ? source_trk[i].earliest - 32'(trk_ahead) : 0;
      end
      foreach (source_clu[i]) begin
        if (int'(source_clu[i].region) == id) source_clu[i].earliest = source_clu[i].last ? source_clu[i].earliest - 32'(clu_ahead) : 0;
      end
      previous_trk = trk_ahead;
      previous_clu = clu_ahead;
    end
    drain(24 * PERIOD + 400);

    // Low cycles by region: clusters 1, 1, 9 and 9, tracks 1, 1, 8 and 8
    if (ready_low[1] - low_before[1] != 20 || ready_low[0] - low_before[0] != 18) begin
      fail($sformatf("ready low %0d and %0d cycles while one stream led, expected 18 and 20 (tracks, clusters)",
                     ready_low[0] - low_before[0], ready_low[1] - low_before[1]));
    end
    if (ready_stall[0] == stall_before[0] || ready_stall[1] == stall_before[1]) begin
      fail("no word met a low ready while one stream led");
    end
  endtask

  // STATUS shows the state when the core performs the read, not when the port captures it
  task automatic status_at_access();
    int id;
    int event_edge;

    // Busy: a region whose words arrive between the access and the acknowledge
    wait_cycles(20);
    cfg_post(1'b0, ADDR_STATUS, 16'h0000);
    wait (requester == CFG_WAIT);
    gen_trk.push_back(object_word(50, 0, 0));
    gen_clu.push_back(object_word(60, 0, 0));
    queue_region(result_req_edge + 18);
    cfg_wait();
    check_read(ADDR_STATUS, result_rdata, result_req_edge, result_ack_edge);
    if (!quiet_at_request || first_accept_after_request <= result_req_edge + PERFORM_WINDOW
        || first_accept_after_request > result_req_edge + 24) begin
      fail($sformatf("busy window not reached: request %0d, first word %0d", result_req_edge, first_accept_after_request));
    end
    drain(PERIOD + 400);

    // Track overflow: the dropped word arrives after the access and shows in the next read
    for (int i = 0; i < TRACKS + 1; i++) gen_trk.push_back(object_word(30 + i, 5 * i, 0));
    gen_clu.push_back(object_word(100, 0, 0));
    id = next_region;
    queue_region(cycle + 100000);
    wait_cycles(20);
    cfg_post(1'b0, ADDR_STATUS, 16'h0000);
    wait (requester == CFG_WAIT);
    foreach (source_trk[i]) if (int'(source_trk[i].region) == id) source_trk[i].earliest = 32'(result_req_edge + 1);
    foreach (source_clu[i]) if (int'(source_clu[i].region) == id) source_clu[i].earliest = 32'(result_req_edge + 1);
    cfg_wait();
    check_read(ADDR_STATUS, result_rdata, result_req_edge, result_ack_edge);
    event_edge = (overflow_edges[0].size() > 0) ? overflow_edges[0][overflow_edges[0].size() - 1] : -NEVER;
    if (event_edge <= result_req_edge + PERFORM_WINDOW || event_edge > result_req_edge + 30) begin
      fail($sformatf("overflow window not reached: request %0d, dropped word %0d", result_req_edge, event_edge));
    end
    reg_read(ADDR_STATUS);
    drain(PERIOD + 400);
    reg_write(ADDR_STATUS, 16'h0006);
    reg_read(ADDR_STATUS);
  endtask

  // Every signal-cone entry gets its own value, and seeds in every pT bin use it
  task automatic cone_table();
    for (int i = 0; i < 16; i++) reg_write(ADDR_CONE_DR2 + 8'(i), 16'((i << 12) | (100 + 53 * i)));
    for (int i = 0; i < 16; i++) reg_read(ADDR_CONE_DR2 + 8'(i));
    reg_write(ADDR_ISO_DR2, 16'd1200);
    reg_write(ADDR_SEED_PT_MIN, 16'd8);
    reg_read(ADDR_ISO_DR2);
    schedule_start(40);
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 6; k++) begin
        int bin = r * 6 + k;
        int pt = (bin < 15) ? 32 * bin + 16 + r : 32 * 15 + 200 * k;
        gen_trk.push_back(object_word(pt < 8 ? 8 : pt, -400 + 160 * k, -200 + 150 * r));
      end
      for (int i = 0; i < 18; i++) gen_trk.push_back(near_word(random_range(1, 7), -400 + 160 * (i % 6), -200 + 150 * r, 34));
      for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(near_word(random_range(0, 200), -400 + 160 * (j % 6), -200 + 150 * r, 34));
      queue_paced();
    end
    drain(4 * PERIOD + 400);
  endtask

  // Operand order, saturation and ties
  task automatic test_operands();
    config_t c = default_config();

    // Link and isolation at +40 and -40 against a limit of 1000
    c.link_dr2_max = 12'd1000;
    c.iso_dr2 = 12'd1000;
    c.seed_pt_min = 14'd100;
    for (int i = 0; i < 16; i++) c.cone_dr2[i] = 12'd100;
    c.cone_dr2[9] = 12'd1000;
    write_config(c);
    schedule_start(40);
    for (int sign = -1; sign <= 1; sign += 2) begin
      for (int axis = 0; axis < 2; axis++) begin
        int d_eta = (axis == 0) ? 40 * sign : 0;
        int d_phi = (axis == 1) ? 40 * sign : 0;
        // seed at the cluster, a soft track at +-40 that can link, and one in the seed's isolation ring
        gen_clu.push_back(object_word(12, 0, 0));
        gen_trk.push_back(object_word(200, 0, 0));
        gen_trk.push_back(object_word(10, d_eta, d_phi));
        gen_trk.push_back(object_word(20, -100 + d_eta, 100 + d_phi));
        gen_trk.push_back(object_word(150, -100, 100));
        queue_paced();
        // seed exclusion with a radius of 1000 (bin 9), the second track at +-40
        gen_trk.push_back(object_word(300, 200, -200));
        gen_trk.push_back(object_word(250, 200 + d_eta, -200 + d_phi));
        gen_clu.push_back(object_word(60, 200 - d_eta, -200 - d_phi));
        queue_paced();
        // coordinate extremes
        gen_trk.push_back(object_word(400, 511 * sign, -512 * sign));
        gen_trk.push_back(object_word(120, -512 * sign, 511 * sign));
        gen_clu.push_back(object_word(200, 511 * sign - d_eta, -512 * sign + d_phi));
        gen_clu.push_back(object_word(200, -512 * sign, 511 * sign));
        queue_paced();
      end
    end
    drain(14 * PERIOD + 400);

    // Saturation of accumulators and sums, ties, and extreme settings
    c = default_config();
    c.link_win_lo = 8'd0;
    c.link_win_hi = 8'd255;
    c.link_dr2_max = 12'd4095;
    c.iso_dr2 = 12'd4095;
    c.seed_pt_min = 14'd0;
    write_config(c);
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < TRACKS; i++) gen_trk.push_back(object_word(16383 - r * 5000, r * 3, 0));
      for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(object_word(16383, (j % 2) * 2, (j % 3)));
      queue_paced();
    end
    // equal pT seeds and equally distant clusters
    for (int i = 0; i < TRACKS; i++) gen_trk.push_back(object_word(100 + 50 * (i % 3), 30 * (i % 5), 0));
    for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(object_word(150, 30 * (j % 5) + ((j % 2 == 1) ? 3 : -3), 0));
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    queue_paced();
    drain(5 * PERIOD + 400);

    c.link_win_lo = 8'd40;
    c.link_win_hi = 8'd20;
    c.link_dr2_max = 12'd0;
    c.seed_pt_min = 14'd16383;
    c.iso_dr2 = 12'd0;
    write_config(c);
    for (int i = 0; i < TRACKS; i++) gen_trk.push_back(object_word((i < 3) ? 16383 : i, 0, 0));
    for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(object_word(j * 100, 0, 0));
    queue_paced();
    region_of(TRACKS, CLUSTERS);
    queue_paced();
    drain(3 * PERIOD + 400);

    // Every signal-cone bin distinct, seeds on the bin edges
    c = default_config();
    for (int i = 0; i < 16; i++) c.cone_dr2[i] = 12'(30 + 61 * i);
    write_config(c);
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 6; i++) begin
        int bin = r * 4 + (i % 4);
        int pt = (i < 4) ? 32 * bin + ((i % 2 == 0) ? 0 : 31) : ((i == 4) ? 16383 : 32 * 15 + random_range(0, 2000));
        gen_trk.push_back(object_word(pt, -400 + 150 * i, 60 * r));
      end
      for (int i = 0; i < 18; i++) gen_trk.push_back(near_word(random_range(0, 19), -400 + 150 * (i % 6), 60 * r, 40));
      for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(near_word(random_range(0, 300), -400 + 150 * (j % 6), 60 * r, 40));
      queue_paced();
    end
    drain(5 * PERIOD + 400);

    c = default_config();
    c.link_dr2_max = 12'd0;
    c.link_win_lo = 8'd16;
    c.link_win_hi = 8'd16;
    write_config(c);
    for (int i = 0; i < TRACKS; i++) gen_trk.push_back(object_word(100 * (i % 4), 10 * (i % 4), -5 * (i % 4)));
    for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(object_word(100 * (j % 4), 10 * (j % 4), -5 * (j % 4)));
    queue_paced();
    drain(2 * PERIOD + 400);

    saturation_sweep();
    exclusion_sweep();
  endtask

  // Differences of 23 to 41 in either sign and axis, for linking, seed exclusion and both cone orders.
  // Three groups a region, far apart: seed S, a softer track E at S plus the difference, and a
  // cluster at S that E can link to (S is outside its pT window).
  task automatic saturation_sweep();
    config_t c = default_config();
    int cases [$];

    c.link_dr2_max = 12'd1000;
    c.iso_dr2 = 12'd1500;
    c.seed_pt_min = 14'd100;
    c.cone_dr2[15] = 12'd1000;
    c.cone_dr2[9] = 12'd800;
    write_config(c);
    for (int axis = 0; axis < 2; axis++) begin
      for (int d = 23; d <= 41; d++) begin
        cases.push_back(axis * 1000 + d);
        cases.push_back(axis * 1000 - d);
      end
    end
    schedule_start(40);
    while (cases.size() > 0) begin
      for (int g = 0; g < 3 && cases.size() > 0; g++) begin
        int code = cases.pop_front();
        int axis = (code > 500) ? 1 : 0;
        int d = code - axis * 1000;
        int centre = -300 + 300 * g;
        gen_trk.push_back(object_word(1000 - 10 * g, centre, centre));
        gen_trk.push_back(object_word(300 - 10 * g, centre + ((axis == 0) ? d : 0), centre + ((axis == 1) ? d : 0)));
        gen_clu.push_back(object_word(200, centre, centre));
      end
      queue_paced();
    end
    drain(30 * PERIOD + 400);
  endtask

  // Seed exclusion just inside the clamp. Five leader and follower pairs a region, far apart, with the
  // follower 25 to 31 away from its leader in one axis and every list index taking a follower at least once
  // per sign and axis. A radius of 1000 excludes every follower (961 at most), while a difference
  // clamped to -32 (1024) would leave it to become the next seed ahead of the next leader.
  task automatic exclusion_sweep();
    config_t c = default_config();

    c.seed_pt_min = 14'd100;
    for (int i = 0; i < 16; i++) c.cone_dr2[i] = 12'd1000;
    write_config(c);
    schedule_start(40);
    for (int variant = 0; variant < 4; variant++) begin
      int axis = variant % 2;
      int sign = (variant < 2) ? -1 : 1;
      for (int r = 0; r < 5; r++) begin
        logic [63:0] slots [TRACKS];
        for (int i = 0; i < TRACKS; i++) slots[i] = near_word(random_range(1, 60), 450, -450, 20);
        for (int g = 0; g < 5; g++) begin
          int follower = (5 * r + g) % TRACKS;
          int leader = (follower + 12) % TRACKS;
          int d = sign * (25 + (5 * r + g) % 7);
          int eta = -400 + 120 * g;
          int phi = -300 + 100 * g;
          slots[leader] = object_word(2000 - 200 * g, eta, phi);
          slots[follower] = object_word(1900 - 200 * g, eta + ((axis == 0) ? d : 0), phi + ((axis == 1) ? d : 0));
        end
        foreach (slots[i]) gen_trk.push_back(slots[i]);
        gen_clu.push_back(object_word(300, -400, -300));
        queue_paced();
      end
    end
    drain(22 * PERIOD + 400);
  endtask

  // Random sizes, bubbles, queued regions and configuration writes
  task automatic test_random();
    gap_percent = 15;
    schedule_start(40);
    for (int r = 0; r < 40; r++) begin
      int tracks = (random_range(0, 3) == 0) ? random_range(0, TRACKS + 3) : TRACKS;
      int clusters = (random_range(0, 3) == 0) ? random_range(0, CLUSTERS + 2) : CLUSTERS;
      region_of(tracks, clusters);
      if (random_range(0, 3) == 0) sprinkle_nulls(10);
      if (random_range(0, 4) == 0) queue_region(0);
      else begin
        next_last_edge += random_range(0, 20);
        queue_paced();
      end
    end
    while (source_trk.size() > TRACKS) begin
      case (random_range(0, 5))
        0: reg_write(ADDR_SEED_PT_MIN, 16'(random_range(0, 200)));
        1: reg_write(ADDR_LINK_DR2_MAX, 16'(random_range(20, 400)));
        2: reg_write(ADDR_CONE_DR2 + 8'(random_range(0, 15)), 16'(random_range(20, 600)));
        3: reg_write(ADDR_ISO_DR2, 16'(random_range(300, 1500)));
        default: reg_read(8'(random_range(0, 31)));
      endcase
    end
    drain(40 * PERIOD + 800);
  endtask

  // ------------------------------------------------------------------
  initial begin : main
    live_config = default_config();
    void'(add_version(live_config, -NEVER));
    version_sure[0] = -NEVER;
    reset_falls.push_back(0);
    reset_rises.push_back(NEVER);
    rng_state = 32'h2545f491 ^ 32'(test_name.len() * 7919);
    for (int i = 0; i < test_name.len(); i++) rng_state = (rng_state << 5) ^ (rng_state >> 27) ^ 32'(test_name[i]);
    if (rng_state == 0) rng_state = 32'h1;

    // The core reset run powers up with both resets at their minimum, the core released first
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "core_reset") begin
      core_reset_count = 4;
      cfg_reset_count = 4;
    end

    wait (cfg_rst_n && rst_n);
    reset_rises[0] = rise_e3;
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "saturated": test_saturated();
      "partial": test_partial();
      "idle": test_idle();
      "seeds": test_seeds();
      "sparse": test_sparse();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "config_writes": test_config_writes();
      "limits": test_limits();
      "operands": test_operands();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (tau_buffer.size() != 0) fail("tau words left over at the end");
    if (verbose) $display("ready low %0d and %0d cycles, words held off %0d and %0d cycles (tracks, clusters)",
                          ready_low[0], ready_low[1], ready_stall[0], ready_stall[1]);
    $display("checked %0d regions, %0d errors", regions_checked, errors);
    if (errors == 0 && (regions_checked > 0 || test_name == "idle")) begin
      $display("BENCH PASS");
    end else begin
      if (regions_checked == 0) $display("no region was checked");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
