`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

// What the pin checkers of the weight bank macros have seen
package larch_bank_pins_pkg;

  int instances = 0;
  int enabled = 0;          // macros with A_MEN high now
  int edge_changes = 0;     // pin changes at rising edges
  int errors = 0;
  int writes = 0;
  realtime write_time = -1.0;
  bit [7:0] write_address = 8'd0;
  bit [31:0] write_data = 32'd0;
  bit [31:0] write_mask = 32'd0;

endpackage

// Enables and address of a bank macro may change only just after a rising
// edge of its clock.
module larch_bank_pin_check #(
  parameter real WINDOW_NS = 0.5
) (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [7:0]  addr,
  input logic [31:0] din,
  input logic [31:0] mask
);
  import larch_bank_pins_pkg::*;

  bit running = 1'b0;
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  logic [10:0] pins_before = 11'd0;

  initial begin
    instances++;
  end

  always @(posedge clk) begin
    rise_time = $realtime;
    running = 1'b1;
    if (men && wen) begin
      writes++;
      write_time = $realtime;
      write_address = addr;
      write_data = din;
      write_mask = mask;
    end
  end

  always @(negedge clk) begin
    fall_time = $realtime;
  end

  // A rise in this time step may not have been recorded yet, so a high clock
  // whose last recorded edge is a fall has risen just now.
  always @(men or wen or ren or addr) begin
    if (men != pins_before[10]) enabled += men ? 1 : -1;
    if (running) begin
      if (clk && (fall_time >= rise_time || $realtime - rise_time <= WINDOW_NS)) begin
        edge_changes++;
      end else begin
        errors++;
        if (errors <= 400) begin
          $display("%0.3f ns ERROR bank macro %m: A_MEN A_WEN A_REN A_ADDR %b %b %b %h -> %b %b %b %h, %0.3f ns after a rising edge of A_CLK",
                   $realtime, pins_before[10], pins_before[9], pins_before[8], pins_before[7:0], men, wen, ren, addr,
                   $realtime - rise_time);
        end
      end
    end
    pins_before = {men, wen, ren, addr};
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist larch_bank_pin_check u_pin_check (
  .clk  (A_CLK),
  .men  (A_MEN),
  .wen  (A_WEN),
  .ren  (A_REN),
  .addr (A_ADDR),
  .din  (A_DIN),
  .mask (A_BM)
);

module larch_lane_reset_tb;

  // CONSTANTS
  localparam int BEAMS = larch_config_pkg::BEAMS;
  localparam int MACS = (BEAMS + 1) / 2;
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam int MARKER_PERIOD = 128;
  localparam int GO_SPACING = 8;
  localparam real RESET_NS = 200.0;  // the specification's minimum
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam int WEIGHT_TIMEOUT = 4000;
  localparam int GO_TIMEOUT = 4000;
  localparam int OFFSETS = 20;
  // A go's bank reads are done 14 cycles after it, fills included.
  localparam int QUIET_CYCLES = 16;
  localparam int STROBE_WORDS = 32;

  // RUN SETTINGS
  int seed_value = 1;
  real core_period = 7.518;
  real lane_phase = 3.3;
  real run_limit_ns = 20000000.0;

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
  int pin_errors_counted = 0;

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

  // The checkers print their own lines.
  task automatic count_pin_errors();
    errors += larch_bank_pins_pkg::errors - pin_errors_counted;
    pin_errors_counted = larch_bank_pins_pkg::errors;
  endtask

  // RANDOM NUMBERS
  bit [31:0] rng_state = 32'd1;
  bit [31:0] lane_rng = 32'd1;

  function automatic bit [31:0] xorshift(bit [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic bit [31:0] rnd();
    rng_state = xorshift(rng_state);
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
      #(10.0);
      lane_clk = 1'b0;
      #(10.0);
    end
  end

  // LANE SOURCE
  // Data words at 46.08 Mword/s with idle fill between them and a marker
  // before every 128th instant. The sample values do not matter here.
  bit lane_on = 1'b0;
  real lane_origin = 0.0;
  longint next_word = 0;
  longint marker_sent_for = -1;

  always @(posedge lane_clk) begin
    lane_rng = xorshift(lane_rng);
    if (lane_on && $realtime >= lane_origin + real'(next_word) * WORD_NS) begin
      if (next_word % (3 * MARKER_PERIOD) == 0 && marker_sent_for != next_word) begin
        marker_sent_for = next_word;
        lane_data <= #(LANE_DRIVE_NS) {lane_rng[31:8], 8'h7C};
        lane_k <= #(LANE_DRIVE_NS) 4'b0001;
      end else begin
        lane_data <= #(LANE_DRIVE_NS) lane_rng;
        lane_k <= #(LANE_DRIVE_NS) 4'b0000;
        next_word++;
      end
    end else begin
      lane_data <= #(LANE_DRIVE_NS) {lane_rng[31:8], 8'hBC};
      lane_k <= #(LANE_DRIVE_NS) 4'b0001;
    end
  end

  // The first marker follows a few instants after the start.
  task automatic start_lane();
    next_word = 3 * (MARKER_PERIOD - rnd_range(8, 24));
    lane_origin = $realtime + 100.0 - real'(next_word) * WORD_NS;
    lane_on = 1'b1;
  endtask

  // DESKEW MASTER
  // The bench plays the top for one lane: a go at most every 8 cycles, from a
  // marker when not in lockstep, and a hunt while dsk_fault is high. It
  // samples just after each rising edge and drives 1 ns after it, so a signal
  // driven in cycle c is at the port in cycle c.
  longint cycle = 0;
  bit master_on = 1'b0;
  bit hold_go = 1'b0;
  bit lockstep = 1'b0;
  longint since_go = 0;
  longint last_go = -100;
  real last_go_time = -1.0;
  int releases = 0;

  initial begin
    bit go_now;
    bit hunt_now;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(SAMPLE_NS);
      if (master_on) check_outputs();
      go_now = 1'b0;
      hunt_now = 1'b0;
      since_go++;
      if (master_on && core_rst_n) begin
        if (dsk_fault === 1'b1) begin
          hunt_now = 1'b1;
          lockstep = 1'b0;
        end else if (!hold_go && since_go >= GO_SPACING && dsk_ready === 1'b1 && (lockstep || dsk_marker === 1'b1)) begin
          go_now = 1'b1;
          lockstep = 1'b1;
          since_go = 0;
          last_go = cycle;
          last_go_time = $realtime - SAMPLE_NS;
          releases++;
        end
      end
      #(DRIVE_NS - SAMPLE_NS);
      dsk_go = go_now;
      dsk_hunt = hunt_now;
    end
  end

  task automatic check_outputs();
    if (!core_rst_n) begin
      if (wgt_ack !== 1'b0 || dsk_ready !== 1'b0 || psum_valid !== 1'b0) begin
        `TB_ERROR(("%0.1f ns ERROR wgt_ack %b, dsk_ready %b, psum_valid %b during core reset", $realtime, wgt_ack, dsk_ready,
                   psum_valid))
      end
    end else if (wgt_ack !== 1'b1 && wgt_rdata !== 32'd0) begin
      `TB_ERROR(("%0.1f ns ERROR wgt_rdata %h while wgt_ack is low", $realtime, wgt_rdata))
    end
  endtask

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

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_go_after(longint c, output bit seen);
    longint start;
    start = cycle;
    seen = 1'b1;
    while (last_go <= c) begin
      @(posedge core_clk);
      if (cycle > start + GO_TIMEOUT) begin
        `TB_ERROR(("%0.1f ns ERROR no release from a marker within %0d cycles", $realtime, GO_TIMEOUT))
        seen = 1'b0;
        return;
      end
    end
  endtask

  // WEIGHT MIRROR
  // Every word written is new to the run, so a word that lands at the wrong
  // address is seen wherever it lands.
  bit [31:0] wmem [4][256];
  bit used [bit [31:0]];
  int words_checked = 0;

  function automatic bit [31:0] fresh_word();
    bit [31:0] word;
    do begin
      word = rnd();
    end while (used.exists(word));
    used[word] = 1'b1;
    return word;
  endfunction

  // WEIGHT PORT
  // With at_once set, the caller is already at the drive time of a cycle.
  task automatic weight_access(bit we, int bank, int address, bit [31:0] data, output bit [31:0] read_data,
                               input bit at_once = 1'b0);
    int waited;
    read_data = 32'd0;
    if (!at_once) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    wgt_we = we;
    wgt_bank = 2'(bank);
    wgt_addr = 8'(address);
    wgt_wdata = data;
    wgt_strb = 4'hF;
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
    read_data = wgt_rdata;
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

  task automatic weight_write(int bank, int address, bit [31:0] data);
    bit [31:0] unused;
    weight_access(1'b1, bank, address, data, unused);
    wmem[bank][address] = data;
  endtask

  task automatic weight_read(int bank, int address, output bit [31:0] data, input bit at_once = 1'b0);
    weight_access(1'b0, bank, address, 32'd0, data, at_once);
    words_checked++;
  endtask

  // STROBES
  // Strobes change the beam set alone, so half 0 stays active and half 1
  // takes the trial writes. In the area-recovered revision each change makes
  // the next instant a fill.
  int beam_set_sent = 0;

  task automatic strobe_new_set(output longint strobe_cycle);
    int beam_set;
    do begin
      beam_set = rnd_range(0, 15);
    end while (beam_set == beam_set_sent);
    beam_set_sent = beam_set;
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b1;
    slot_beam_set = 4'(beam_set);
    slot_swap = 1'b0;
    strobe_cycle = cycle;
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    slot_beam_set = 4'(rnd());
  endtask

  // Every word of one bank against the mirror, with strobes between reads
  // so that the MACs read the bank meanwhile.
  task automatic check_bank(int bank);
    bit [31:0] data;
    longint unused;
    for (int address = 0; address < 256; address++) begin
      if (address % STROBE_WORDS == STROBE_WORDS - 1) strobe_new_set(unused);
      weight_read(bank, address, data);
      if (data !== wmem[bank][address]) begin
        `TB_ERROR(("%0.1f ns ERROR weight bank %0d word %0d reads %h, expected %h", $realtime, bank, address, data,
                   wmem[bank][address]))
      end
    end
  endtask

  // RESETS
  // The top's weight master is reset with the partition, so a request cut by
  // the reset is withdrawn and never acknowledged.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    wgt_req = 1'b0;
    lockstep = 1'b0;
    beam_set_sent = 0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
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

  // TRIALS
  // Offsets count core periods from the edge that opens the grant cycle: one
  // before the grant, nine in the grant cycle, nine in the next and one after
  // the macro's write edge. The write is launched to the macro at the edge
  // after the grant and written at the one after that, so offsets 1 to 2 cut
  // it in flight.
  real offsets [OFFSETS];
  int trials = 0;
  int trials_new = 0;
  int trials_old = 0;
  int trials_in_flight = 0;
  int traffic_resets = 0;
  int resets_in_access = 0;

  task automatic trial(int bank, real offset);
    int address;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] data;
    real grant_edge;
    real write_edge;
    int writes_before;
    int pin_errors_before;
    bit in_flight;
    bit written;
    string outcome;
    string reached;
    address = 128 + rnd_range(1, 127);
    old_word = wmem[bank][address];
    new_word = fresh_word();
    pin_errors_before = larch_bank_pins_pkg::errors;

    // Request with no MAC read near its grant
    hold_go = 1'b1;
    while (cycle < last_go + QUIET_CYCLES) @(posedge core_clk);
    @(posedge core_clk);
    grant_edge = $realtime + 2.0 * core_period;
    write_edge = grant_edge + 2.0 * core_period;
    #(DRIVE_NS);
    wgt_we = 1'b1;
    wgt_bank = 2'(bank);
    wgt_addr = 8'(address);
    wgt_wdata = new_word;
    wgt_strb = 4'hF;
    wgt_req = 1'b1;
    writes_before = larch_bank_pins_pkg::writes;

    // Reset between edges
    wait_until(grant_edge + offset * core_period);
    in_flight = larch_bank_pins_pkg::enabled > 0;
    assert_core_reset();
    wait_ns(RESET_NS);
    release_core_reset();
    hold_go = 1'b0;

    // What reached the macro
    written = larch_bank_pins_pkg::writes != writes_before;
    reached = written ? "written" : "not written";
    if (written) begin
      if (larch_bank_pins_pkg::writes != writes_before + 1 || larch_bank_pins_pkg::write_address != 8'(address)
          || larch_bank_pins_pkg::write_data != new_word || larch_bank_pins_pkg::write_mask != 32'hFFFF_FFFF) begin
        `TB_ERROR(("%0.1f ns ERROR a reset %0.2f cycles after the grant of a write of %h to bank %0d word %0d: the macro wrote %h mask %h to word %0d (%0d writes)",
                   $realtime, offset, new_word, bank, address, larch_bank_pins_pkg::write_data,
                   larch_bank_pins_pkg::write_mask, larch_bank_pins_pkg::write_address,
                   larch_bank_pins_pkg::writes - writes_before))
      end else if (larch_bank_pins_pkg::write_time < write_edge - 0.01 || larch_bank_pins_pkg::write_time > write_edge + 0.01) begin
        `TB_ERROR(("%0.1f ns ERROR bench: the write reached the macro at %0.3f ns, not at %0.3f ns", $realtime,
                   larch_bank_pins_pkg::write_time, write_edge))
      end
    end
    if (offset > 1.0 && offset < 2.0) begin
      if (in_flight) begin
        trials_in_flight++;
      end else begin
        `TB_ERROR(("%0.1f ns ERROR bench: no bank access in flight at the reset %0.2f cycles after the grant", $realtime, offset))
      end
    end
    if (offset > 2.0 && !written) begin
      `TB_ERROR(("%0.1f ns ERROR write of bank %0d word %0d lost to a reset after the macro's write edge", $realtime, bank,
                 address))
    end

    // The written word first, in the cycle in which the reset ends
    weight_read(bank, address, data, 1'b1);
    if (data === new_word) begin
      outcome = "new";
      trials_new++;
    end else if (data === old_word) begin
      outcome = "old";
      trials_old++;
    end else begin
      outcome = "neither";
      `TB_ERROR(("%0.1f ns ERROR bank %0d word %0d reads %h after a reset cut its write: neither old %h nor new %h", $realtime,
                 bank, address, data, old_word, new_word))
    end
    if ((outcome == "new" && !written) || (outcome == "old" && written)) begin
      `TB_ERROR(("%0.1f ns ERROR bank %0d word %0d reads its %s word, but was %s at the macro", $realtime, bank, address,
                 outcome, reached))
    end
    wmem[bank][address] = data;

    // Then every word of every bank
    for (int other = 0; other < MACS; other++) begin
      for (int word = 0; word < 256; word++) begin
        if (word % STROBE_WORDS == STROBE_WORDS - 1) begin
          longint unused;
          strobe_new_set(unused);
        end
        weight_read(other, word, data);
        if (data !== wmem[other][word]) begin
          `TB_ERROR(("%0.1f ns ERROR bank %0d word %0d reads %h, expected %h, after a reset %0.2f cycles after the grant of a write to bank %0d word %0d",
                     $realtime, other, word, data, wmem[other][word], offset, bank, address))
        end
      end
    end
    count_pin_errors();
    trials++;
    $display("%0.1f ns: bank %0d word %0d, reset %0.2f cycles after the grant: %s at the macro, reads %s, %0d pin errors",
             $realtime, bank, address, offset, reached, outcome, larch_bank_pins_pkg::errors - pin_errors_before);
  endtask

  // A reset in the middle of the bank reads of an instant, after a strobe
  // that makes it a fill. Bank reads are in flight from 6 to 13 cycles after
  // the go at the port.
  task automatic traffic_reset();
    longint strobe_cycle;
    bit seen;
    real offset;
    int pin_errors_before;
    bit in_flight;
    string access;
    pin_errors_before = larch_bank_pins_pkg::errors;
    strobe_new_set(strobe_cycle);
    wait_go_after(strobe_cycle, seen);
    if (!seen) return;
    offset = real'(rnd_range(6, 12)) + real'(rnd_range(1, 9)) / 10.0;
    wait_until(last_go_time + offset * core_period);
    in_flight = larch_bank_pins_pkg::enabled > 0;
    assert_core_reset();
    wait_ns(RESET_NS);
    release_core_reset();
    traffic_resets++;
    if (in_flight) resets_in_access++;
    count_pin_errors();
    access = in_flight ? "a bank read" : "no bank access";
    $display("%0.1f ns: reset %0.1f cycles after a go, %s in flight, %0d pin errors", $realtime, offset, access,
             larch_bank_pins_pkg::errors - pin_errors_before);
  endtask

  // SUMMARY
  task automatic summary();
    count_pin_errors();
    $display("%0.1f ns: %0d releases, %0d trials (%0d new, %0d old, %0d with the write in flight), %0d resets in traffic (%0d during a bank read)",
             $realtime, releases, trials, trials_new, trials_old, trials_in_flight, traffic_resets, resets_in_access);
    $display("%0d words read back, %0d bank macros checked, %0d pin changes at clock edges, %0d elsewhere, %0d macro writes",
             words_checked, larch_bank_pins_pkg::instances, larch_bank_pins_pkg::edge_changes,
             larch_bank_pins_pkg::errors, larch_bank_pins_pkg::writes);
    if (larch_bank_pins_pkg::instances == 0 || larch_bank_pins_pkg::edge_changes == 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: the pin checker saw %0d bank macros and %0d pin changes", $realtime,
                 larch_bank_pins_pkg::instances, larch_bank_pins_pkg::edge_changes))
    end else if (larch_bank_pins_pkg::instances != MACS) begin
      `TB_ERROR(("%0.1f ns ERROR %0d bank macros, expected %0d at %0d beams", $realtime, larch_bank_pins_pkg::instances, MACS,
                 BEAMS))
    end
    if (trials != MACS * OFFSETS || releases < 200 || resets_in_access == 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: %0d trials, %0d releases, %0d resets during a bank read", $realtime, trials, releases,
                 resets_in_access))
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    rng_state = xorshift(32'(seed_value) * 32'h9E3779B9 ^ 32'h0BAD5EED);
    lane_rng = xorshift(32'(seed_value) * 32'h85EBCA6B ^ 32'h55AA55AA);
    lane_phase = 1.0 + real'(rnd_range(0, 180)) / 10.0;
    // Each seed moves the offsets later by up to 0.04 periods, which keeps
    // them clear of the checker's window after an edge.
    offsets[0] = -0.5;
    for (int j = 1; j < OFFSETS - 1; j++) begin
      offsets[j] = real'((j - 1) / 9) + real'((j - 1) % 9 + 1) / 10.0 + real'(rnd_range(0, 4)) / 100.0;
    end
    offsets[OFFSETS - 1] = 2.5;
    $display("larch_lane_reset_tb: seed %0d, core period %0.3f ns, %0d beams, %0d banks", seed_value, core_period, BEAMS, MACS);
    clocks_on = 1'b1;

    // Power-up, alignment and every word of every bank
    power_up();
    if (larch_bank_pins_pkg::instances == 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: the pin checker is bound to no bank macro", $realtime))
      finish_bench();
    end
    start_lane();
    begin
      bit seen;
      wait_go_after(last_go, seen);
    end
    for (int bank = 0; bank < MACS; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (address % STROBE_WORDS == STROBE_WORDS - 1) begin
          longint unused;
          strobe_new_set(unused);
        end
        weight_write(bank, address, fresh_word());
      end
    end
    for (int bank = 0; bank < MACS; bank++) check_bank(bank);

    // Sweep of every bank
    for (int bank = 0; bank < MACS; bank++) begin
      for (int j = 0; j < OFFSETS; j++) begin
        trial(bank, offsets[j]);
        traffic_reset();
      end
    end
    for (int bank = 0; bank < MACS; bank++) check_bank(bank);
    summary();
    finish_bench();
  end

endmodule
