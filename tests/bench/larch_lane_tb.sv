`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_lane_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam int MARKER_PERIOD = 128;
  localparam int BEAMS = 4;
  localparam int RING = 1024;
  localparam int GO_SPACING = 8;
  localparam int PSUM_DELAY = 24;
  localparam int GOS = 64;
  // A word sent this long ago is in the buffer and known to the reader.
  localparam real SETTLE_NS = 200.0;
  localparam real RESET_NS = 200.0;  // the specification's minimum, both resets
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam real LANE_DRIVE_NS = 2.0;
  // One lane releases an instant every 8 cycles against 8.66 for its arrivals,
  // so a backlog of 40 instants drains in about 500 instants, and a weight
  // access finds no free bank cycle until then.
  localparam int WEIGHT_TIMEOUT = 8000;

  // RUN SETTINGS
  string test_name = "protocol";
  int seed_value = 1;
  real core_period = 7.518;
  real lane_period = 20.0;
  real lane_phase = 3.3;
  bit [31:0] sample_seed = 32'd1;
  real run_limit_ns = 400000.0;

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

  // The bench may hold core_clk low, as a stopped clock generator would, after
  // a falling edge.
  bit core_hold = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold) core_clk = ~core_clk;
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
  // Instant n's words are due on a real-time schedule at 46.08 Mword/s. A held
  // lane sends idle words and then catches up at the full lane rate.
  bit src_run = 1'b0;
  bit lane_hold = 1'b0;
  real t_origin = 0.0;
  longint first_instant = 0;
  longint next_word = 0;
  longint marker_sent_for = -1;
  longint words_sent = 0;
  longint quota = -1;
  longint inst_tag [RING];
  longint inst_first_count [RING];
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
      inst_first_count[n % RING] = -1;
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
    if (!src_run || lane_hold || quota == 0) begin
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
    if (w == 0) inst_first_count[n % RING] = words_sent;
    if (w == 2) inst_done_time[n % RING] = now;
    lane_data <= #(LANE_DRIVE_NS) lane_word(PROFILE_MIXED, sample_seed, n, 0, w);
    lane_k <= #(LANE_DRIVE_NS) 4'b0000;
    words_sent++;
    if (quota > 0) quota--;
    next_word = k + 1;
  endtask

  always @(posedge lane_clk) lane_step();

  // WEIGHT MIRROR
  bit [31:0] wmem [2][256];

  // Beam sets 0 to 5 carry the traffic; 8 to 15 take the accesses made during it.
  function automatic int weight_index(int half, int beam_set, int beam_in_mac, int antenna);
    return (half << 7) | (beam_set << 3) | (beam_in_mac << 2) | antenna;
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

  task automatic expected_psum(longint n, longint base, int half, int beam_set, int beam, output longint re,
                               output longint im, output int exponent);
    int i;
    int q;
    int xi;
    int xq;
    bit [31:0] word;
    int wr;
    int wi;
    int we;
    longint acc_re;
    longint acc_im;
    block_shifts(base, (n - base) / 16);
    acc_re = 0;
    acc_im = 0;
    for (int a = 0; a < 4; a++) begin
      raw_sample(PROFILE_MIXED, sample_seed, n, a, i, q);
      xi = window(i, shift_of[a]);
      xq = window(q, shift_of[a]);
      word = wmem[beam / 2][weight_index(half, beam_set, beam % 2, a)];
      wr = sext12(word[11:0]);
      wi = sext12(word[23:12]);
      we = (word[27:24] > 4'd13) ? 13 : int'(word[27:24]);
      acc_re += longint'(xi * wr - xq * wi) <<< (shift_of[a] + we);
      acc_im += longint'(xi * wi + xq * wr) <<< (shift_of[a] + we);
    end
    exponent = partial_exponent(acc_re, acc_im);
    re = saturate24(acc_re >>> exponent);
    im = saturate24(acc_im >>> exponent);
  endtask

  // DESKEW MASTER
  // The bench takes the top's part for one lane: a go every 8 cycles at most,
  // at a marker before the first go after a hunt, and a hunt while dsk_fault
  // is high. It samples the outputs just after each rising edge, so it sees
  // them in the same cycle as the top does.
  longint cycle = 0;
  bit master_on = 1'b0;
  bit hold_go = 1'b0;
  longint hold_at = -1;
  bit fault_hunts = 1'b1;
  bit force_hunt = 1'b0;
  bit force_go = 1'b0;
  bit lockstep = 1'b0;
  longint since_go = 0;
  longint last_go = -100;
  longint last_hunt = -100;
  longint last_reset = -100;
  real hunt_time = 0.0;
  // No release may start from a marker sent before this time.
  real realign_after = 0.0;

  // Gos since the last core reset: cycle, released instant, base marker and
  // weight epoch. An instant of -1 is not released; -2 is not yet resolved.
  longint go_cycle [GOS];
  longint go_instant [GOS];
  int go_half [GOS];
  int go_set [GOS];
  int go_count = 0;

  // Reader tracking: head is the next instant to be released, base the
  // instant that opened the AGC blocks.
  bit head_known = 1'b0;
  longint head = 0;
  longint base = 0;
  bit resolving = 1'b0;
  int resolve_go = 0;
  int active_half = 0;
  int active_set = 0;
  bit strobe_pending = 1'b0;
  longint strobe_cycle = 0;
  int pending_half = 0;
  int pending_set = 0;

  // Counters of what was checked
  int ready_checks = 0;
  int marker_high_checks = 0;
  int marker_low_checks = 0;
  int psum_checks = 0;
  int releases = 0;
  int shift_checks = 0;
  // Spacing of gos that release instants already waiting in the buffer, with
  // no go held back between them: the partition's cycles per instant.
  bit backlog_go = 1'b0;
  bit withheld = 1'b0;
  int instant_cycles = 0;
  int instant_samples = 0;
  bit expect_underflow = 1'b0;
  longint underflow_cycle = -1;
  bit expect_overflow = 1'b0;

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
  endtask

  // A hunt within 5 cycles of a go cuts the reading of its instant short; its
  // partial sums are then not checked. A lane reset also clears the AGC shifts
  // at once, without an edge, and a go's samples are windowed at its eighth
  // edge, so a lane reset spoils the gos of 8 cycles, and of 9 when it falls on
  // an edge that the master has not counted yet.
  localparam int HUNT_SPOIL = 6;
  localparam int LANE_RESET_SPOIL = 9;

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
    expected_psum(go_instant[j], base, go_half[j], go_set[j], beam, re, im, exponent);
    psum_checks++;
    if (psum_re !== re[23:0] || psum_im !== im[23:0] || psum_exp !== 4'(exponent)) begin
      `TB_ERROR(("%0.1f ns ERROR partial sum of instant %0d beam %0d: %h %h exp %0d, expected %h %h exp %0d", $realtime,
                 go_instant[j], beam, psum_re, psum_im, psum_exp, re[23:0], im[23:0], exponent))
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
    found = -1;
    m = ((next_word / 3) / MARKER_PERIOD) * MARKER_PERIOD;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4 && found < 0 && m >= 0; k++) begin
      if (marker_time(m) >= 0.0) begin
        expected_psum(m, m, go_half[j], go_set[j], 0, re, im, exponent);
        if (psum_re === re[23:0] && psum_im === im[23:0] && psum_exp === 4'(exponent)) found = m;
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
    if (marker_time(found) < hunt_time - 200.0 || marker_time(found) < realign_after) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a hunt at marker %0d, sent at %0.1f ns, before the hunt or restart",
                 $realtime, found, marker_time(found)))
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
    $display("%0.1f ns: released from marker %0d on", $realtime, found);
  endtask

  // Outputs of cycle c, in the states that the specification pins down.
  task automatic check_outputs(longint c);
    real now;
    real done;
    real mark;
    now = $realtime;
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
    if (!lockstep && c >= last_hunt + 2 && dsk_ready === 1'b1 && dsk_marker !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR dsk_ready high without dsk_marker before the first go after a hunt", $realtime))
    end
    if (lockstep && c >= last_go + 2 && c >= last_hunt + 2 && head_known) begin
      done = done_time(head);
      mark = marker_time(head);
      if (done < 0.0 || done > now) begin
        if (dsk_ready !== 1'b0) begin
          `TB_ERROR(("%0.1f ns ERROR dsk_ready high in cycle %0d, %0d after a go, before instant %0d was sent", $realtime,
                     c, c - last_go, head))
        end
      end else if (done < now - SETTLE_NS) begin
        ready_checks++;
        if (dsk_ready !== 1'b1) begin
          `TB_ERROR(("%0.1f ns ERROR dsk_ready low in cycle %0d, %0d after a go, with instant %0d sent %0.1f ns before",
                     $realtime, c, c - last_go, head, now - done))
        end
      end
      if (!marked(head)) begin
        marker_low_checks++;
        if (dsk_marker !== 1'b0) begin
          `TB_ERROR(("%0.1f ns ERROR dsk_marker high in cycle %0d, %0d after a go, at unmarked instant %0d", $realtime, c,
                     c - last_go, head))
        end
      end else if (mark >= 0.0 && mark < now - SETTLE_NS) begin
        marker_high_checks++;
        if (dsk_marker !== 1'b1) begin
          `TB_ERROR(("%0.1f ns ERROR dsk_marker low in cycle %0d, %0d after a go, at marked instant %0d", $realtime, c,
                     c - last_go, head))
        end
      end
    end
    if (lockstep && c >= last_go + 3 && c >= last_hunt + 3 && stat_aligned !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR stat_aligned low with the reader in Run", $realtime))
    end
    if (!lockstep && c >= last_hunt + 3 && stat_aligned !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR stat_aligned high after a hunt, before the next go", $realtime))
    end
    if (!(expect_underflow && c <= underflow_cycle + 2) && stat_underflow !== expect_underflow) begin
      `TB_ERROR(("%0.1f ns ERROR stat_underflow %b, expected %b", $realtime, stat_underflow, expect_underflow))
    end
    if (lockstep && !expect_overflow && stat_overflow !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR stat_overflow high with no word dropped", $realtime))
    end
    check_shifts(c);
  endtask

  // AGC shifts in a quiet cycle: those of the block that holds the head.
  task automatic check_shifts(longint c);
    bit [7:0] expected;
    if (!lockstep || !head_known || c < last_go + 20 || c < last_hunt + 20) return;
    block_shifts(base, (head - base) / 16);
    for (int a = 0; a < 4; a++) expected[2 * a +: 2] = 2'(shift_of[a]);
    shift_checks++;
    if (stat_agc_shift !== expected) begin
      `TB_ERROR(("%0.1f ns ERROR stat_agc_shift %h before instant %0d, expected %h", $realtime, stat_agc_shift, head,
                 expected))
    end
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
        if (force_hunt || (fault_hunts && dsk_fault === 1'b1)) begin
          hunt_now = 1'b1;
        end else if (force_go && since_go >= GO_SPACING) begin
          go_now = 1'b1;
          force_go = 1'b0;
        end else if (!hold_go && !(head_known && head == hold_at) && since_go >= GO_SPACING && dsk_ready === 1'b1
                     && (lockstep || dsk_marker === 1'b1)) begin
          go_now = 1'b1;
        end
      end
      if (hunt_now) begin
        if (!dsk_hunt) hunt_time = $realtime;
        spoil_recent_gos(HUNT_SPOIL);
        lockstep = 1'b0;
        since_go = 0;
        last_hunt = cycle;
        head_known = 1'b0;
        resolving = 1'b0;
      end
      if (master_on && core_rst_n && !go_now && since_go >= GO_SPACING && dsk_ready === 1'b1) withheld = 1'b1;
      if (go_now) begin
        if (lockstep && head_known && !resolving && dsk_ready === 1'b1 && done_time(head) >= 0.0
            && done_time(head) < $realtime - SETTLE_NS) begin
          if (backlog_go && !withheld) begin
            instant_samples++;
            if (int'(cycle - last_go) > instant_cycles) instant_cycles = int'(cycle - last_go);
          end
          backlog_go = 1'b1;
        end else begin
          backlog_go = 1'b0;
        end
        withheld = 1'b0;
        if (dsk_ready !== 1'b1) begin
          record_go(cycle, -1);
          expect_underflow = 1'b1;
          underflow_cycle = cycle;
        end else if (!lockstep) begin
          resolving = 1'b1;
          resolve_go = go_count;
          record_go(cycle, -2);
        end else if (resolving) begin
          record_go(cycle, -2);
        end else begin
          record_go(cycle, head_known ? head : -1);
          if (head_known) head++;
        end
        if (dsk_ready === 1'b1) releases++;
        lockstep = lockstep || dsk_ready === 1'b1;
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

  // Next marked instant whose marker the lane sends at least lead ns from now.
  function automatic longint marker_ahead(real lead);
    longint m;
    m = ((next_word / 3) / MARKER_PERIOD + 1) * MARKER_PERIOD;
    while (word_due(3 * m) < $realtime + lead) m += MARKER_PERIOD;
    return m;
  endfunction

  // WEIGHT PORT
  // An access holds wgt_req until wgt_ack and then a few cycles more, checking
  // that ack and read data hold; ack must fall once req has fallen.
  // With at_once set, the caller is already at the drive time of a cycle.
  task automatic weight_access(bit we, int bank, int address, bit [31:0] data, bit [3:0] strb, output bit [31:0] read_data,
                               input bit at_once = 1'b0);
    int waited;
    int extra;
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
    held = wgt_rdata;
    extra = rnd_range(0, 3);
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
    if (we && bank < 2) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) wmem[bank][address][8 * b +: 8] = data[8 * b +: 8];
      end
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

  task automatic load_set(int half, int beam_set, bit [31:0] weight_seed);
    int index;
    for (int bank = 0; bank < 2; bank++) begin
      for (int j = 0; j < 8; j++) begin
        index = weight_index(half, beam_set, j >> 2, j & 3);
        weight_write(bank, index, weight_word(WEIGHTS_RANDOM, weight_seed, 0, bank, index), 4'hF);
      end
    end
  endtask

  // Accesses to beam sets that no instant uses, by bytes and whole words.
  task automatic spare_accesses(int count);
    int bank;
    int index;
    wait_drained();
    for (int j = 0; j < count; j++) begin
      bank = rnd_range(0, 1);
      index = weight_index(rnd_range(0, 1), rnd_range(8, 15), rnd_range(0, 1), rnd_range(0, 3));
      weight_write(bank, index, rnd(), 4'hF);
      if (j % 2 == 0) weight_write(bank, index, rnd(), 4'(1 << rnd_range(0, 3)));
      weight_check(bank, index);
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    last_reset = cycle;
    expect_underflow = 1'b0;
    expect_overflow = 1'b0;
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

  task automatic core_reset(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic lane_reset(real length);
    lane_rst_n = 1'b0;
    spoil_recent_gos(LANE_RESET_SPOIL);
    #(length);
    lane_rst_n = 1'b1;
  endtask

  task automatic power_up();
    for (int pulse = 0; pulse < 2; pulse++) begin
      lane_rst_n = 1'b0;
      core_reset(RESET_NS);
      lane_rst_n = 1'b1;
      wait_ns(200.0);
    end
    master_on = 1'b1;
  endtask

  // AGC shifts in the first cycles after a reset or hunt.
  task automatic expect_reset_shifts(string what);
    @(posedge core_clk);
    #(SAMPLE_NS);
    if (stat_agc_shift !== 8'hAA || stat_underflow !== 1'b0 || stat_overflow !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR after %s: stat_agc_shift %h, underflow %b, overflow %b; expected aa, 0, 0", $realtime,
                 what, stat_agc_shift, stat_underflow, stat_overflow))
    end
  endtask

  // SCENARIO STEPS
  // Gos held back for a while, so that the buffer holds a backlog that the
  // following gos release every 8 cycles; around a marker, the backlog holds
  // the marked instant.
  task automatic backlog(real length);
    $display("%0.1f ns: gos held for %0.1f ns", $realtime, length);
    hold_go = 1'b1;
    wait_ns(length);
    hold_go = 1'b0;
    wait_releases(int'(length / (3.0 * WORD_NS)) + 4);
  endtask

  task automatic backlog_at_marker(real lead, real lag);
    longint m;
    m = marker_ahead(lead + 300.0);
    while ($realtime < word_due(3 * m) - lead) @(posedge core_clk);
    backlog(lead + lag);
  endtask

  // A slot strobe in a gap between gos, with the swap as given.
  task automatic strobe(int beam_set, bit swap);
    hold_go = 1'b1;
    wait_cycles(12);
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b1;
    slot_beam_set = 4'(beam_set);
    slot_swap = swap;
    strobe_pending = 1'b1;
    strobe_cycle = cycle;
    pending_half = active_half ^ int'(swap);
    pending_set = beam_set;
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    slot_beam_set = 4'(rnd());
    slot_swap = rnd() % 2 == 0;
    wait_cycles(4);
    hold_go = 1'b0;
  endtask

  // A go against dsk_ready low with the lane held: it sets the sticky underflow
  // flag, keeps the partial-sum schedule, and releases nothing.
  task automatic underflow_go();
    longint head_before;
    lane_hold = 1'b1;
    wait_ns(600.0);
    while (dsk_ready !== 1'b0) @(posedge core_clk);
    wait_cycles(10);
    head_before = head;
    force_go = 1'b1;
    while (force_go) @(posedge core_clk);
    wait_cycles(40);
    if (stat_underflow !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR stat_underflow low after a go against dsk_ready low", $realtime))
    end
    if (head != head_before) begin
      `TB_ERROR(("%0.1f ns ERROR bench: a go against dsk_ready low was counted as a release", $realtime))
    end
    lane_hold = 1'b0;
    wait_releases(20);
  endtask

  // DRAIN AFTER A HUNT
  // Called with the lane idle and a hunt about to start. From the edge t that
  // samples the hunt one word leaves the buffer a cycle, so dsk_fault is high
  // at edge t + fill - 192 and low at the next.
  task automatic drain_after_hunt(int fill);
    longint sampled;
    while (dsk_hunt !== 1'b1) begin
      @(posedge core_clk);
      #(DRIVE_NS + 0.1);
    end
    sampled = cycle + 1;
    while (cycle < sampled + fill - 191) begin
      @(posedge core_clk);
      #(SAMPLE_NS);
      if (cycle <= sampled + fill - 192 && dsk_fault !== 1'b1) begin
        `TB_ERROR(("%0.1f ns ERROR dsk_fault low %0d cycles after a hunt into %0d words, expected high for %0d", $realtime,
                   cycle - sampled, fill, fill - 192))
      end
      if (cycle == sampled + fill - 191 && dsk_fault !== 1'b0) begin
        `TB_ERROR(("%0.1f ns ERROR dsk_fault high %0d cycles after a hunt into %0d words, expected low", $realtime,
                   cycle - sampled, fill))
      end
    end
  endtask

  // FULL BUFFER
  // The master holds before instant g, whose first word leaves the read
  // pointer at `position`; every word before it has been read or discarded
  // since the power-up reset. With hunts held back too, the lane then fills
  // the buffer to exactly 256 words: no overflow, and dsk_fault high above 192.
  // With `overflow` set, one more instant overflows it, and the flag stays
  // set. A hunt then empties the buffer, and the lane holds until the writer
  // has seen the space.
  // The positions 79 + 128k end in binary 1111 and set Gray bit 3, where a
  // wrong Gray bit moves the writer's fill estimate furthest, in each quarter
  // of the pointer range. Each call takes the nearest position still in
  // `positions` and clears it; with none left, any position will do.
  task automatic fill_buffer(inout bit [3:0] positions, input bit overflow);
    longint offset;
    longint g;
    longint fill;
    int position;
    offset = words_sent - next_word;
    g = next_word / 3 + 20;
    /*verilator unroll_disable*/
    forever begin
      position = int'((((3 * g + offset) % 512) + 512) % 512);
      if (positions == 4'd0 || (position % 128 == 79 && positions[position / 128])) break;
      g++;
    end
    if (positions != 4'd0) positions[position / 128] = 1'b0;
    hold_at = g;
    while (!(head_known && head == g && cycle > last_go + 12)) @(posedge core_clk);
    fault_hunts = 1'b0;
    fill = words_sent - inst_first_count[g % RING];
    $display("%0.1f ns: read pointer at %0d, buffer fill %0d words, filling to 256", $realtime, position, fill);
    quota = 256 - fill;
    while (quota != 0) @(posedge core_clk);
    wait_ns(600.0);
    if (stat_overflow !== 1'b0 || dsk_fault !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR with 256 words buffered: stat_overflow %b (expected 0), dsk_fault %b (expected 1)",
                 $realtime, stat_overflow, dsk_fault))
    end
    if (overflow) begin
      expect_overflow = 1'b1;
      quota = 3;
      while (quota != 0) @(posedge core_clk);
      wait_ns(600.0);
      if (stat_overflow !== 1'b1) begin
        `TB_ERROR(("%0.1f ns ERROR no overflow after a word arrived at a full buffer", $realtime))
      end
    end
    hold_at = -1;
    fault_hunts = 1'b1;
    drain_after_hunt(256);
    wait_ns(500.0);
    quota = -1;
    wait_aligned();
    wait_releases(40);
    if (stat_overflow !== overflow) begin
      `TB_ERROR(("%0.1f ns ERROR stat_overflow %b after the fill, expected %b (sticky)", $realtime, stat_overflow,
                 overflow))
    end
  endtask

  // RESTART WITH core_clk STOPPED
  // A lane reset released while core_clk stands still: the lane side leaves
  // reset and the read side does not. The writer must wait for the read side,
  // so the 320 or so words sent until core_clk runs again, a marker among them,
  // are dropped, nothing overflows, and the reader starts from a marker sent
  // after the restart.
  task automatic restart_with_core_stopped();
    longint m;
    real t0;
    m = marker_ahead(3000.0);
    while ($realtime < word_due(3 * m) - 2000.0) @(posedge core_clk);
    t0 = $realtime;
    lane_rst_n = 1'b0;
    spoil_recent_gos(LANE_RESET_SPOIL);
    wait_ns(RESET_NS);
    @(negedge core_clk);
    core_hold = 1'b1;
    wait_ns(20.0);
    lane_rst_n = 1'b1;
    $display("%0.1f ns: lane reset released with core_clk stopped, marker %0d due at %0.1f ns", $realtime, m,
             word_due(3 * m));
    wait_ns(7000.0);
    core_hold = 1'b0;
    realign_after = $realtime;
    wait_aligned();
    wait_releases(40);
  endtask

  // FIRST WORD AFTER A LANE RESET
  // The lane sends idle words through a reset of the minimum length, released
  // `offset` ns after a lane_clk edge, and then starts a new run of instants
  // whose first marker is sampled at lane edge `lane_edge` after the release. The
  // writer takes words from the fifth edge on, so the reader releases from that
  // marker when lane_edge is 5 and from the next one when it is 4.
  task automatic first_lane_word(int lane_edge, real offset);
    longint m;
    longint expected;
    m = ((next_word / 3) / MARKER_PERIOD + 2) * MARKER_PERIOD;
    lane_hold = 1'b1;
    $display("%0.1f ns: lane reset, marker %0d at lane edge %0d after the release", $realtime, m, lane_edge);
    lane_rst_n = 1'b0;
    spoil_recent_gos(LANE_RESET_SPOIL);
    wait_ns(RESET_NS);
    @(posedge lane_clk);
    #(offset);
    lane_rst_n = 1'b1;
    first_instant = m;
    next_word = 3 * m;
    t_origin = $realtime - 300.0;
    repeat (lane_edge - 2) @(posedge lane_clk);
    #(lane_period / 2.0);
    lane_hold = 1'b0;
    @(posedge lane_clk);
    #(LANE_DRIVE_NS + 1.0);
    if (marker_sent_for != m) begin
      `TB_ERROR(("%0.1f ns ERROR bench: marker %0d not sent at lane edge %0d", $realtime, m, lane_edge - 1))
    end
    if (lane_edge < 5) realign_after = $realtime;
    expected = (lane_edge < 5) ? m + MARKER_PERIOD : m;
    wait_aligned();
    if (base != expected) begin
      `TB_ERROR(("%0.1f ns ERROR first release after a lane reset from marker %0d, expected %0d (marker at lane edge %0d)",
                 $realtime, base, expected, lane_edge))
    end
    wait_releases(24);
  endtask

  task automatic start_lane();
    first_instant = 3 * MARKER_PERIOD - 40 + rnd_range(0, 20);
    t_origin = $realtime + 100.0;
    next_word = 3 * first_instant;
    src_run = 1'b1;
  endtask

  // CORE RESET WITH core_clk STOPPED
  // The reset is asserted in the middle of a partial-sum burst, with AGC shifts
  // away from their start value and no clock edge until every port has been
  // read, so the port registers must clear without one. Once the reset ends,
  // no partial sum may follow until a new go, and a weight access made in the
  // first cycle is served.
  task automatic core_reset_clock_stopped();
    longint start;
    int index;
    bit [31:0] unused;
    start = cycle;
    do begin
      @(posedge core_clk);
      #(SAMPLE_NS);
    end while (!(psum_valid === 1'b1 && psum_beam === 3'd0 && stat_agc_shift !== 8'hAA) && cycle < start + 20000);
    if (psum_valid !== 1'b1 || psum_beam !== 3'd0 || stat_agc_shift === 8'hAA) begin
      `TB_ERROR(("%0.1f ns ERROR bench: no partial sum of beam 0 under AGC shifts other than aa", $realtime))
    end
    $display("%0.1f ns: core reset with core_clk stopped, stat_agc_shift %h", $realtime, stat_agc_shift);
    @(negedge core_clk);
    core_hold = 1'b1;
    wait_ns(2.0);
    assert_core_reset();
    wait_ns(30.0);
    if (dsk_ready !== 1'b0 || dsk_fault !== 1'b1 || psum_valid !== 1'b0 || wgt_ack !== 1'b0 || wgt_rdata !== 32'd0
        || stat_overflow !== 1'b0 || stat_underflow !== 1'b0 || stat_aligned !== 1'b0 || stat_agc_shift !== 8'hAA) begin
      `TB_ERROR(("%0.1f ns ERROR core reset asserted with core_clk stopped: dsk_ready %b dsk_fault %b psum_valid %b wgt_ack %b wgt_rdata %h stat_overflow %b stat_underflow %b stat_aligned %b stat_agc_shift %h; expected 0 1 0 0 0 0 0 0 aa",
                 $realtime, dsk_ready, dsk_fault, psum_valid, wgt_ack, wgt_rdata, stat_overflow, stat_underflow,
                 stat_aligned, stat_agc_shift))
    end
    core_hold = 1'b0;
    wait_ns(RESET_NS);
    release_core_reset();
    index = weight_index(1, 9, 0, 3);
    weight_access(1'b1, 1, index, rnd(), 4'hF, unused, 1'b1);
    weight_check(1, index);
  endtask

  // WEIGHT REQUEST DURING A CORE RESET
  // A write request raised in reset and withdrawn in the cycle in which the
  // reset ends never meets the port out of reset: no acknowledge, no write.
  task automatic request_during_reset();
    int index;
    index = weight_index(0, 10, 1, 2);
    weight_write(0, index, rnd(), 4'hF);
    $display("%0.1f ns: core reset with a weight write request held through it", $realtime);
    assert_core_reset();
    wait_ns(20.0);
    wgt_we = 1'b1;
    wgt_bank = 2'd0;
    wgt_addr = 8'(index);
    wgt_wdata = ~wmem[0][index];
    wgt_strb = 4'hF;
    wgt_req = 1'b1;
    wait_ns(RESET_NS);
    release_core_reset();
    wgt_req = 1'b0;
    repeat (40) begin
      @(posedge core_clk);
      #(SAMPLE_NS);
      if (wgt_ack !== 1'b0) begin
        `TB_ERROR(("%0.1f ns ERROR wgt_ack high after a request that ended with the core reset", $realtime))
      end
    end
    weight_check(0, index);
  endtask

  // BANKS THAT THE PARTITION DOES NOT HAVE
  task automatic missing_banks();
    bit [31:0] data;
    int index;
    index = weight_index(0, 11, 0, 1);
    weight_write(0, index, rnd(), 4'hF);
    weight_write(1, index, rnd(), 4'hF);
    for (int bank = 2; bank < 4; bank++) begin
      weight_write(bank, index, rnd(), 4'hF);
      weight_access(1'b0, bank, index, 32'd0, 4'd0, data);
      if (data !== 32'd0) begin
        `TB_ERROR(("%0.1f ns ERROR weight bank %0d, which the partition does not have, reads %h", $realtime, bank, data))
      end
    end
    weight_check(0, index);
    weight_check(1, index);
  endtask

  // HOLD TIMEOUT
  // With gos held after a hunt, the reader holds at the next marker until more
  // than 64 words wait behind its head, then drops that marker and hunts. The
  // first release afterwards comes from the marker after it.
  task automatic hold_timeout();
    longint m;
    longint start;
    m = marker_ahead(2000.0);
    while ($realtime < word_due(3 * m) - 1500.0) @(posedge core_clk);
    $display("%0.1f ns: hunt with gos held, marker %0d next", $realtime, m);
    hold_go = 1'b1;
    @(posedge core_clk);
    force_hunt = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    force_hunt = 1'b0;
    start = cycle;
    do begin
      @(posedge core_clk);
      #(SAMPLE_NS);
    end while (!(dsk_ready === 1'b1 && dsk_marker === 1'b1) && cycle < start + 2000);
    if (dsk_ready !== 1'b1 || dsk_marker !== 1'b1 || next_word > 3 * m + 64) begin
      `TB_ERROR(("%0.1f ns ERROR reader not holding at marker %0d after a hunt", $realtime, m))
    end
    while (next_word < 3 * m + 72) @(posedge core_clk);
    wait_ns(SETTLE_NS);
    @(posedge core_clk);
    #(SAMPLE_NS);
    if (dsk_ready !== 1'b0 || dsk_marker !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR dsk_ready %b, dsk_marker %b with more than 64 words behind a held marker, expected 0 0",
                 $realtime, dsk_ready, dsk_marker))
    end
    realign_after = marker_time(m) + 1.0;
    hold_go = 1'b0;
    wait_aligned();
    if (base <= m) begin
      `TB_ERROR(("%0.1f ns ERROR release from marker %0d after its hold timed out", $realtime, base))
    end
  endtask

  // TESTS
  task automatic test_reset_edges();
    bit [3:0] positions;
    power_up();
    load_set(0, 0, sample_seed + 32'd10);
    start_lane();
    wait_aligned();
    wait_releases(40);
    core_reset_clock_stopped();
    wait_aligned();
    wait_releases(24);
    request_during_reset();
    wait_aligned();
    wait_releases(24);
    missing_banks();
    hold_timeout();
    wait_releases(24);
    first_lane_word(4, 3.0);
    first_lane_word(5, 3.0);
    first_lane_word(4, 14.0);
    first_lane_word(5, 14.0);
    positions = 4'd0;
    fill_buffer(positions, 1'b0);
    $display("%0.1f ns: %0d releases, %0d partial sums checked", $realtime, releases, psum_checks);
    if (psum_checks < 300) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too few checks of the partial sums", $realtime))
    end
  endtask

  task automatic test_protocol();
    longint reset_cycle;
    bit [3:0] positions;
    power_up();
    expect_reset_shifts("power-up");
    load_set(0, 0, sample_seed + 32'd10);
    load_set(1, 5, sample_seed + 32'd15);
    spare_accesses(4);
    start_lane();
    wait_aligned();
    wait_releases(40);

    for (int j = 0; j < 3; j++) begin
      backlog(real'(rnd_range(400, 2500)));
      spare_accesses(3);
    end
    backlog_at_marker(800.0, 400.0);
    backlog_at_marker(300.0, 1200.0);
    strobe(5, 1'b1);
    wait_releases(24);
    backlog_at_marker(1500.0, 100.0);
    underflow_go();
    strobe(0, 1'b1);
    wait_releases(24);

    positions = 4'b1111;
    while (positions != 4'd0) begin
      fill_buffer(positions, 1'b0);
    end
    fill_buffer(positions, 1'b1);

    $display("%0.1f ns: lane reset", $realtime);
    reset_cycle = cycle;
    lane_reset(RESET_NS + real'(rnd_range(0, 50)));
    weight_check(1, weight_index(0, 0, 1, 2));
    wait_aligned();
    if (last_hunt <= reset_cycle) begin
      `TB_ERROR(("%0.1f ns ERROR no hunt after a lane reset: dsk_fault stayed low", $realtime))
    end
    wait_releases(40);
    expect_overflow = 1'b0;
    if (stat_underflow !== 1'b1 || stat_overflow !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR after a lane reset: stat_underflow %b (expected 1, sticky), stat_overflow %b (expected 0)",
                 $realtime, stat_underflow, stat_overflow))
    end
    restart_with_core_stopped();

    backlog_at_marker(600.0, 600.0);

    $display("%0.1f ns: core reset in traffic", $realtime);
    wait_ns(real'(rnd_range(0, 400)) + real'(rnd_range(0, 99)) / 10.0);
    core_reset(RESET_NS);
    fork
      expect_reset_shifts("core reset");
      weight_check(0, weight_index(0, 0, 0, 1));
    join
    wait_aligned();
    wait_releases(40);
    backlog_at_marker(500.0, 500.0);

    $display("%0.1f ns: %0d releases, %0d partial sums, %0d ready, %0d marker-high and %0d marker-low checks, %0d AGC checks",
             $realtime, releases, psum_checks, ready_checks, marker_high_checks, marker_low_checks, shift_checks);
    if (psum_checks < 400 || ready_checks < 40 || marker_high_checks < 3 || marker_low_checks < 100 || shift_checks < 5) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too few checks of the deskew port", $realtime))
    end
    if (instant_samples < 100 || instant_cycles != GO_SPACING) begin
      `TB_ERROR(("%0.1f ns ERROR %0d instants released from a backlog at up to %0d cycles apart, expected 8", $realtime,
                 instant_samples, instant_cycles))
    end
    $display("FIGURE instant_cycles %0d", instant_cycles);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    sample_seed = 32'(seed_value);
    rng_state = hash32(32'(seed_value) ^ 32'h1234567);
    lane_rng = hash32(32'(seed_value) ^ 32'h55AA55AA);
    lane_phase = 1.0 + real'(rnd_range(0, 180)) / 10.0;
    for (int j = 0; j < RING; j++) begin
      inst_tag[j] = -1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 256; index++) begin
        wmem[bank][index] = 32'd0;
      end
    end
    $display("larch_lane_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
    clocks_on = 1'b1;
    case (test_name)
      "protocol": test_protocol();
      "reset_edges": test_reset_edges();
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
      end
    endcase
    finish_bench();
  end

endmodule
