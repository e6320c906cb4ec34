`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_lane_area_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam int MARKER_PERIOD = 128;
  localparam int BLOCK = 16;
  localparam int BEAMS = 4;
  localparam int RING = 1024;
  localparam int GO_SPACING = 8;
  localparam int PSUM_DELAY = 24;
  localparam int GOS = 64;
  // A word sent this long ago is in the buffer and known to the reader.
  localparam real SETTLE_NS = 200.0;
  localparam real RESET_NS = 200.0;  // the specification's minimum
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam int WEIGHT_TIMEOUT = 8000;
  localparam bit [7:0] START_SHIFTS = 8'hAA;
  // A hunt within 5 cycles of a go cuts the reading of its instant short.
  localparam int HUNT_SPOIL = 6;
  // No marker may be sent this close to a hunt or to the end of a reset, so
  // that the marker of the first release after it is known.
  localparam real MARKER_MARGIN_NS = 150.0;

  // AGC SHIFT TIMING AT THE PORT
  // The last word of an instant leaves the buffer 5 cycles after its go at the
  // port: the go is registered at the pin, the head moves in the next cycle and
  // the three reads follow. A block's decision must apply within 8 cycles of
  // that, and stat_agc_shift is registered at its pin, so the new shifts may
  // reach the port at most 14 cycles after the go of the block's last instant.
  // The low-power revision shows them after exactly SHIFT_DELAY cycles, and the
  // area-recovered revision must keep that cycle.
  localparam int SHIFT_DELAY = 12;
  localparam int SHIFT_LIMIT = 14;
  localparam int HUNT_SHIFT_DELAY = 3;   // from dsk_hunt high at the port
  localparam int RESET_SHIFT_DELAY = 1;  // from core_rst_n low at the port

  // TESTS
  localparam int AGC_EXTREMES = 0;
  localparam int MAC_EXTREMES = 1;
  localparam int AGC_SPACING = 2;
  localparam int AGC_HUNT = 3;
  localparam int AGC_RESET = 4;

  // RUN SETTINGS
  string test_name = "agc_extremes";
  int test_kind = AGC_EXTREMES;
  int seed_value = 1;
  real core_period = 7.518;
  real lane_period = 20.0;
  real lane_phase = 3.3;
  real run_limit_ns = 1000000.0;

  // PORTS
  bit core_clk = 1'b0;
  bit lane_clk = 1'b0;
  bit core_rst_n = 1'b1;
  bit lane_rst_n = 1'b1;
  bit [31:0] lane_data = 32'd0;
  bit [3:0] lane_k = 4'd1;
  bit dsk_go = 1'b0;
  bit dsk_hunt = 1'b0;
  bit slot_strobe = 1'b0;
  bit [3:0] slot_beam_set = 4'd0;
  bit slot_swap = 1'b0;
  bit wgt_req = 1'b0;
  bit wgt_we = 1'b0;
  bit [1:0] wgt_bank = 2'd0;
  bit [7:0] wgt_addr = 8'd0;
  bit [31:0] wgt_wdata = 32'd0;
  bit [3:0] wgt_strb = 4'd0;
  wire dsk_ready;
  wire dsk_marker;
  wire dsk_fault;
  wire wgt_ack;
  wire [31:0] wgt_rdata;
  wire psum_valid;
  wire [2:0] psum_beam;
  wire [23:0] psum_re;
  wire [23:0] psum_im;
  wire [3:0] psum_exp;
  wire stat_overflow;
  wire stat_underflow;
  wire stat_aligned;
  wire [7:0] stat_agc_shift;
  wire [2:0] scan_out;

  larch_lane dut (
    .core_clk(core_clk),
    .lane_clk(lane_clk),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n),
    .lane_data(lane_data),
    .lane_k(lane_k),
    .dsk_ready(dsk_ready),
    .dsk_marker(dsk_marker),
    .dsk_fault(dsk_fault),
    .dsk_go(dsk_go),
    .dsk_hunt(dsk_hunt),
    .slot_strobe(slot_strobe),
    .slot_beam_set(slot_beam_set),
    .slot_swap(slot_swap),
    .wgt_req(wgt_req),
    .wgt_we(wgt_we),
    .wgt_bank(wgt_bank),
    .wgt_addr(wgt_addr),
    .wgt_wdata(wgt_wdata),
    .wgt_strb(wgt_strb),
    .wgt_ack(wgt_ack),
    .wgt_rdata(wgt_rdata),
    .psum_valid(psum_valid),
    .psum_beam(psum_beam),
    .psum_re(psum_re),
    .psum_im(psum_im),
    .psum_exp(psum_exp),
    .stat_overflow(stat_overflow),
    .stat_underflow(stat_underflow),
    .stat_aligned(stat_aligned),
    .stat_agc_shift(stat_agc_shift),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(3'd0),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic note_error();
    errors++;
    if (errors >= 12) begin
      finish_bench();
    end
  endtask

  // RANDOM NUMBERS
  bit [31:0] rng_state = 32'd0;
  bit [31:0] lane_rng = 32'd0;

  function automatic bit [31:0] rnd();
    rng_state = hash32(rng_state + 32'h9E3779B9);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // CLOCKS
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(lane_phase);
    forever begin
      lane_clk = 1'b1;
      #(lane_period / 2.0);
      lane_clk = 1'b0;
      #(lane_period / 2.0);
    end
  end

  // SAMPLE PATTERNS
  // Blocks start at a marked instant, so an instant's number gives its place
  // in its block and the block's place in the marker period.

  // Blocks of exactly 2^20 - 1, 2^20, 2^22 - 1 and 2^22 in I*I + Q*Q. With the
  // full-scale blocks, the squares, powers and running sums of the blocks at
  // 2^20 and 2^22 set every bit that those values can hold, so that a dropped
  // bit lowers the decision of some block.
  localparam int EXACT_I [4][16] = '{
    '{-130, -13, -23, -204, -163, 52, -95, -98, 310, 725, 52, -86, -29, -108, -29, -14},
    '{-2, 60, 0, 363, 210, -78, 24, 725, 153, -59, 0, 18, -35, -81, 23, 50},
    '{-306, -151, 0, 143, 704, -436, 152, 336, -59, 10, 314, 21, -203, 185, -293, -18},
    '{-4, -3, -18, -4, -7, 25, 2, -15, -2047, 1, 3, -6, 8, 0, 7, 15}
  };
  localparam int EXACT_Q [4][16] = '{
    '{-44, -37, 49, -49, -68, -179, 57, -98, 160, 0, -76, 126, -14, 401, -107, -137},
    '{-12, -80, 513, 0, -104, 83, 23, 0, -7, -57, 33, -11, 54, -5, -12, 57},
    '{-299, -285, 1449, 69, -557, 39, -48, -149, -106, -76, -528, 91, -43, -41, 229, -13},
    '{-3, -1, 2, -3, 5, 11, 1, 1, 0, -2, -13, -3, 6, 45, -5, 2}
  };
  localparam longint EXACT_POWER [4] = '{64'd1048575, 64'd1048576, 64'd4194303, 64'd4194304};
  localparam int EXTREME_DECISION [8] = '{0, 1, 1, 2, 2, 2, 2, 2};

  // Levels of the spacing runs by antenna and block: antenna 3 alone changes
  // its decision at five block ends of the eight, antenna 0 alone at the rest.
  localparam int SPACING_LEVEL [4][8] = '{
    '{1, 1, 0, 0, 2, 2, 1, 1},
    '{1, 1, 1, 1, 1, 1, 1, 1},
    '{1, 1, 1, 1, 1, 1, 1, 1},
    '{1, 2, 2, 0, 0, 1, 1, 2}
  };

  // Corners: 0 is 2047 + 2047j, 1 is 2047 - 2048j, 2 is -2048 + 2047j, 3 is
  // -2048 - 2048j.
  function automatic void corner_sample(int corner, output int i, output int q);
    i = corner[1] ? -2048 : 2047;
    q = corner[0] ? -2048 : 2047;
  endfunction

  // Power levels whose blocks take shift 0, 1 and 2. Every sample ends in
  // binary 11, so that each shift changes its windowed value.
  function automatic void level_sample(int level, int k, int antenna, output int i, output int q);
    if (level == 0) begin
      i = 127 + 4 * (k % 8) + 4 * antenna;
      q = -129 - 4 * (k / 4);
    end else if (level == 1) begin
      i = 307 - 4 * (k % 8) + 4 * antenna;
      q = 259 - 4 * (k / 4);
    end else begin
      i = 703 + 4 * k + 4 * antenna;
      q = 4 * k - 645;
    end
  endfunction

  // Patterns 0 to 3 are the exact blocks, 4 all -2048, 5 all 2047, 6 the
  // corners in turn, 7 a single -2048 (exactly 2^22).
  function automatic void extreme_sample(int pattern, int k, output int i, output int q);
    i = 0;
    q = 0;
    if (pattern < 4) begin
      i = EXACT_I[pattern][k];
      q = EXACT_Q[pattern][k];
    end else if (pattern == 4) begin
      corner_sample(3, i, q);
    end else if (pattern == 5) begin
      corner_sample(0, i, q);
    end else if (pattern == 6) begin
      corner_sample((k + 1) % 4, i, q);
    end else if (k == 0) begin
      i = -2048;
    end
  endfunction

  // Corners throughout, but for quiet blocks that give some antennas shift 1
  // (block 2) or 0 (blocks 4 and 6) in the block after. Each corner block
  // opens with all four antennas at one corner, -2048 - 2048j first.
  function automatic void mac_sample(int position, int k, int antenna, output int i, output int q);
    i = 0;
    q = 0;
    if (position == 2 && antenna % 2 == 0) begin
      if (k < 2) begin
        i = 512;
        q = 512;
      end
    end else if ((position == 4 && antenna % 2 == 1) || position == 6) begin
      if (k == 0) begin
        i = 600;
        q = 600;
      end
    end else if (k < 4) begin
      corner_sample((k + 3) % 4, i, q);
    end else begin
      corner_sample((k + (k / 4) * antenna + antenna) % 4, i, q);
    end
  endfunction

  function automatic int intended_decision(int position, int antenna);
    case (test_kind)
      AGC_EXTREMES: return EXTREME_DECISION[(position + 3 * antenna) % 8];
      AGC_SPACING: return SPACING_LEVEL[antenna][position];
      MAC_EXTREMES: begin
        if (position == 2 && antenna % 2 == 0) return 1;
        if ((position == 4 && antenna % 2 == 1) || position == 6) return 0;
        return 2;
      end
      default: return (position == 0) ? 0 : (position + antenna) % 3;
    endcase
  endfunction

  // The hunt and reset runs open each marker period with a block of 2^20 - 1
  // on every antenna, so that any sample of an earlier instant counted in it
  // raises its decision from 0 to 1.
  function automatic void sample(longint n, int antenna, output int i, output int q);
    int position;
    int k;
    position = int'((n % MARKER_PERIOD) / BLOCK);
    k = int'(n % BLOCK);
    case (test_kind)
      AGC_EXTREMES: extreme_sample((position + 3 * antenna) % 8, k, i, q);
      MAC_EXTREMES: mac_sample(position, k, antenna, i, q);
      AGC_SPACING: level_sample(SPACING_LEVEL[antenna][position], k, antenna, i, q);
      default: begin
        if (position == 0) begin
          i = EXACT_I[0][(k + 5 * antenna) % BLOCK];
          q = EXACT_Q[0][(k + 5 * antenna) % BLOCK];
        end else begin
          level_sample((position + antenna) % 3, k, antenna, i, q);
        end
      end
    endcase
  endfunction

  function automatic bit [31:0] instant_word(longint n, int word);
    bit [95:0] vector;
    int i;
    int q;
    vector = '0;
    for (int a = 0; a < 4; a++) begin
      sample(n, a, i, q);
      vector[24 * a +: 12] = i[11:0];
      vector[24 * a + 12 +: 12] = q[11:0];
    end
    return vector[32 * word +: 32];
  endfunction

  // Block powers of one marker period against the decisions that the run
  // needs.
  task automatic check_patterns();
    longint power;
    int i;
    int q;
    for (int pattern = 0; pattern < 4; pattern++) begin
      power = 0;
      for (int k = 0; k < BLOCK; k++) begin
        power += longint'(EXACT_I[pattern][k]) * EXACT_I[pattern][k] + longint'(EXACT_Q[pattern][k]) * EXACT_Q[pattern][k];
      end
      if (power != EXACT_POWER[pattern]) begin
        `TB_ERROR(("ERROR bench: exact block %0d sums to %0d, not %0d", pattern, power, EXACT_POWER[pattern]))
      end
    end
    for (int position = 0; position < MARKER_PERIOD / BLOCK; position++) begin
      for (int a = 0; a < 4; a++) begin
        power = 0;
        for (int k = 0; k < BLOCK; k++) begin
          sample(longint'(BLOCK * position + k), a, i, q);
          if (i < -2048 || i > 2047 || q < -2048 || q > 2047) begin
            `TB_ERROR(("ERROR bench: sample %0d %0d out of range", i, q))
          end
          power += longint'(i) * i + longint'(q) * q;
        end
        if (agc_shift(power) != intended_decision(position, a)) begin
          `TB_ERROR(("ERROR bench: block %0d of antenna %0d has power %0d, decision %0d, not %0d", position, a, power,
                     agc_shift(power), intended_decision(position, a)))
        end
      end
    end
  endtask

  // LANE SOURCE
  // The lane source, deskew master and weight port repeat those of the locked
  // partition benches, whose tasks live inside their modules and cannot be
  // shared. Instant n's words are due on a real-time schedule at
  // 46.08 Mword/s, with idle words in between at random.
  bit src_run = 1'b0;
  real t_origin = 0.0;
  longint first_instant = 0;
  longint next_word = 0;
  longint marker_sent_for = -1;
  longint inst_tag [RING];
  real inst_marker_time [RING];
  real inst_done_time [RING];

  function automatic real word_due(longint word);
    return t_origin + real'(word - 3 * first_instant) * WORD_NS;
  endfunction

  function automatic bit marked(longint n);
    return (n % MARKER_PERIOD) == 0;
  endfunction

  // Time at which the last word of instant n was sent, or -1.
  function automatic real done_time(longint n);
    if (n < 0 || inst_tag[n % RING] != n) return -1.0;
    return inst_done_time[n % RING];
  endfunction

  function automatic real marker_time(longint n);
    if (n < 0 || inst_tag[n % RING] != n) return -1.0;
    return inst_marker_time[n % RING];
  endfunction

  function automatic bit settled(longint n);
    return done_time(n) >= 0.0 && done_time(n) < $realtime - SETTLE_NS;
  endfunction

  task automatic open_instant(longint n);
    if (inst_tag[n % RING] != n) begin
      inst_tag[n % RING] = n;
      inst_marker_time[n % RING] = -1.0;
      inst_done_time[n % RING] = -1.0;
    end
  endtask

  task automatic send_idle();
    bit [31:0] r;
    lane_rng = hash32(lane_rng ^ 32'h2545F491);
    r = lane_rng;
    lane_data <= #(LANE_DRIVE_NS) {r[31:8], 8'hBC};
    lane_k <= #(LANE_DRIVE_NS) (r[9:8] == 2'd0) ? 4'b1111 : 4'b0001;
  endtask

  task automatic lane_step();
    real now;
    longint k;
    longint n;
    int w;
    real due;
    now = $realtime;
    if (!src_run) begin
      send_idle();
      return;
    end
    k = next_word;
    n = k / 3;
    w = int'(k % 3);
    due = word_due(k);
    lane_rng = hash32(lane_rng + 32'h7F4A7C15);
    if (now < due || (now < due + WORD_NS && lane_rng[3:0] == 4'd0)) begin
      send_idle();
      return;
    end
    if (w == 0 && marked(n) && marker_sent_for != n) begin
      open_instant(n);
      inst_marker_time[n % RING] = now;
      marker_sent_for = n;
      lane_data <= #(LANE_DRIVE_NS) {lane_rng[31:8], 8'h7C};
      lane_k <= #(LANE_DRIVE_NS) lane_rng[5] ? 4'b0001 : 4'b1000;
      return;
    end
    open_instant(n);
    if (w == 2) inst_done_time[n % RING] = now;
    lane_data <= #(LANE_DRIVE_NS) instant_word(n, w);
    lane_k <= #(LANE_DRIVE_NS) 4'b0000;
    next_word = k + 1;
  endtask

  always @(posedge lane_clk) lane_step();

  task automatic start_lane();
    first_instant = 3 * MARKER_PERIOD - 40 + rnd_range(0, 20);
    t_origin = $realtime + 100.0;
    next_word = 3 * first_instant;
    src_run = 1'b1;
  endtask

  // WEIGHTS
  bit [31:0] wmem [2][256];

  function automatic int weight_index(int half, int beam_set, int beam_in_mac, int antenna);
    return (half << 7) | (beam_set << 3) | (beam_in_mac << 2) | antenna;
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] word;
    word = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) word[8 * b +: 8] = data[8 * b +: 8];
    end
    return word;
  endfunction

  // Exponent codes of the multiplier runs; codes 14 and 15 act as 13.
  localparam int MAC_EXPONENT [8] = '{13, 15, 14, 0, 7, 12, 1, 5};

  // The AGC runs take large weights with exponents 0 to 3, so that a changed
  // window changes every beam. The multiplier runs take full-scale corners:
  // half 0, beam set 0 has the widest case on beams 0 to 2 (codes 13, 15 and
  // 14), and every other word a corner and exponent by its place.
  function automatic bit [31:0] weight_value(int half, int beam_set, int beam, int antenna);
    bit [31:0] draw;
    bit [11:0] re;
    bit [11:0] im;
    bit [3:0] code;
    int corner;
    draw = mix(32'(seed_value), 32'(16 * half + beam_set), 32'(beam), 32'(antenna));
    if (test_kind != MAC_EXTREMES) begin
      re = {draw[11], ~draw[11], draw[9:0]};
      im = {draw[23], ~draw[23], draw[21:12]};
      return {draw[31:28], 2'b00, draw[25:24], im, re};
    end
    if (half == 0 && beam_set == 0 && beam < 3) begin
      corner = (beam == 2) ? 0 : 3;
      code = (beam == 0) ? 4'd13 : ((beam == 1) ? 4'd15 : 4'd14);
    end else begin
      corner = (antenna + beam + beam_set + 2 * half) % 4;
      code = 4'(MAC_EXPONENT[(beam + antenna + beam_set + half) % 8]);
    end
    re = corner[1] ? 12'h800 : 12'h7FF;
    im = corner[0] ? 12'h800 : 12'h7FF;
    return {draw[31:28], code, im, re};
  endfunction

  // PARTIAL SUM MODEL
  function automatic bit [7:0] block_decisions(longint first);
    longint power [4];
    int i;
    int q;
    bit [7:0] value;
    for (int a = 0; a < 4; a++) power[a] = 0;
    for (longint n = first; n < first + BLOCK; n++) begin
      for (int a = 0; a < 4; a++) begin
        sample(n, a, i, q);
        power[a] += longint'(i) * i + longint'(q) * q;
      end
    end
    for (int a = 0; a < 4; a++) value[2 * a +: 2] = 2'(agc_shift(power[a]));
    return value;
  endfunction

  function automatic bit [7:0] block_shifts(longint base, longint block);
    if (block == 0) return START_SHIFTS;
    return block_decisions(base + BLOCK * (block - 1));
  endfunction

  function automatic void expected_psum(longint n, bit [7:0] shifts, int half, int beam_set, int beam, output longint re,
                                        output longint im, output int exponent, output longint sum_re,
                                        output longint sum_im);
    int i;
    int q;
    int xi;
    int xq;
    int shift;
    bit [31:0] word;
    int wr;
    int wi;
    int we;
    sum_re = 0;
    sum_im = 0;
    for (int a = 0; a < 4; a++) begin
      sample(n, a, i, q);
      shift = int'(shifts[2 * a +: 2]);
      xi = window(i, shift);
      xq = window(q, shift);
      word = wmem[beam / 2][weight_index(half, beam_set, beam % 2, a)];
      wr = sext12(word[11:0]);
      wi = sext12(word[23:12]);
      we = (word[27:24] > 4'd13) ? 13 : int'(word[27:24]);
      sum_re += longint'(xi * wr - xq * wi) <<< (shift + we);
      sum_im += longint'(xi * wi + xq * wr) <<< (shift + we);
    end
    exponent = partial_exponent(sum_re, sum_im);
    re = saturate24(sum_re >>> exponent);
    im = saturate24(sum_im >>> exponent);
  endfunction

  // Corner pairs of sample and weight at total exponent 15, by antenna.
  bit corner_pairs [4][4][4];
  int widest_checks = 0;

  task automatic note_corners(longint n, bit [7:0] shifts, int half, int beam_set, int beam);
    int i;
    int q;
    int sample_corner;
    int weight_corner;
    bit [31:0] word;
    for (int a = 0; a < 4; a++) begin
      sample(n, a, i, q);
      word = wmem[beam / 2][weight_index(half, beam_set, beam % 2, a)];
      if (shifts[2 * a +: 2] != 2'd2 || word[27:24] < 4'd13) continue;
      if (!((i == 2047 || i == -2048) && (q == 2047 || q == -2048))) continue;
      if (!((word[11:0] == 12'h7FF || word[11:0] == 12'h800) && (word[23:12] == 12'h7FF || word[23:12] == 12'h800))) continue;
      sample_corner = 2 * int'(i < 0) + int'(q < 0);
      weight_corner = 2 * int'(word[11]) + int'(word[23]);
      corner_pairs[a][sample_corner][weight_corner] = 1'b1;
    end
  endtask

  // AGC SHIFTS AT THE PORT
  // Expected stat_agc_shift in every cycle: a block's decision from
  // SHIFT_DELAY cycles after the go of its last instant, the start shifts from
  // HUNT_SHIFT_DELAY cycles after a hunt (which drops every decision still to
  // come) and from RESET_SHIFT_DELAY cycles after a core reset. An event's
  // block is given by its first instant, or -1 for the start shifts.
  bit [7:0] shifts_now = START_SHIFTS;
  longint event_cycle [16];
  bit [7:0] event_value [16];
  longint event_block [16];
  int event_count = 0;
  int decision_checks = 0;
  bit extreme_seen [4][8];
  longint trial_base = -1;
  bit trial_decided = 1'b0;

  task automatic schedule_shifts(longint c, bit [7:0] value, longint first);
    if (event_count == 16) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too many shift events", $realtime))
      return;
    end
    event_cycle[event_count] = c;
    event_value[event_count] = value;
    event_block[event_count] = first;
    event_count++;
  endtask

  task automatic cancel_shifts(longint c);
    int kept;
    kept = 0;
    for (int j = 0; j < event_count; j++) begin
      if (event_cycle[j] < c) begin
        event_cycle[kept] = event_cycle[j];
        event_value[kept] = event_value[j];
        event_block[kept] = event_block[j];
        kept++;
      end
    end
    event_count = kept;
  endtask

  task automatic apply_event();
    longint first;
    int position;
    shifts_now = event_value[0];
    first = event_block[0];
    if (first >= 0) begin
      decision_checks++;
      position = int'((first % MARKER_PERIOD) / BLOCK);
      for (int a = 0; a < 4; a++) extreme_seen[a][(position + 3 * a) % 8] = 1'b1;
      if (first == trial_base) trial_decided = 1'b1;
    end
    for (int j = 1; j < event_count; j++) begin
      event_cycle[j - 1] = event_cycle[j];
      event_value[j - 1] = event_value[j];
      event_block[j - 1] = event_block[j];
    end
    event_count--;
  endtask

  // DESKEW MASTER
  // The bench takes the top's part for one lane: a go every 8 cycles at most,
  // at a marker before the first go after a hunt, and a hunt while dsk_fault
  // is high. It samples the outputs just after each rising edge, so it sees
  // them in the same cycle as the top does, and drives its inputs 1 ns after
  // the edge: a signal driven in cycle c is at the port in cycle c. A trial
  // arms a hunt or a core reset at an offset from the go of one instant.
  longint cycle = 0;
  bit master_on = 1'b0;
  bit hold_go = 1'b0;
  longint hold_at = -1;
  bit lockstep = 1'b0;
  longint since_go = 0;
  longint last_go = -100;
  longint last_hunt = -100;
  longint last_reset = -100;
  real realign_time = 0.0;
  int reset_cycles = 27;

  longint trial_instant = -1;
  int trial_offset = 0;
  bit trial_reset = 1'b0;
  longint trial_go = -1;
  longint hunt_at = -1;
  longint reset_at = -1;
  longint release_at = -1;

  // Gos since the last core reset: cycle, released instant and weight
  // context. An instant of -1 is not checked.
  longint go_cycle [GOS];
  longint go_instant [GOS];
  int go_half [GOS];
  int go_set [GOS];
  int go_count = 0;

  bit head_known = 1'b0;
  longint head = 0;
  longint base = 0;
  int active_half = 0;
  int active_set = 0;
  bit strobe_pending = 1'b0;
  longint strobe_cycle = 0;
  int pending_half = 0;
  int pending_set = 0;

  // Counters of what was checked
  int releases = 0;
  int psum_checks = 0;
  int shift_checks = 0;
  int lost_alignments = 0;

  function automatic int psum_go(longint c, output int beam);
    for (int j = 0; j < GOS; j++) begin
      if (j < go_count && c >= go_cycle[j] + PSUM_DELAY && c < go_cycle[j] + PSUM_DELAY + BEAMS) begin
        beam = int'(c - go_cycle[j] - PSUM_DELAY);
        return j;
      end
    end
    beam = 0;
    return -1;
  endfunction

  function automatic longint go_cycle_of(longint n);
    for (int j = 0; j < GOS; j++) begin
      if (j < go_count && go_instant[j] == n) return go_cycle[j];
    end
    return -1;
  endfunction

  // A strobe at the port before the cycle of a go applies at that go.
  task automatic record_go(longint c, longint instant);
    int j;
    if (strobe_pending && strobe_cycle < c) begin
      active_half = pending_half;
      active_set = pending_set;
      strobe_pending = 1'b0;
    end
    j = go_count % GOS;
    go_cycle[j] = c;
    go_instant[j] = instant;
    go_half[j] = active_half;
    go_set[j] = active_set;
    go_count++;
    if (instant >= 0 && (instant - base) % BLOCK == BLOCK - 1) begin
      schedule_shifts(c + SHIFT_DELAY, block_decisions(instant - (BLOCK - 1)), instant - (BLOCK - 1));
    end
  endtask

  task automatic spoil_recent_gos(int span);
    for (int j = 0; j < GOS; j++) begin
      if (j < go_count && go_cycle[j] > cycle - span && go_instant[j] >= 0) go_instant[j] = -1;
    end
  endtask

  // The first release after a hunt or reset is the first marked instant whose
  // marker the lane sent after it.
  task automatic resolve_base();
    longint m;
    m = ((next_word / 3) / MARKER_PERIOD) * MARKER_PERIOD;
    while (m >= 0 && marker_time(m) < 0.0) m -= MARKER_PERIOD;
    while (m - MARKER_PERIOD >= 0 && marker_time(m - MARKER_PERIOD) >= realign_time) m -= MARKER_PERIOD;
    if (m < 0 || marker_time(m) < realign_time) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a hunt, with no marker sent since %0.1f ns", $realtime,
                 realign_time))
    end
    for (longint k = m - MARKER_PERIOD; k <= m; k += MARKER_PERIOD) begin
      if (k >= 0 && marker_time(k) >= 0.0 && marker_time(k) > realign_time - MARKER_MARGIN_NS
          && marker_time(k) < realign_time + MARKER_MARGIN_NS) begin
        `TB_ERROR(("%0.1f ns ERROR bench: marker %0d sent at %0.1f ns, too close to the hunt or reset at %0.1f ns",
                   $realtime, k, marker_time(k), realign_time))
      end
    end
    base = m;
    head = m;
    head_known = 1'b1;
  endtask

  task automatic check_psum(longint c);
    int j;
    int beam;
    longint re;
    longint im;
    int exponent;
    longint sum_re;
    longint sum_im;
    bit [7:0] shifts;
    j = psum_go(c, beam);
    if (j < 0) begin
      if (psum_valid !== 1'b0) begin
        `TB_ERROR(("%0.1f ns ERROR psum_valid %b in cycle %0d, with no go 24 to 27 cycles before", $realtime, psum_valid, c))
      end
      return;
    end
    if (psum_valid !== 1'b1 || psum_beam !== 3'(beam)) begin
      `TB_ERROR(("%0.1f ns ERROR psum_valid %b, psum_beam %0d in cycle %0d, %0d cycles after a go: expected beam %0d",
                 $realtime, psum_valid, psum_beam, c, c - go_cycle[j], beam))
      return;
    end
    if (go_instant[j] < 0) return;
    shifts = block_shifts(base, (go_instant[j] - base) / BLOCK);
    expected_psum(go_instant[j], shifts, go_half[j], go_set[j], beam, re, im, exponent, sum_re, sum_im);
    psum_checks++;
    if (sum_im == (64'sd1 <<< 38)) widest_checks++;
    if (test_kind == MAC_EXTREMES) note_corners(go_instant[j], shifts, go_half[j], go_set[j], beam);
    if (psum_re !== re[23:0] || psum_im !== im[23:0] || psum_exp !== 4'(exponent)) begin
      `TB_ERROR(("%0.1f ns ERROR partial sum of instant %0d (block %0d, shifts %h) beam %0d, half %0d, beam set %0d: %h %h exp %0d, expected %h %h exp %0d",
                 $realtime, go_instant[j], (go_instant[j] - base) / BLOCK, shifts, beam, go_half[j], go_set[j], psum_re,
                 psum_im, psum_exp, re[23:0], im[23:0], exponent))
    end
  endtask

  task automatic check_shifts(longint c);
    while (event_count > 0 && event_cycle[0] <= c) apply_event();
    shift_checks++;
    if (stat_agc_shift !== shifts_now) begin
      `TB_ERROR(("%0.1f ns ERROR stat_agc_shift %h in cycle %0d, expected %h (%0d cycles after the last go, %0d after the last hunt, %0d after the last reset)",
                 $realtime, stat_agc_shift, c, shifts_now, c - last_go, c - last_hunt, c - last_reset))
    end
  endtask

  task automatic check_outputs(longint c);
    if (!core_rst_n) begin
      if (c > last_reset + 1 && (dsk_ready !== 1'b0 || psum_valid !== 1'b0 || wgt_ack !== 1'b0)) begin
        `TB_ERROR(("%0.1f ns ERROR dsk_ready %b, psum_valid %b, wgt_ack %b during core reset", $realtime, dsk_ready,
                   psum_valid, wgt_ack))
      end
      check_shifts(c);
      return;
    end
    if (wgt_ack !== 1'b1 && wgt_rdata !== 32'd0) begin
      `TB_ERROR(("%0.1f ns ERROR wgt_rdata %h while wgt_ack is low", $realtime, wgt_rdata))
    end
    check_psum(c);
    check_shifts(c);
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    last_reset = cycle;
    go_count = 0;
    lockstep = 1'b0;
    head_known = 1'b0;
    strobe_pending = 1'b0;
    active_half = 0;
    active_set = 0;
    hunt_at = -1;
    event_count = 0;
    schedule_shifts(cycle + RESET_SHIFT_DELAY, START_SHIFTS, -1);
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    last_reset = cycle;
    realign_time = $realtime;
  endtask

  initial begin
    bit go_now;
    bit hunt_now;
    bit reset_now;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(SAMPLE_NS);
      if (master_on) check_outputs(cycle);
      go_now = 1'b0;
      hunt_now = 1'b0;
      reset_now = 1'b0;
      since_go++;
      if (master_on && core_rst_n) begin
        if (dsk_fault === 1'b1) begin
          if (lockstep) lost_alignments++;
          hunt_now = 1'b1;
        end else if (hunt_at == cycle) begin
          hunt_now = 1'b1;
        end else if (!hold_go && !(head_known && head == hold_at) && since_go >= GO_SPACING && dsk_ready === 1'b1
                     && (lockstep || dsk_marker === 1'b1)) begin
          go_now = 1'b1;
        end
        reset_now = reset_at == cycle;
      end
      if (go_now && lockstep && head_known && head == trial_instant) begin
        trial_go = cycle;
        trial_instant = -1;
        if (trial_reset) begin
          reset_at = cycle + trial_offset;
          reset_now = trial_offset == 0;
        end else begin
          hunt_at = cycle + trial_offset;
          hunt_now = trial_offset == 0;
        end
      end
      if (go_now) begin
        if (hunt_now || reset_now) begin
          record_go(cycle, -1);
        end else begin
          if (!lockstep) resolve_base();
          record_go(cycle, head);
          head++;
          lockstep = 1'b1;
        end
        releases++;
        since_go = 0;
        last_go = cycle;
      end
      if (hunt_now) begin
        spoil_recent_gos(HUNT_SPOIL);
        lockstep = 1'b0;
        since_go = 0;
        last_hunt = cycle;
        head_known = 1'b0;
        realign_time = $realtime;
        cancel_shifts(cycle + HUNT_SHIFT_DELAY);
        schedule_shifts(cycle + HUNT_SHIFT_DELAY, START_SHIFTS, -1);
      end
      #(DRIVE_NS - SAMPLE_NS);
      dsk_go = go_now;
      dsk_hunt = hunt_now;
      if (reset_now) begin
        assert_core_reset();
        release_at = cycle + reset_cycles;
        reset_at = -1;
      end else if (release_at == cycle) begin
        release_core_reset();
        release_at = -1;
      end
    end
  end

  // WATCHDOG
  always begin
    #(1000.0);
    if ($realtime > run_limit_ns) begin
      `TB_ERROR(("%0.1f ns ERROR watchdog: run limit reached", $realtime))
      finish_bench();
    end
  end

  // WAITING
  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_releases(int count);
    int target;
    target = releases + count;
    while (releases < target) @(posedge core_clk);
  endtask

  task automatic wait_aligned();
    longint start;
    start = cycle;
    while (!(lockstep && head_known)) begin
      @(posedge core_clk);
      if (cycle > start + 6000) begin
        `TB_ERROR(("%0.1f ns ERROR no release from a marker within 6000 cycles", $realtime))
        return;
      end
    end
  endtask

  // WEIGHT PORT
  // An access holds wgt_req until wgt_ack and then a few cycles more, checking
  // that ack and read data hold; ack must fall once req has fallen.
  task automatic weight_access(bit we, int bank, int address, bit [31:0] data, bit [3:0] strb, output bit [31:0] read_data);
    int waited;
    int extra;
    bit [31:0] held;
    read_data = 32'd0;
    @(posedge core_clk);
    #(DRIVE_NS);
    wgt_we = we;
    wgt_bank = 2'(bank);
    wgt_addr = 8'(address);
    wgt_wdata = data;
    wgt_strb = strb;
    wgt_req = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      #(SAMPLE_NS);
      waited++;
    end while (wgt_ack !== 1'b1 && waited < WEIGHT_TIMEOUT);
    if (wgt_ack !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR weight access to bank %0d word %0d not acknowledged", $realtime, bank, address))
      #(DRIVE_NS - SAMPLE_NS);
      wgt_req = 1'b0;
      return;
    end
    if (we) wmem[bank][address] = merge_bytes(wmem[bank][address], data, strb);
    held = wgt_rdata;
    extra = rnd_range(0, 2);
    for (int j = 0; j < extra; j++) begin
      @(posedge core_clk);
      #(SAMPLE_NS);
      if (wgt_ack !== 1'b1 || wgt_rdata !== held) begin
        `TB_ERROR(("%0.1f ns ERROR wgt_ack or wgt_rdata changed while wgt_req was high", $realtime))
      end
    end
    read_data = held;
    #(DRIVE_NS - SAMPLE_NS);
    wgt_req = 1'b0;
    wgt_wdata = rnd();
    wgt_addr = 8'(rnd());
    waited = 0;
    do begin
      @(posedge core_clk);
      #(SAMPLE_NS);
      waited++;
    end while (wgt_ack !== 1'b0 && waited < 4);
    if (wgt_ack !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR wgt_ack still high 4 cycles after wgt_req fell", $realtime))
    end
  endtask

  task automatic weight_write(int bank, int address, bit [31:0] data, bit [3:0] strb);
    bit [31:0] unused;
    weight_access(1'b1, bank, address, data, strb, unused);
  endtask

  task automatic weight_check(int bank, int address);
    bit [31:0] data;
    weight_access(1'b0, bank, address, 32'd0, 4'd0, data);
    if (data !== wmem[bank][address]) begin
      `TB_ERROR(("%0.1f ns ERROR weight bank %0d word %0d reads %h, expected %h", $realtime, bank, address, data,
                 wmem[bank][address]))
    end
  endtask

  // The multiplier runs write each word over a random one in two halves by
  // byte enables.
  task automatic load_weights();
    int halves;
    int sets;
    int address;
    bit [31:0] value;
    halves = (test_kind == MAC_EXTREMES) ? 2 : 1;
    sets = (test_kind == MAC_EXTREMES) ? 4 : 1;
    for (int half = 0; half < halves; half++) begin
      for (int beam_set = 0; beam_set < sets; beam_set++) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          for (int a = 0; a < 4; a++) begin
            address = weight_index(half, beam_set, beam % 2, a);
            value = weight_value(half, beam_set, beam, a);
            if (test_kind == MAC_EXTREMES) begin
              weight_write(beam / 2, address, rnd(), 4'hF);
              weight_write(beam / 2, address, value, 4'b0101);
              weight_write(beam / 2, address, value, 4'b1010);
              weight_check(beam / 2, address);
            end else begin
              weight_write(beam / 2, address, value, 4'hF);
            end
          end
        end
      end
    end
  endtask

  task automatic power_up();
    for (int pulse = 0; pulse < 2; pulse++) begin
      lane_rst_n = 1'b0;
      core_rst_n = 1'b0;
      wait_ns(RESET_NS);
      @(posedge core_clk);
      #(DRIVE_NS);
      core_rst_n = 1'b1;
      lane_rst_n = 1'b1;
      wait_ns(200.0);
    end
    last_reset = cycle;
    master_on = 1'b1;
  endtask

  task automatic start_traffic();
    power_up();
    load_weights();
    start_lane();
    wait_aligned();
  endtask

  // A slot strobe in a gap between gos.
  task automatic strobe(int half, int beam_set);
    hold_go = 1'b1;
    wait_cycles(12);
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b1;
    slot_beam_set = 4'(beam_set);
    slot_swap = half != active_half;
    strobe_pending = 1'b1;
    strobe_cycle = cycle;
    pending_half = half;
    pending_set = beam_set;
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    slot_beam_set = 4'(rnd());
    slot_swap = rnd() % 2 == 0;
    wait_cycles(4);
    hold_go = 1'b0;
  endtask

  // TESTS
  // Three marker periods of the extreme blocks, every antenna taking each
  // pattern in turn.
  task automatic test_agc_extremes();
    start_traffic();
    wait_releases(3 * MARKER_PERIOD + 4);
    wait_cycles(PSUM_DELAY + SHIFT_DELAY);
  endtask

  // Full-scale corners through every weight context, back to the widest case
  // of half 0, beam set 0 at every fourth strobe.
  task automatic test_mac_extremes();
    int context_half [8] = '{1, 0, 1, 0, 1, 0, 1, 0};
    int context_set [8] = '{2, 1, 3, 0, 0, 3, 1, 2};
    start_traffic();
    for (int j = 0; j < 24; j++) begin
      wait_releases(18);
      strobe(context_half[j % 8], context_set[j % 8]);
    end
    wait_releases(20);
    wait_cycles(PSUM_DELAY + SHIFT_DELAY);
  endtask

  // Before each block end, gos are held until the instants around it wait in
  // the buffer, so that the block's last instant and the next one go 8 cycles
  // apart. The partial sums check that the instant before the boundary takes
  // the old window and the one after it the new one, and the shifts at the
  // port check the cycle.
  int spaced = 0;
  int antenna3_only = 0;
  int antenna0_only = 0;
  int retries = 0;

  function automatic bit window_matters(longint n, bit [7:0] right, bit [7:0] wrong, int half, int beam_set);
    longint re [2];
    longint im [2];
    int exponent [2];
    longint sum_re;
    longint sum_im;
    for (int beam = 0; beam < BEAMS; beam++) begin
      expected_psum(n, right, half, beam_set, beam, re[0], im[0], exponent[0], sum_re, sum_im);
      expected_psum(n, wrong, half, beam_set, beam, re[1], im[1], exponent[1], sum_re, sum_im);
      if (re[0] != re[1] || im[0] != im[1] || exponent[0] != exponent[1]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_agc_spacing();
    longint last;
    longint before_go;
    longint after_go;
    bit [7:0] old_shifts;
    bit [7:0] new_shifts;
    bit [7:0] changed;
    start_traffic();
    while (spaced + retries < 3 * MARKER_PERIOD / BLOCK) begin
      last = base + BLOCK * ((head - base + 3) / BLOCK + 1) - 1;
      hold_at = last - 2;
      while (!settled(last + 2)) @(posedge core_clk);
      hold_at = -1;
      while (!(head_known && head > last + 2)) @(posedge core_clk);
      before_go = go_cycle_of(last);
      after_go = go_cycle_of(last + 1);
      if (before_go < 0 || after_go != before_go + GO_SPACING) begin
        retries++;
        continue;
      end
      old_shifts = block_shifts(base, (last - base) / BLOCK);
      new_shifts = block_shifts(base, (last - base) / BLOCK + 1);
      changed = old_shifts ^ new_shifts;
      if (!window_matters(last, old_shifts, new_shifts, 0, 0) || !window_matters(last + 1, new_shifts, old_shifts, 0, 0)) begin
        `TB_ERROR(("%0.1f ns ERROR bench: instants %0d and %0d give the same partial sums under shifts %h and %h",
                   $realtime, last, last + 1, old_shifts, new_shifts))
      end
      if (changed[7:6] != 2'd0 && changed[5:0] == 6'd0) antenna3_only++;
      if (changed[1:0] != 2'd0 && changed[7:2] == 6'd0) antenna0_only++;
      spaced++;
    end
    wait_cycles(PSUM_DELAY + SHIFT_DELAY);
  endtask

  // A hunt or a core reset at each offset from the go of an instant, 17 (the
  // last of a block) or 12 before the next marker. The first release after it
  // must be that marker, with the start shifts meanwhile, and the decision of
  // the block that it opens must count no earlier sample.
  int trials = 0;

  task automatic interrupt_trial(bit use_reset, int offset, bit block_end);
    longint marker;
    longint target;
    longint start;
    marker = ((head + 24) / MARKER_PERIOD + 1) * MARKER_PERIOD;
    target = marker - (block_end ? 17 : 12);
    trial_offset = offset;
    trial_reset = use_reset;
    trial_go = -1;
    hold_at = target + 1;
    trial_instant = target;
    start = cycle;
    while (trial_go < 0 && cycle < start + 4000) @(posedge core_clk);
    if (trial_go < 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: no go of instant %0d", $realtime, target))
      return;
    end
    while (cycle <= trial_go + offset + (use_reset ? reset_cycles : 0)) @(posedge core_clk);
    hold_at = -1;
    wait_aligned();
    if (base != marker) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a %s %0d cycles after the go of instant %0d at marker %0d, expected %0d",
                 $realtime, use_reset ? "core reset" : "hunt", offset, target, base, marker))
    end
    trial_base = base;
    trial_decided = 1'b0;
    wait_releases(2 * BLOCK);
    wait_cycles(PSUM_DELAY);
    if (!trial_decided) begin
      `TB_ERROR(("%0.1f ns ERROR bench: the block at marker %0d was not decided", $realtime, base))
    end
    trials++;
  endtask

  task automatic test_interrupts(bit use_reset);
    start_traffic();
    wait_releases(8);
    for (int offset = 0; offset < 12; offset++) begin
      for (int block_end = 0; block_end < 2; block_end++) begin
        interrupt_trial(use_reset, offset, block_end[0]);
      end
    end
  endtask

  // SUMMARY
  task automatic summary();
    int pairs;
    int patterns;
    $display("%0.1f ns: %0d releases, %0d partial sums, %0d decisions and %0d shift values checked", $realtime, releases,
             psum_checks, decision_checks, shift_checks);
    if (psum_checks < 500) begin
      `TB_ERROR(("%0.1f ns ERROR bench: only %0d partial sums checked", $realtime, psum_checks))
    end
    if (lost_alignments > 0) begin
      `TB_ERROR(("%0.1f ns ERROR %0d hunts on dsk_fault in lockstep", $realtime, lost_alignments))
    end
    case (test_kind)
      AGC_EXTREMES: begin
        patterns = 0;
        for (int a = 0; a < 4; a++) for (int p = 0; p < 8; p++) patterns += int'(extreme_seen[a][p]);
        $display("%0d of 32 antenna and pattern pairs decided", patterns);
        if (patterns < 32) begin
          `TB_ERROR(("%0.1f ns ERROR bench: %0d of 32 antenna and pattern pairs decided", $realtime, patterns))
        end
      end
      MAC_EXTREMES: begin
        pairs = 0;
        for (int a = 0; a < 4; a++) for (int s = 0; s < 4; s++) for (int w = 0; w < 4; w++) pairs += int'(corner_pairs[a][s][w]);
        $display("%0d partial sums at the widest case, %0d of 64 corner pairs at total exponent 15", widest_checks, pairs);
        if (widest_checks < 2 || pairs < 64) begin
          `TB_ERROR(("%0.1f ns ERROR bench: %0d widest cases and %0d of 64 corner pairs", $realtime, widest_checks, pairs))
        end
      end
      AGC_SPACING: begin
        $display("%0d block ends at 8-cycle spacing (%0d repeated): %0d with antenna 3 alone changing, %0d with antenna 0 alone",
                 spaced, retries, antenna3_only, antenna0_only);
        if (antenna3_only < 10 || antenna0_only < 6) begin
          `TB_ERROR(("%0.1f ns ERROR bench: too few block ends at 8-cycle spacing", $realtime))
        end
      end
      default: begin
        $display("%0d trials", trials);
        if (trials < 24) begin
          `TB_ERROR(("%0.1f ns ERROR bench: %0d of 24 trials", $realtime, trials))
        end
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    rng_state = hash32(32'(seed_value) ^ 32'h0BAD5EED);
    lane_rng = hash32(32'(seed_value) ^ 32'h55AA55AA);
    lane_phase = 1.0 + real'(rnd_range(0, 180)) / 10.0;
    reset_cycles = int'(RESET_NS / core_period) + 1;
    for (int j = 0; j < RING; j++) begin
      inst_tag[j] = -1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        wmem[bank][address] = 32'd0;
      end
    end
    $display("larch_lane_area_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
    case (test_name)
      "agc_extremes": test_kind = AGC_EXTREMES;
      "mac_extremes": test_kind = MAC_EXTREMES;
      "agc_spacing": test_kind = AGC_SPACING;
      "agc_hunt": test_kind = AGC_HUNT;
      "agc_reset": test_kind = AGC_RESET;
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
        finish_bench();
      end
    endcase
    if (SHIFT_DELAY > SHIFT_LIMIT) begin
      `TB_ERROR(("ERROR bench: shifts expected %0d cycles after the go, beyond %0d", SHIFT_DELAY, SHIFT_LIMIT))
    end
    check_patterns();
    clocks_on = 1'b1;
    case (test_kind)
      AGC_EXTREMES: test_agc_extremes();
      MAC_EXTREMES: test_mac_extremes();
      AGC_SPACING: test_agc_spacing();
      AGC_HUNT: test_interrupts(1'b0);
      default: test_interrupts(1'b1);
    endcase
    summary();
    finish_bench();
  end

endmodule
