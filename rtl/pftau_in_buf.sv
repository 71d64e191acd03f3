// Double-buffered input stream. Each accepted word is registered at the port
// and written one cycle later into the bank being filled, at the next object
// index, so null words and objects past CAPACITY take no slot. A bank that holds
// a complete region stays full until the start pulse has played it out, one
// object a cycle, and the port stalls while the next bank to fill is still full.
module pftau_in_buf
  import pftau_pkg::*;
#(
  parameter int CAPACITY = TRACKS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic                  in_last,

  input  logic                  start,
  output logic                  region_ready,
  output logic                  busy,
  output logic                  overflow,
  output logic [INDEX_BITS-1:0] count,

  output logic                  out_valid,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [PT_BITS-1:0]    out_pt,
  output logic [COORD_BITS-1:0] out_eta,
  output logic [COORD_BITS-1:0] out_phi
);

  localparam int OBJECT_BITS = PT_BITS + 2 * COORD_BITS;

  // Port handshake
  logic ready_reg;
  logic accept;
  logic is_object;
  logic has_room;

  assign in_ready = ready_reg & ~rst;
  assign accept = in_valid & in_ready;
  assign is_object = accept & ~in_data[WORD_NULL_BIT];

  // Bank state
  logic                  write_bank;
  logic                  read_bank;
  logic                  play_bank;
  logic [1:0]            full;
  logic [INDEX_BITS-1:0] fill_count [2];
  logic                  region_open;
  logic                  waiting_reg;

  assign has_room = fill_count[write_bank] < INDEX_BITS'(CAPACITY);

  // Play-out state
  logic                  read_enable;
  logic [INDEX_BITS-1:0] read_index;
  logic                  fetch_valid;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  read_done;

  assign read_done = read_enable & (read_index + 1'b1 >= count);

  // Next bank occupancy
  logic [1:0] full_next;
  logic       write_bank_next;
  logic       read_bank_next;

  always_comb begin
    full_next = full;
    if (accept && in_last) begin
      full_next[write_bank] = 1'b1;
    end
    if (start && fill_count[read_bank] == '0) begin
      full_next[read_bank] = 1'b0;
    end
    if (read_done) begin
      full_next[play_bank] = 1'b0;
    end
  end

  assign write_bank_next = write_bank ^ (accept & in_last);
  assign read_bank_next = read_bank ^ start;

  // Port stage and bank control
  logic store;
  logic store_reg;
  logic overflow_reg;

  assign store = is_object & has_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b1;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      full <= '0;
      region_open <= 1'b0;
      waiting_reg <= 1'b0;
      store_reg <= 1'b0;
      overflow_reg <= 1'b0;
    end else begin
      full <= full_next;
      write_bank <= write_bank_next;
      read_bank <= read_bank_next;
      ready_reg <= ~full_next[write_bank_next];
      waiting_reg <= full_next[read_bank_next];

      if (accept) begin
        region_open <= ~in_last;
      end

      store_reg <= store;
      overflow_reg <= is_object & ~has_room;
    end
  end

  // Fill counts, moved by an accepted word or the end of a play-out
  logic fill_clk;

  pftau_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (accept | read_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (rst) begin
      fill_count[0] <= '0;
      fill_count[1] <= '0;
    end else begin
      if (store) begin
        fill_count[write_bank] <= fill_count[write_bank] + 1'b1;
      end

      // A bank is emptied as its play-out ends
      if (read_done) begin
        fill_count[play_bank] <= '0;
      end
    end
  end

  // Port data and store address, clocked only for a word that is stored
  // The data is masked with the neighbour's valid, because idle words on the bus would
  // otherwise toggle the master latches of the stopped flops.
  logic                   port_clk;
  logic [OBJECT_BITS-1:0] port_data;
  logic [OBJECT_BITS-1:0] port_word;
  logic [5:0]             store_address;

  assign port_data = in_data[OBJECT_BITS-1:0] & {OBJECT_BITS{in_valid}};

  pftau_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (store),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= port_data;
    store_address <= {write_bank, fill_count[write_bank]};
  end

  // The word just accepted with last already makes its bank ready. The start
  // that follows plays it out one cycle later, after its store.
  assign region_ready = waiting_reg | (accept & in_last);

  assign busy = region_open | (|full) | fetch_valid;
  assign overflow = overflow_reg;

  // Region count
  logic count_clk;

  pftau_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= fill_count[read_bank];
    end
  end

  // Play-out reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      if (start) begin
        read_enable <= fill_count[read_bank] != '0;
      end else if (read_done) begin
        read_enable <= 1'b0;
      end
    end
  end

  // Play-out indices, clocked from the start pulse to the last read
  logic play_clk;

  pftau_clock_gate u_play_gate (
    .clk         (clk),
    .enable      (start | read_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (play_clk)
  );

  always_ff @(posedge play_clk) begin
    if (rst) begin
      play_bank <= 1'b0;
      read_index <= '0;
      fetch_index <= '0;
    end else begin
      fetch_index <= read_index;
      if (start) begin
        play_bank <= read_bank;
        read_index <= '0;
      end else if (read_enable && !read_done) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Bank memory
  logic [63:0] read_word;

  pftau_sram_64x64 u_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   ({play_bank, read_index}),
    .rdata   (read_word),
    .wen     (store_reg),
    .waddr   (store_address),
    .wdata   ({{(64 - OBJECT_BITS){1'b0}}, port_word})
  );

  // Play-out registers
  logic out_clk;

  pftau_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_index <= fetch_index;
    out_pt <= read_word[WORD_PT_LSB +: PT_BITS];
    out_eta <= read_word[WORD_ETA_LSB +: COORD_BITS];
    out_phi <= read_word[WORD_PHI_LSB +: COORD_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fetch_valid;
    end
  end

  // Bits outside the object fields
  logic unused_bits;

  assign unused_bits = ^{in_data[WORD_NULL_BIT-1:OBJECT_BITS], read_word[63:OBJECT_BITS]};

  // Assertions judge only once a reset has acted, since registers start random
  localparam logic [7:0] ARMED = 8'hA5;
  logic [7:0] armed_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_code <= ARMED;
    end
  end

  // Starts only come for a complete bank
  always_ff @(posedge clk) begin
    if (!rst && armed_code == ARMED && start) begin
      assert (full[read_bank]) else $error("start without a complete region");
    end
  end

endmodule
