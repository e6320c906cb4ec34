`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_lane_hold_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam int MARKER_PERIOD = 128;
  localparam int BEAMS = 4;
  localparam int RING = 1024;
  localparam int GO_SPACING = 8;
  localparam int PSUM_DELAY = 24;
  localparam int GOS = 64;
  localparam int WRITES = 256;
  localparam real RESET_NS = 200.0;  // the specification's minimum
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam int WEIGHT_TIMEOUT = 8000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  // Gos held this long leave about three instants waiting, enough for gos
  // 8 cycles apart around the instant that a trial aims at.
  localparam int HOLD_CYCLES = 28;
  // A check of a word written this recently counts as a check of the write.
  localparam int FRESH_CYCLES = 400;
  localparam int CANDIDATES = 4;

  // RUN SETTINGS
  string test_name = "traffic";
  int seed_value = 1;
  real core_period = 7.518;
  real lane_period = 20.0;
  real lane_phase = 3.3;
  bit [31:0] sample_seed = 32'd1;
  real run_limit_ns = 3000000.0;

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

  // LANE SOURCE
  // Instant n's words are due on a real-time schedule at 46.08 Mword/s, with
  // idle words in between at random.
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
    lane_data <= #(LANE_DRIVE_NS) lane_word(PROFILE_MIXED, sample_seed, n, 0, w);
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

  // WEIGHT MIRROR
  // wmem holds every acknowledged write. The log keeps each write with the
  // word before and after it, the cycle in which its request was first high
  // at the port and the cycle in which the bench first saw wgt_ack.
  bit [31:0] wmem [2][256];
  int log_count = 0;
  int log_bank [WRITES];
  int log_address [WRITES];
  bit [31:0] log_old [WRITES];
  bit [31:0] log_new [WRITES];
  longint log_request [WRITES];
  longint log_ack [WRITES];

  // Bank address of a weight, as the specification gives it.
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

  // PARTIAL SUM MODEL
  longint shift_base = -1;
  longint shift_block = -1;
  int shift_of [4];

  task automatic block_shifts(longint base, longint block);
    longint power [4];
    int i;
    int q;
    if (base == shift_base && block == shift_block) return;
    shift_base = base;
    shift_block = block;
    for (int a = 0; a < 4; a++) begin
      power[a] = 0;
      shift_of[a] = 2;
    end
    if (block == 0) return;
    /*verilator unroll_disable*/
    for (longint n = base + 16 * (block - 1); n < base + 16 * block; n++) begin
      for (int a = 0; a < 4; a++) begin
        raw_sample(PROFILE_MIXED, sample_seed, n, a, i, q);
        power[a] += longint'(i) * i + longint'(q) * q;
      end
    end
    for (int a = 0; a < 4; a++) begin
      shift_of[a] = agc_shift(power[a]);
    end
  endtask

  // Words that the instant of go g may use at one bank address: the word as
  // every write acknowledged before g left it, then, in order, the word after
  // each later write whose request came while the instant was in progress
  // (before its last partial sum). Writes go one at a time, so those
  // acknowledged before g come first in the log.
  bit [31:0] candidate [4][CANDIDATES];
  int candidate_count [4];

  task automatic gather_candidates(int antenna, int bank, int address, longint g, output bit fresh);
    bit have;
    int first;
    int e;
    have = 1'b0;
    fresh = 1'b0;
    candidate[antenna][0] = wmem[bank][address];
    candidate_count[antenna] = 1;
    first = (log_count > WRITES) ? log_count - WRITES : 0;
    for (int k = first; k < log_count; k++) begin
      e = k % WRITES;
      if (log_bank[e] == bank && log_address[e] == address) begin
        if (!have) candidate[antenna][0] = log_old[e];
        have = 1'b1;
        if (log_ack[e] < g) begin
          candidate[antenna][0] = log_new[e];
          fresh = log_ack[e] > g - FRESH_CYCLES && log_old[e][27:0] != log_new[e][27:0];
        end else if (log_request[e] < g + PSUM_DELAY + BEAMS) begin
          if (candidate_count[antenna] == CANDIDATES) begin
            `TB_ERROR(("%0.1f ns ERROR bench: more than %0d writes to bank %0d word %0d in one instant", $realtime,
                       CANDIDATES - 1, bank, address))
          end else begin
            candidate[antenna][candidate_count[antenna]] = log_new[e];
            candidate_count[antenna]++;
          end
        end
      end
    end
    if (candidate_count[antenna] > 1) fresh = 1'b0;
  endtask

  // Checks the partial sum at the ports against every allowed choice of words.
  // Returns the first choice's figures for messages.
  task automatic match_psum(longint n, longint base, longint g, int half, int beam_set, int beam, output bit ok,
                            output bit fresh, output bit ambiguous, output longint re, output longint im,
                            output int exponent);
    int i;
    int q;
    int xi [4];
    int xq [4];
    bit word_fresh;
    bit [31:0] word;
    int wr;
    int wi;
    int we;
    longint term_re [4][CANDIDATES];
    longint term_im [4][CANDIDATES];
    longint acc_re;
    longint acc_im;
    longint try_re;
    longint try_im;
    int try_exp;
    int choices;
    int rest;
    int pick;
    block_shifts(base, (n - base) / 16);
    fresh = 1'b0;
    ambiguous = 1'b0;
    choices = 1;
    for (int a = 0; a < 4; a++) begin
      raw_sample(PROFILE_MIXED, sample_seed, n, a, i, q);
      xi[a] = window(i, shift_of[a]);
      xq[a] = window(q, shift_of[a]);
      gather_candidates(a, beam / 2, weight_index(half, beam_set, beam % 2, a), g, word_fresh);
      fresh = fresh | word_fresh;
      ambiguous = ambiguous | (candidate_count[a] > 1);
      choices *= candidate_count[a];
      for (int k = 0; k < candidate_count[a]; k++) begin
        word = candidate[a][k];
        wr = sext12(word[11:0]);
        wi = sext12(word[23:12]);
        we = (word[27:24] > 4'd13) ? 13 : int'(word[27:24]);
        term_re[a][k] = longint'(xi[a] * wr - xq[a] * wi) <<< (shift_of[a] + we);
        term_im[a][k] = longint'(xi[a] * wi + xq[a] * wr) <<< (shift_of[a] + we);
      end
    end
    ok = 1'b0;
    re = 0;
    im = 0;
    exponent = 0;
    for (int c = 0; c < choices; c++) begin
      rest = c;
      acc_re = 0;
      acc_im = 0;
      for (int a = 0; a < 4; a++) begin
        pick = rest % candidate_count[a];
        rest = rest / candidate_count[a];
        acc_re += term_re[a][pick];
        acc_im += term_im[a][pick];
      end
      try_exp = partial_exponent(acc_re, acc_im);
      try_re = saturate24(acc_re >>> try_exp);
      try_im = saturate24(acc_im >>> try_exp);
      if (c == 0) begin
        re = try_re;
        im = try_im;
        exponent = try_exp;
      end
      if (psum_re === try_re[23:0] && psum_im === try_im[23:0] && psum_exp === 4'(try_exp)) ok = 1'b1;
    end
  endtask

  // DESKEW MASTER
  // The bench takes the top's part for one lane: a go every 8 cycles at most,
  // at a marker before the first go after a hunt, and a hunt while dsk_fault
  // is high. It samples the outputs just after each rising edge, so it sees
  // them in the same cycle as the top does, and drives its inputs 1 ns after
  // the edge: a signal driven in cycle c is at the port in cycle c.
  longint cycle = 0;
  bit master_on = 1'b0;
  bit hold_go = 1'b0;
  bit lockstep = 1'b0;
  longint since_go = 0;
  longint last_go = -100;
  longint last_hunt = -100;
  longint last_reset = -100;
  longint go_total = 0;
  real hunt_time = 0.0;

  // Gos since the last core reset: cycle, released instant and weight
  // context. An instant of -1 is not checked; -2 is not yet resolved.
  longint go_cycle [GOS];
  longint go_instant [GOS];
  int go_half [GOS];
  int go_set [GOS];
  int go_count = 0;

  bit head_known = 1'b0;
  longint head = 0;
  longint base = 0;
  bit resolving = 1'b0;
  int resolve_go = 0;
  int active_half = 0;
  int active_set = 0;
  bit strobe_pending = 1'b0;
  longint strobe_cycle = 0;
  bit pending_swap = 1'b0;
  int pending_set = 0;

  // Counters of what was checked
  int releases = 0;
  int psum_checks = 0;
  int fresh_checks = 0;
  int ambiguous_checks = 0;
  int read_checks = 0;
  int lost_alignments = 0;

  // The go, if any, whose partial sums are due in cycle c.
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

  // A strobe at the port before the cycle of a go applies at that go. The
  // bench drives no strobe in the cycle of a go.
  task automatic record_go(longint c, longint instant);
    int j;
    if (strobe_pending && strobe_cycle < c) begin
      active_half = active_half ^ int'(pending_swap);
      active_set = pending_set;
      strobe_pending = 1'b0;
    end
    j = go_count % GOS;
    go_cycle[j] = c;
    go_instant[j] = instant;
    go_half[j] = active_half;
    go_set[j] = active_set;
    go_count++;
    go_total++;
  endtask

  // A hunt within 5 cycles of a go cuts the reading of its instant short.
  localparam int HUNT_SPOIL = 6;

  task automatic spoil_recent_gos(int span);
    for (int j = 0; j < GOS; j++) begin
      if (j < go_count && go_cycle[j] > cycle - span && go_instant[j] >= 0) go_instant[j] = -1;
    end
  endtask

  task automatic check_psum(longint c);
    int j;
    int beam;
    longint re;
    longint im;
    int exponent;
    bit ok;
    bit fresh;
    bit ambiguous;
    string choice;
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
    if (go_instant[j] == -2 && beam == 0) begin
      resolve_first(j);
    end
    if (go_instant[j] < 0) return;
    match_psum(go_instant[j], base, go_cycle[j], go_half[j], go_set[j], beam, ok, fresh, ambiguous, re, im, exponent);
    psum_checks++;
    if (fresh) fresh_checks++;
    if (ambiguous) ambiguous_checks++;
    if (!ok) begin
      choice = ambiguous ? " or a mix with words written during the instant" : "";
      `TB_ERROR(("%0.1f ns ERROR partial sum of instant %0d beam %0d (go in cycle %0d, half %0d, beam set %0d): %h %h exp %0d, expected %h %h exp %0d%s",
                 $realtime, go_instant[j], beam, go_cycle[j], go_half[j], go_set[j], psum_re, psum_im, psum_exp,
                 re[23:0], im[23:0], exponent, choice))
    end
  endtask

  // The first go after a hunt released a marked instant; the partial sums of
  // beam 0 tell which of the markers that the lane sent since then.
  task automatic resolve_first(int j);
    longint m;
    longint re;
    longint im;
    int exponent;
    longint found;
    bit ok;
    bit fresh;
    bit ambiguous;
    found = -1;
    m = ((next_word / 3) / MARKER_PERIOD) * MARKER_PERIOD;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4 && found < 0 && m >= 0; k++) begin
      if (marker_time(m) >= 0.0) begin
        match_psum(m, m, go_cycle[j], go_half[j], go_set[j], 0, ok, fresh, ambiguous, re, im, exponent);
        if (ok) found = m;
      end
      m -= MARKER_PERIOD;
    end
    if (found < 0) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a hunt (go in cycle %0d) matches no marked instant", $realtime,
                 go_cycle[j]))
      go_instant[j] = -1;
      resolving = 1'b0;
      return;
    end
    if (marker_time(found) < hunt_time - 200.0) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a hunt at marker %0d, sent at %0.1f ns, before the hunt", $realtime,
                 found, marker_time(found)))
    end
    base = found;
    head = found;
    for (int k = 0; k < go_count - resolve_go; k++) begin
      if (go_instant[(resolve_go + k) % GOS] == -2) begin
        go_instant[(resolve_go + k) % GOS] = head;
        head++;
      end
    end
    head_known = 1'b1;
    resolving = 1'b0;
  endtask

  task automatic check_outputs(longint c);
    if (!core_rst_n) begin
      if (c > last_reset + 1 && (dsk_ready !== 1'b0 || psum_valid !== 1'b0 || wgt_ack !== 1'b0)) begin
        `TB_ERROR(("%0.1f ns ERROR dsk_ready %b, psum_valid %b, wgt_ack %b during core reset", $realtime, dsk_ready,
                   psum_valid, wgt_ack))
      end
      return;
    end
    if (wgt_ack !== 1'b1 && wgt_rdata !== 32'd0) begin
      `TB_ERROR(("%0.1f ns ERROR wgt_rdata %h while wgt_ack is low", $realtime, wgt_rdata))
    end
    check_psum(c);
  endtask

  initial begin
    bit go_now;
    bit hunt_now;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(SAMPLE_NS);
      if (master_on) check_outputs(cycle);
      go_now = 1'b0;
      hunt_now = 1'b0;
      since_go++;
      if (master_on && core_rst_n) begin
        if (dsk_fault === 1'b1) begin
          hunt_now = 1'b1;
        end else if (!hold_go && since_go >= GO_SPACING && dsk_ready === 1'b1 && (lockstep || dsk_marker === 1'b1)) begin
          go_now = 1'b1;
        end
      end
      if (hunt_now) begin
        if (!dsk_hunt) hunt_time = $realtime;
        if (lockstep) lost_alignments++;
        spoil_recent_gos(HUNT_SPOIL);
        lockstep = 1'b0;
        since_go = 0;
        last_hunt = cycle;
        head_known = 1'b0;
        resolving = 1'b0;
      end
      if (go_now) begin
        if (!lockstep) begin
          resolving = 1'b1;
          resolve_go = go_count;
          record_go(cycle, -2);
        end else if (resolving) begin
          record_go(cycle, -2);
        end else begin
          record_go(cycle, head_known ? head : -1);
          if (head_known) head++;
        end
        releases++;
        lockstep = 1'b1;
        since_go = 0;
        last_go = cycle;
      end
      #(DRIVE_NS - SAMPLE_NS);
      dsk_go = go_now;
      dsk_hunt = hunt_now;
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

  // To the drive time of cycle c.
  task automatic drive_cycle(longint c);
    if (cycle >= c) begin
      `TB_ERROR(("%0.1f ns ERROR bench: cycle %0d already passed", $realtime, c))
    end
    while (cycle < c) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic wait_releases(int count);
    int target;
    target = releases + count;
    while (releases < target) @(posedge core_clk);
  endtask

  // Until the reader waits for the lane again.
  task automatic wait_drained();
    while (head_known && done_time(head) >= 0.0) @(posedge core_clk);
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
  // With at_once set, the caller is already at the drive time of a cycle.
  task automatic weight_access(bit we, int bank, int address, bit [31:0] data, bit [3:0] strb, output bit [31:0] read_data,
                               input bit at_once = 1'b0);
    int waited;
    int extra;
    int entry;
    bit [31:0] held;
    read_data = 32'd0;
    if (!at_once) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    wgt_we = we;
    wgt_bank = 2'(bank);
    wgt_addr = 8'(address);
    wgt_wdata = data;
    wgt_strb = strb;
    wgt_req = 1'b1;
    entry = -1;
    if (we && bank < 2) begin
      entry = log_count % WRITES;
      log_bank[entry] = bank;
      log_address[entry] = address;
      log_old[entry] = wmem[bank][address];
      log_new[entry] = merge_bytes(wmem[bank][address], data, strb);
      log_request[entry] = cycle;
      log_ack[entry] = NEVER;
      log_count++;
    end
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
    if (entry >= 0) begin
      log_ack[entry] = cycle;
      wmem[bank][address] = log_new[entry];
    end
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

  task automatic weight_write(int bank, int address, bit [31:0] data, bit [3:0] strb, input bit at_once = 1'b0);
    bit [31:0] unused;
    weight_access(1'b1, bank, address, data, strb, unused, at_once);
  endtask

  task automatic weight_check(int bank, int address, input bit at_once = 1'b0);
    bit [31:0] data;
    weight_access(1'b0, bank, address, 32'd0, 4'd0, data, at_once);
    read_checks++;
    if (data !== wmem[bank][address]) begin
      `TB_ERROR(("%0.1f ns ERROR weight bank %0d word %0d reads %h, expected %h", $realtime, bank, address, data,
                 wmem[bank][address]))
    end
  endtask

  // Exponent codes 0 to 4 keep every antenna's product within reach of the
  // partial sum's mantissa, so that a changed word changes the partial sum.
  function automatic bit [31:0] random_weight();
    bit [31:0] word;
    word = rnd();
    word[27:24] = 4'(rnd_range(0, 4));
    return word;
  endfunction

  // A write that changes the weight of the word: a whole word, or some of its
  // bytes.
  task automatic changing_write(int bank, int address, output bit [31:0] data, output bit [3:0] strb);
    bit [31:0] merged;
    do begin
      data = random_weight();
      strb = (rnd_range(0, 3) == 0) ? 4'(rnd_range(1, 15)) : 4'hF;
      merged = merge_bytes(wmem[bank][address], data, strb);
    end while (merged[27:0] == wmem[bank][address][27:0]);
  endtask

  task automatic write_changed(int bank, int address, input bit at_once = 1'b0);
    bit [31:0] data;
    bit [3:0] strb;
    changing_write(bank, address, data, strb);
    weight_write(bank, address, data, strb, at_once);
  endtask

  // Every word of both banks, so that no instant reads a word that the bench
  // did not write.
  task automatic load_banks();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        weight_write(bank, address, random_weight(), 4'hF);
      end
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    last_reset = cycle;
    go_count = 0;
    lockstep = 1'b0;
    head_known = 1'b0;
    resolving = 1'b0;
    strobe_pending = 1'b0;
    active_half = 0;
    active_set = 0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    last_reset = cycle;
  endtask

  task automatic power_up();
    for (int pulse = 0; pulse < 2; pulse++) begin
      lane_rst_n = 1'b0;
      assert_core_reset();
      wait_ns(RESET_NS);
      release_core_reset();
      lane_rst_n = 1'b1;
      wait_ns(200.0);
    end
    master_on = 1'b1;
  endtask

  task automatic start_traffic();
    power_up();
    load_banks();
    start_lane();
    wait_aligned();
    wait_releases(40);
  endtask

  // STROBES
  // Driven in the current cycle, which must be a drive time. Two strobes
  // before one go merge: the later beam set, and a swap if either had one.
  task automatic drive_strobe(int beam_set, bit swap);
    slot_strobe = 1'b1;
    slot_beam_set = 4'(beam_set);
    slot_swap = swap;
    pending_swap = (strobe_pending && pending_swap) || swap;
    strobe_pending = 1'b1;
    strobe_cycle = cycle;
    pending_set = beam_set;
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    slot_beam_set = 4'(rnd());
    slot_swap = rnd() % 2 == 0;
  endtask

  // A strobe in a gap between gos.
  task automatic strobe(int beam_set, bit swap);
    hold_go = 1'b1;
    wait_cycles(12);
    @(posedge core_clk);
    #(DRIVE_NS);
    drive_strobe(beam_set, swap);
    wait_cycles(4);
    hold_go = 1'b0;
  endtask

  function automatic int other_set(int beam_set);
    return (beam_set + rnd_range(1, 15)) % 16;
  endfunction

  // AIMED TRIALS
  // Gos are held until about three instants wait, then released: go R, and
  // go G = R + 8, which applies a strobe driven in cycle R + 3 (its context
  // change makes G fill the held copy). The access's request is at the port
  // from cycle G + offset on. A trial whose gos did not come 8 cycles apart
  // is repeated.
  int trials = 0;
  int retries = 0;
  int ack_offsets [int];

  task automatic aimed_trial(bit swap, int new_set, int offset, bit we, int bank, int address, output bit aimed);
    longint r;
    longint g;
    longint gos_before;
    wait_drained();
    hold_go = 1'b1;
    wait_cycles(HOLD_CYCLES);
    @(posedge core_clk);
    #(DRIVE_NS);
    gos_before = go_total;
    hold_go = 1'b0;
    while (go_total == gos_before) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    r = last_go;
    g = r + GO_SPACING;
    fork
      begin
        drive_cycle(r + 3);
        drive_strobe(new_set, swap);
      end
      begin
        if (g + offset > cycle) drive_cycle(g + offset);
        if (we) begin
          write_changed(bank, address, 1'b1);
        end else begin
          weight_check(bank, address, 1'b1);
        end
      end
    join
    if (cycle < g) drive_cycle(g);
    aimed = go_was_at(g);
    trials++;
    if (!aimed) retries++;
    if (aimed && we) ack_offsets[int'(log_ack[(log_count - 1) % WRITES] - g)]++;
    wait_cycles(4 * GO_SPACING);
    if (we) weight_check(bank, address);
    wait_cycles(2 * GO_SPACING);
  endtask

  function automatic bit go_was_at(longint c);
    for (int j = 0; j < GOS; j++) begin
      if (j < go_count && go_cycle[j] == c) return 1'b1;
    end
    return 1'b0;
  endfunction

  // TESTS
  // Writes to the active half and beam set while instants run, at random
  // times and in backlogs, among writes to other words, reads and strobes.
  task automatic test_traffic();
    int bank;
    int address;
    int pick;
    start_traffic();
    for (int j = 0; j < 1000; j++) begin
      pick = rnd_range(0, 19);
      bank = rnd_range(0, 1);
      if (rnd_range(0, 1) == 0 && done_time(head + 3) < 0.0) begin
        hold_go = 1'b1;
        wait_cycles(rnd_range(8, 40));
        hold_go = 1'b0;
      end
      wait_cycles(rnd_range(0, 12));
      if (pick < 12) begin
        address = weight_index(active_half, active_set, rnd_range(0, 1), rnd_range(0, 3));
        write_changed(bank, address);
        if (rnd_range(0, 3) == 0) weight_check(bank, address);
      end else if (pick < 15) begin
        address = rnd_range(0, 255);
        write_changed(bank, address);
      end else if (pick < 18) begin
        weight_check(bank, rnd_range(0, 255));
      end else begin
        strobe(rnd_range(0, 1) ? active_set : other_set(active_set), rnd_range(0, 1));
      end
    end
  endtask

  // Writes around a swap (swap set) or a beam-set change: a word of the new
  // context, read by the filling instant, or of the old one, read by the
  // instant before it, requested at each offset from the filling go.
  task automatic test_context(bit swap);
    bit aimed;
    int new_half;
    int new_set;
    int bank;
    int slot;
    int address;
    start_traffic();
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -8; offset <= 14; offset++) begin
        for (int word = 0; word < 16; word++) begin
          if (pass == 1 && word % 4 != 0) continue;
          do begin
            new_set = swap ? active_set : other_set(active_set);
            new_half = active_half ^ int'(swap);
            bank = word / 8;
            slot = (pass == 0) ? word % 8 : rnd_range(0, 7);
            if (pass == 0) begin
              address = weight_index(new_half, new_set, slot % 2, slot / 2);
            end else begin
              address = weight_index(active_half, active_set, slot % 2, slot / 2);
            end
            aimed_trial(swap, new_set, offset, 1'b1, bank, address, aimed);
          end while (!aimed && retries < 50);
        end
      end
    end
  endtask

  // Writes at each offset from the go of a filling instant, through the fill
  // and after it, to each of the words that it fills; then reads at each
  // offset, of words of other contexts.
  task automatic test_fill();
    bit aimed;
    bit swap;
    int new_set;
    int new_half;
    int slot;
    int address;
    start_traffic();
    for (int offset = 0; offset <= 20; offset++) begin
      for (int word = 0; word < 18; word++) begin
        do begin
          swap = rnd_range(0, 2) != 0;
          new_set = rnd_range(0, 2) != 0 ? other_set(active_set) : active_set;
          if (!swap && new_set == active_set) new_set = other_set(active_set);
          new_half = active_half ^ int'(swap);
          if (word < 16) begin
            slot = word % 8;
            address = weight_index(new_half, new_set, slot % 2, slot / 2);
            aimed_trial(swap, new_set, offset, 1'b1, word / 8, address, aimed);
          end else begin
            do address = rnd_range(0, 255);
            while (address >> 3 == ((new_half << 4) | new_set));
            aimed_trial(swap, new_set, offset, 1'b0, word - 16, address, aimed);
          end
        end while (!aimed && retries < 50);
      end
    end
  endtask

  // A core reset asserted at each offset from the go of a filling instant, so
  // that the held copy is left part filled: a fill from the context that a
  // core reset leaves active (half 0, beam set 0) to another, and one back to
  // it, after which a part-filled copy would match the active context. A
  // write to that context follows in the first cycle after the reset ends.
  task automatic test_core_reset();
    longint r;
    longint gos_before;
    int target_half;
    int target_set;
    int bank;
    int address;
    start_traffic();
    for (int offset = 0; offset <= 17; offset++) begin
      for (int back = 0; back < 2; back++) begin
        if (back == 1) begin
          strobe(1 + rnd_range(0, 14), 1'b1);
          wait_releases(6);
          target_half = 0;
          target_set = 0;
        end else begin
          target_half = 1;
          target_set = rnd_range(0, 15);
        end
        wait_drained();
        hold_go = 1'b1;
        wait_cycles(HOLD_CYCLES);
        @(posedge core_clk);
        #(DRIVE_NS);
        gos_before = go_total;
        hold_go = 1'b0;
        while (go_total == gos_before) begin
          @(posedge core_clk);
          #(DRIVE_NS);
        end
        r = last_go;
        drive_cycle(r + 3);
        drive_strobe(target_set, 1'(target_half != active_half));
        drive_cycle(r + GO_SPACING + offset);
        if (!go_was_at(r + GO_SPACING)) begin
          `TB_ERROR(("%0.1f ns ERROR bench: no go in cycle %0d, 8 after the go of cycle %0d", $realtime,
                     r + GO_SPACING, r))
        end
        $display("%0.1f ns: core reset %0d cycles after the go of a fill of half %0d, beam set %0d", $realtime,
                 offset, target_half, target_set);
        assert_core_reset();
        wait_ns(RESET_NS);
        release_core_reset();
        bank = rnd_range(0, 1);
        address = weight_index(0, 0, rnd_range(0, 1), rnd_range(0, 3));
        write_changed(bank, address, 1'b1);
        weight_check(bank, address);
        wait_aligned();
        wait_releases(12);
        write_changed(1 - bank, weight_index(0, 0, rnd_range(0, 1), rnd_range(0, 3)));
        wait_releases(12);
        trials++;
      end
    end
  endtask

  // SUMMARY
  task automatic summary(int min_psums, int min_fresh);
    $display("%0.1f ns: %0d releases, %0d partial sums checked (%0d of words written within %0d cycles, %0d with a write in progress), %0d reads checked, %0d writes",
             $realtime, releases, psum_checks, fresh_checks, FRESH_CYCLES, ambiguous_checks, read_checks, log_count);
    $display("%0d trials, %0d repeated", trials, retries);
    if (ack_offsets.num() > 0) begin
      $write("write acknowledged, cycles after the filling go:");
      foreach (ack_offsets[k]) $write(" %0d:%0d", k, ack_offsets[k]);
      $display("");
    end
    if (psum_checks < min_psums || fresh_checks < min_fresh) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too few checks (%0d partial sums, %0d of fresh words; expected %0d and %0d)",
                 $realtime, psum_checks, fresh_checks, min_psums, min_fresh))
    end
    if (lost_alignments > 0) begin
      `TB_ERROR(("%0.1f ns ERROR %0d hunts in lockstep with no reset", $realtime, lost_alignments))
    end
    if (retries >= 50) begin
      `TB_ERROR(("%0.1f ns ERROR bench: %0d trials missed their aim", $realtime, retries))
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    sample_seed = 32'(seed_value);
    rng_state = hash32(32'(seed_value) ^ 32'h0BAD5EED);
    lane_rng = hash32(32'(seed_value) ^ 32'h55AA55AA);
    lane_phase = 1.0 + real'(rnd_range(0, 180)) / 10.0;
    for (int j = 0; j < RING; j++) begin
      inst_tag[j] = -1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        wmem[bank][address] = 32'd0;
      end
    end
    $display("larch_lane_hold_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
    clocks_on = 1'b1;
    case (test_name)
      "traffic": begin
        test_traffic();
        summary(4000, 1000);
      end
      "swap": begin
        test_context(1'b1);
        summary(4000, 1000);
      end
      "beam_set": begin
        test_context(1'b0);
        summary(4000, 1000);
      end
      "fill": begin
        test_fill();
        summary(4000, 1000);
      end
      "core_reset": begin
        test_core_reset();
        summary(1000, 100);
      end
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
      end
    endcase
    finish_bench();
  end

endmodule
