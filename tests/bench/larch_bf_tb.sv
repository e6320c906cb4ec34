`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_bf_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam real INSTANT_NS = 3.0 * WORD_NS;
  localparam int MARKER_PERIOD = 128;
  localparam int RING = 1024;
  localparam int MARKS = 64;
  localparam int EPOCHS = 64;
  localparam int HEADERS = 256;
  localparam int BEAMS = larch_config_pkg::BEAMS;
  localparam int BANKS = (BEAMS + 1) / 2;
  localparam bit [31:0] ID_VALUE = {16'h4C42, 8'h01, 8'(BEAMS)};
  localparam bit [31:0] CASE_MAGIC = 32'h4C42_CA5E;
  localparam int CASE_WORDS = 80;
  // A weight access waits for a free bank cycle, which a backlog in the buffers
  // can hold off for about 17 us.
  localparam int AXI_TIMEOUT = 2000;
  localparam real EVENT_SLACK_NS = 400.0;
  // Inputs change shortly after the clock edge, as at the pins. A change at the
  // edge itself would race the design's gated clocks, which rise a delta later.
  localparam real DRIVE_NS = 1.0;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam real REALIGN_NS = (2.0 * MARKER_PERIOD + 40.0) * INSTANT_NS + 4000.0;
  localparam real RESET_NS = 200.0;  // the specification's minimum, both resets
  localparam real SLOW_LANE_NS = 25.0;  // slowest lane clock while a PHY locks

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_DROPS = 16'h000C;
  localparam bit [15:0] REG_HUNTS = 16'h0010;
  localparam bit [15:0] REG_LANE_STATUS = 16'h0020;

  // RUN SETTINGS
  string test_name = "workload";
  int seed_value = 1;
  real core_period = 7.518;
  int profile = PROFILE_MIXED;
  bit [31:0] sample_seed = 32'd1;
  real lane_period [4] = '{20.0, 20.001, 19.999, 20.002};
  real lane_phase [4] = '{0.0, 5.3, 11.7, 16.1};
  real skew_words [4] = '{0.0, 16.0, 33.0, 48.0};
  real run_limit_ns = 600000.0;

  // PORTS
  bit core_clk = 1'b0;
  bit core_rst_n = 1'b1;
  bit lane_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit lane_rst_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit [31:0] lane_data [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  bit [3:0] lane_k [4] = '{4'd1, 4'd1, 4'd1, 4'd1};
  bit m_axis_tready = 1'b0;
  bit slot_strobe = 1'b0;
  bit [3:0] slot_beam_set = 4'd0;
  bit [15:0] s_axil_awaddr = 16'd0;
  bit s_axil_awvalid = 1'b0;
  bit [31:0] s_axil_wdata = 32'd0;
  bit [3:0] s_axil_wstrb = 4'd0;
  bit s_axil_wvalid = 1'b0;
  bit s_axil_bready = 1'b0;
  bit [15:0] s_axil_araddr = 16'd0;
  bit s_axil_arvalid = 1'b0;
  bit s_axil_rready = 1'b0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire cfg_phase;
  wire [13:0] scan_out;

  larch_bf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_k(lane_k[0]),
    .lane1_k(lane_k[1]),
    .lane2_k(lane_k[2]),
    .lane3_k(lane_k[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .slot_strobe(slot_strobe),
    .slot_beam_set(slot_beam_set),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_phase(cfg_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(14'd0),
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
  bit [31:0] ready_rng = 32'd0;
  bit [31:0] lane_rng [4] = '{32'd0, 32'd0, 32'd0, 32'd0};

  function automatic bit [31:0] rnd();
    rng_state = hash32(rng_state + 32'h9E3779B9);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // CLOCKS
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The bench may hold core_clk low, as a stopped clock generator would. A stop
  // takes effect after a falling edge, so no phase is ever shortened.
  bit core_hold = 1'b0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold) core_clk = ~core_clk;
    end
  endtask

  task automatic stop_core_clock();
    @(negedge core_clk);
    core_hold = 1'b1;
  endtask

  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    run_core_clock();
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      wait (clocks_on);
      run_lane_clock(lane);
    end
  end

  task automatic run_lane_clock(int lane);
    #(lane_phase[lane]);
    forever begin
      lane_clk[lane] = 1'b1;
      #(10.0);
      lane_clk[lane] = 1'b0;
      #(lane_period[lane] - 10.0);
    end
  endtask

  // SAMPLED OUTPUTS
  // Outputs are sampled at the falling edge and used at the next rising edge.
  logic rst_s = 1'b0;
  logic phase_s = 1'b0;
  logic phase_prev_s = 1'b0;
  logic rst_prev_s = 1'b0;
  logic tvalid_s = 1'b0;
  logic tlast_s = 1'b0;
  logic [31:0] tdata_s = 32'd0;
  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic [1:0] bresp_s = 2'd0;
  logic arready_s = 1'b0;
  logic rvalid_s = 1'b0;
  logic [31:0] rdata_s = 32'd0;
  logic [1:0] rresp_s = 2'd0;

  always @(negedge core_clk) begin
    rst_prev_s <= rst_s;
    phase_s <= cfg_phase;
    phase_prev_s <= phase_s;
    rst_s <= core_rst_n;
    tvalid_s <= m_axis_tvalid;
    tlast_s <= m_axis_tlast;
    tdata_s <= m_axis_tdata;
    awready_s <= s_axil_awready;
    wready_s <= s_axil_wready;
    bvalid_s <= s_axil_bvalid;
    bresp_s <= s_axil_bresp;
    arready_s <= s_axil_arready;
    rvalid_s <= s_axil_rvalid;
    rdata_s <= s_axil_rdata;
    rresp_s <= s_axil_rresp;
  end

  // LANE SOURCES
  // Each lane sends instant n's words on a real-time schedule at 46.08 Mword/s
  // from t_origin plus its skew, so lanes with different clocks stay locked.
  bit src_run = 1'b0;
  real t_origin = 0.0;
  longint first_instant = 0;
  longint next_word [4] = '{0, 0, 0, 0};
  longint marker_sent_for [4] = '{-1, -1, -1, -1};
  longint pause_at [4] = '{-1, -1, -1, -1};
  real pause_len [4] = '{0.0, 0.0, 0.0, 0.0};
  bit pause_skip [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real pause_until [4] = '{0.0, 0.0, 0.0, 0.0};
  bit resume_skip [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint marker_drop [4] = '{-1, -1, -1, -1};
  longint marker_extra [4] = '{-1, -1, -1, -1};
  real done_time [4][RING];
  longint done_instant [4][RING];
  real mark_time [4][MARKS];
  longint mark_instant [4][MARKS];
  real word0_time [4][RING];
  longint newest_done [4] = '{-1, -1, -1, -1};
  // Data words sent since the lanes started, and how many more a lane may send
  // (-1: no limit) before it holds with idle words.
  longint words_sent [4] = '{0, 0, 0, 0};
  longint quota [4] = '{-1, -1, -1, -1};

  function automatic real word_due(int lane, longint word);
    return t_origin + skew_words[lane] * WORD_NS + real'(word - 3 * first_instant) * WORD_NS;
  endfunction

  function automatic bit lane_random_bit(int lane, int bits);
    lane_rng[lane] = hash32(lane_rng[lane] + 32'h7F4A7C15 + 32'(lane));
    return (lane_rng[lane] & ((32'd1 << bits) - 1)) == 32'd0;
  endfunction

  function automatic bit marker_wanted(int lane, longint n);
    if (n == marker_extra[lane]) return 1'b1;
    if (n == marker_drop[lane]) return 1'b0;
    return (n % MARKER_PERIOD) == 0;
  endfunction

  task automatic send_idle(int lane);
    bit [31:0] r;
    bit [31:0] data;
    bit [3:0] flags;
    lane_rng[lane] = hash32(lane_rng[lane] ^ 32'h2545F491);
    r = lane_rng[lane];
    data = {r[31:8], 8'hBC};
    case (r[10:8])
      3'd0: flags = 4'b0001;
      3'd1: flags = 4'b0011;
      3'd2: flags = 4'b1000;
      3'd3: flags = 4'b1111;
      3'd4: flags = 4'b0100;
      3'd5: flags = 4'b0010;
      default: flags = 4'b0001;
    endcase
    if (r[13:11] == 3'd0) begin
      data[15:8] = 8'h7C;
      data[7:0] = (r[23:16] == 8'h7C) ? 8'hFC : r[23:16];
    end
    lane_data[lane] <= #(LANE_DRIVE_NS) data;
    lane_k[lane] <= #(LANE_DRIVE_NS) flags;
  endtask

  task automatic send_marker(int lane);
    bit [31:0] r;
    bit [3:0] flags;
    lane_rng[lane] = hash32(lane_rng[lane] ^ 32'h61C88647);
    r = lane_rng[lane];
    case (r[9:8])
      2'd0: flags = 4'b0001;
      2'd1: flags = 4'b1111;
      2'd2: flags = 4'b0100;
      default: flags = 4'b1000;
    endcase
    lane_data[lane] <= #(LANE_DRIVE_NS) {r[31:8], 8'h7C};
    lane_k[lane] <= #(LANE_DRIVE_NS) flags;
  endtask

  task automatic lane_step(int lane);
    real now;
    longint k;
    longint n;
    int w;
    real due;
    now = $realtime;
    if (!src_run || quota[lane] == 0) begin
      send_idle(lane);
      return;
    end
    k = next_word[lane];
    n = k / 3;
    w = int'(k % 3);
    due = word_due(lane, k);
    if (w == 0 && n == pause_at[lane]) begin
      pause_until[lane] = ((now > due) ? now : due) + pause_len[lane];
      resume_skip[lane] = pause_skip[lane];
      pause_at[lane] = -1;
    end
    if (now < pause_until[lane]) begin
      send_idle(lane);
      return;
    end
    if (resume_skip[lane]) begin
      resume_skip[lane] = 1'b0;
      while (word_due(lane, next_word[lane] + 3) < now) begin
        next_word[lane] = next_word[lane] + 3;
      end
      k = next_word[lane];
      n = k / 3;
      due = word_due(lane, k);
    end
    // Now and then an idle word where a data word is due, so that idle words
    // also fall inside instants and between a marker and its instant.
    if (now < due || (now < due + WORD_NS && lane_random_bit(lane, 4))) begin
      send_idle(lane);
      return;
    end
    if (w == 0 && marker_wanted(lane, n) && marker_sent_for[lane] != n) begin
      send_marker(lane);
      marker_sent_for[lane] = n;
      if (n % MARKER_PERIOD == 0) begin
        mark_time[lane][(n / MARKER_PERIOD) % MARKS] = now;
        mark_instant[lane][(n / MARKER_PERIOD) % MARKS] = n;
      end
      return;
    end
    lane_data[lane] <= #(LANE_DRIVE_NS) lane_word(profile, sample_seed, n, lane, w);
    lane_k[lane] <= #(LANE_DRIVE_NS) 4'b0000;
    words_sent[lane]++;
    if (quota[lane] > 0) quota[lane]--;
    if (w == 0) begin
      word0_time[lane][n % RING] = now;
    end
    if (w == 2) begin
      done_time[lane][n % RING] = now;
      done_instant[lane][n % RING] = n;
      newest_done[lane] = n;
    end
    next_word[lane] = k + 1;
  endtask

  always @(posedge lane_clk[0]) lane_step(0);
  always @(posedge lane_clk[1]) lane_step(1);
  always @(posedge lane_clk[2]) lane_step(2);
  always @(posedge lane_clk[3]) lane_step(3);

  // Newest instant fully sent on every lane before time t.
  function automatic longint sent_before(real t);
    longint result;
    longint n;
    result = 64'sh7FFF_FFFF_FFFF;
    for (int lane = 0; lane < 4; lane++) begin
      n = newest_done[lane];
      while (n >= 0 && done_instant[lane][n % RING] == n && done_time[lane][n % RING] >= t) begin
        n--;
      end
      if (n < result) result = n;
    end
    return result;
  endfunction

  function automatic longint newest_all_lanes();
    longint result;
    result = newest_done[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (newest_done[lane] < result) result = newest_done[lane];
    end
    return result;
  endfunction

  function automatic bit marker_after(longint m, real t);
    int slot;
    slot = int'((m / MARKER_PERIOD) % MARKS);
    for (int lane = 0; lane < 4; lane++) begin
      if (mark_instant[lane][slot] != m || mark_time[lane][slot] < t) return 1'b0;
    end
    return 1'b1;
  endfunction

  // WEIGHT MIRROR AND EPOCHS
  // An epoch is the beam set and half in force from instant ep_lo on. The exact
  // instant of a slot strobe taken in traffic is found from the stream, within
  // ep_lo to ep_hi.
  bit [31:0] wmem [4][BANKS][256];
  bit wloaded [4][BANKS][256];
  int ep_count = 0;
  longint ep_lo [EPOCHS];
  longint ep_hi [EPOCHS];
  int ep_half [EPOCHS];
  int ep_set [EPOCHS];
  bit [31:0] ep_words [EPOCHS][4][BANKS][8];
  bit ep_complete [EPOCHS];
  bit arm = 1'b0;
  int cur_half = 0;
  int cur_set = 0;

  function automatic int weight_index(int half, int beam_set, int beam_in_mac, int antenna);
    return (half << 7) | (beam_set << 3) | (beam_in_mac << 2) | antenna;
  endfunction

  function automatic bit [15:0] weight_address(int lane, int bank, int index);
    return 16'(32'h8000 + lane * 32'h1000 + bank * 32'h400 + index * 4);
  endfunction

  task automatic add_epoch(longint lo, longint hi, int half, int beam_set);
    if (ep_count == EPOCHS) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too many weight epochs", $realtime))
      return;
    end
    ep_lo[ep_count] = lo;
    ep_hi[ep_count] = hi;
    ep_half[ep_count] = half;
    ep_set[ep_count] = beam_set;
    ep_complete[ep_count] = 1'b1;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int bank = 0; bank < BANKS; bank++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 8; j++) begin
          ep_words[ep_count][lane][bank][j] = wmem[lane][bank][weight_index(half, beam_set, j >> 2, j & 3)];
          if (!wloaded[lane][bank][weight_index(half, beam_set, j >> 2, j & 3)]) begin
            ep_complete[ep_count] = 1'b0;
          end
        end
      end
    end
    ep_count++;
  endtask

  // A write into the beam set in force reaches the newest epoch: the initial
  // load and the words loaded before a test starts its traffic.
  task automatic refresh_epoch(int lane, int bank, int index);
    int e;
    e = ep_count - 1;
    if (e < 0 || index < weight_index(ep_half[e], ep_set[e], 0, 0) || index > weight_index(ep_half[e], ep_set[e], 1, 3)) begin
      return;
    end
    ep_words[e][lane][bank][index & 7] = wmem[lane][bank][index];
    ep_complete[e] = 1'b1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 32 * BANKS; j++) begin
      if (!wloaded[j / (8 * BANKS)][(j / 8) % BANKS][weight_index(ep_half[e], ep_set[e], (j / 4) % 2, j % 4)]) ep_complete[e] = 1'b0;
    end
  endtask

  task automatic reset_epochs();
    ep_count = 0;
    add_epoch(-1, -1, 0, 0);
  endtask

  // BLOCK MODEL
  int shifts [16];
  bit [31:0] expect_words [BEAMS][10];
  bit model_fault = 1'b0;

  task automatic compute_shifts(longint marker, int block);
    longint power [16];
    int i;
    int q;
    /*verilator unroll_disable*/
    for (int a = 0; a < 16; a++) begin
      power[a] = 0;
      shifts[a] = 2;
    end
    if (block == 0) return;
    /*verilator unroll_disable*/
    for (longint n = marker + 16 * (block - 1); n < marker + 16 * block; n++) begin
      /*verilator unroll_disable*/
      for (int a = 0; a < 16; a++) begin
        raw_sample(profile, sample_seed, n, a, i, q);
        power[a] += longint'(i) * i + longint'(q) * q;
      end
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < 16; a++) begin
      shifts[a] = agc_shift(power[a]);
    end
  endtask

  function automatic int epoch_of(longint n, int unresolved, longint switch_at);
    int current;
    longint start;
    current = 0;
    for (int e = 1; e < ep_count; e++) begin
      start = (e == unresolved) ? switch_at : ep_lo[e];
      if (start <= n) current = e;
    end
    return current;
  endfunction

  task automatic compute_block(longint marker, int block, int seq, bit disc, int unresolved, longint switch_at);
    longint first;
    longint m_re [BEAMS][16];
    longint m_im [BEAMS][16];
    int m_exp [BEAMS][16];
    int xi [16];
    int xq [16];
    int i;
    int q;
    int e;
    longint acc_re;
    longint acc_im;
    longint p_re [4];
    longint p_im [4];
    int p_exp [4];
    longint s_re [2];
    longint s_im [2];
    int s_exp [2];
    bit [31:0] word;
    int wr;
    int wi;
    int we;
    int block_exp;
    int n_exp;
    bit [287:0] payload;
    int mr;
    int mq;
    first = marker + 16 * block;
    compute_shifts(marker, block);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      e = epoch_of(first + k, unresolved, switch_at);
      if (!ep_complete[e]) model_fault = 1'b1;
      /*verilator unroll_disable*/
      for (int a = 0; a < 16; a++) begin
        raw_sample(profile, sample_seed, first + k, a, i, q);
        xi[a] = window(i, shifts[a]);
        xq[a] = window(q, shifts[a]);
      end
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS; beam++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 4; lane++) begin
          acc_re = 0;
          acc_im = 0;
          /*verilator unroll_disable*/
          for (int a = 0; a < 4; a++) begin
            word = ep_words[e][lane][beam / 2][(beam % 2) * 4 + a];
            wr = sext12(word[11:0]);
            wi = sext12(word[23:12]);
            we = (word[27:24] > 4'd13) ? 13 : int'(word[27:24]);
            acc_re += longint'(xi[4 * lane + a] * wr - xq[4 * lane + a] * wi) <<< (shifts[4 * lane + a] + we);
            acc_im += longint'(xi[4 * lane + a] * wi + xq[4 * lane + a] * wr) <<< (shifts[4 * lane + a] + we);
          end
          p_exp[lane] = partial_exponent(acc_re, acc_im);
          if (!fits_signed(acc_re, 40) || !fits_signed(acc_im, 40)) model_fault = 1'b1;
          p_re[lane] = saturate24(acc_re >>> p_exp[lane]);
          p_im[lane] = saturate24(acc_im >>> p_exp[lane]);
        end
        /*verilator unroll_disable*/
        for (int pair = 0; pair < 2; pair++) begin
          s_exp[pair] = (p_exp[2 * pair] > p_exp[2 * pair + 1]) ? p_exp[2 * pair] : p_exp[2 * pair + 1];
          s_re[pair] = (p_re[2 * pair] >>> (s_exp[pair] - p_exp[2 * pair]))
                       + (p_re[2 * pair + 1] >>> (s_exp[pair] - p_exp[2 * pair + 1]));
          s_im[pair] = (p_im[2 * pair] >>> (s_exp[pair] - p_exp[2 * pair]))
                       + (p_im[2 * pair + 1] >>> (s_exp[pair] - p_exp[2 * pair + 1]));
        end
        m_exp[beam][k] = (s_exp[0] > s_exp[1]) ? s_exp[0] : s_exp[1];
        m_re[beam][k] = (s_re[0] >>> (m_exp[beam][k] - s_exp[0])) + (s_re[1] >>> (m_exp[beam][k] - s_exp[1]));
        m_im[beam][k] = (s_im[0] >>> (m_exp[beam][k] - s_exp[0])) + (s_im[1] >>> (m_exp[beam][k] - s_exp[1]));
      end
    end
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      block_exp = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        n_exp = output_exponent(m_re[beam][k], m_im[beam][k], m_exp[beam][k]);
        if (n_exp > block_exp) block_exp = n_exp;
      end
      payload = '0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        mr = pack_mantissa(m_re[beam][k], m_exp[beam][k], block_exp);
        mq = pack_mantissa(m_im[beam][k], m_exp[beam][k], block_exp);
        payload[18 * k +: 18] = {mq[8:0], mr[8:0]};
      end
      expect_words[beam][0] = {16'(seq), 8'd0, disc, 3'(beam), 4'(block_exp)};
      /*verilator unroll_disable*/
      for (int j = 1; j < 10; j++) begin
        expect_words[beam][j] = payload[32 * (j - 1) +: 32];
      end
    end
  endtask

  // MODEL CROSS-CHECK
  // The block model above recomputes blocks that the reference model wrote into
  // the case file.
  bit [31:0] case_mem [0:4095];

  task automatic cross_check_model();
    int count;
    int base;
    int fails;
    int saved_profile;
    bit [31:0] saved_seed;
    bit [31:0] word;
    fails = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4096; j++) begin
      case_mem[j] = 32'd0;
    end
    $readmemh("tests/cases/model_cases.hex", case_mem);
    if (case_mem[0] != CASE_MAGIC || case_mem[1] == 32'd0) begin
      `TB_ERROR(("ERROR model cases: tests/cases/model_cases.hex missing or unreadable"))
      return;
    end
    count = int'(case_mem[1]);
    saved_profile = profile;
    saved_seed = sample_seed;
    /*verilator unroll_disable*/
    for (int c = 0; c < count; c++) begin
      base = 2 + c * CASE_WORDS;
      profile = int'(case_mem[base]);
      sample_seed = case_mem[base + 1];
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int bank = 0; bank < BANKS; bank++) begin
          /*verilator unroll_disable*/
          for (int index = 0; index < 256; index++) begin
            wmem[lane][bank][index] = weight_word(int'(case_mem[base + 4]), case_mem[base + 5], lane, bank, index);
            wloaded[lane][bank][index] = 1'b1;
          end
        end
        /*verilator unroll_disable*/
        for (int w = 0; w < 3; w++) begin
          word = lane_word(profile, sample_seed, longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]), lane, w);
          if (word != case_mem[base + 13 + 3 * lane + w]) begin
            fails++;
            $display("ERROR model case %0d: lane %0d word %0d is %h, reference %h", c, lane, w, word,
                     case_mem[base + 13 + 3 * lane + w]);
          end
        end
      end
      ep_count = 0;
      add_epoch(-1, -1, int'(case_mem[base + 6]), int'(case_mem[base + 7]));
      add_epoch(longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]) + longint'(case_mem[base + 10]),
                longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]) + longint'(case_mem[base + 10]),
                int'(case_mem[base + 11]), int'(case_mem[base + 12]));
      compute_block(longint'(case_mem[base + 2]), int'(case_mem[base + 3]), int'(case_mem[base + 8]),
                    case_mem[base + 9][0], -1, 0);
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS; beam++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 10; j++) begin
          if (beam < 4 && expect_words[beam][j] != case_mem[base + 25 + 10 * beam + j]) begin
            fails++;
            $display("ERROR model case %0d: beam %0d word %0d is %h, reference %h", c, beam, j,
                     expect_words[beam][j], case_mem[base + 25 + 10 * beam + j]);
          end
        end
      end
    end
    if (fails != 0) begin
      `TB_ERROR(("ERROR model cross-check: %0d words differ from the reference model", fails))
    end
    $display("model cross-check: %0d blocks of the reference model recomputed", count);
    profile = saved_profile;
    sample_seed = saved_seed;
    model_fault = 1'b0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int bank = 0; bank < BANKS; bank++) begin
        /*verilator unroll_disable*/
        for (int index = 0; index < 256; index++) begin
          wmem[lane][bank][index] = 32'd0;
          wloaded[lane][bank][index] = 1'b0;
        end
      end
    end
  endtask

  // STREAM CHECKER
  bit monitor_on = 1'b0;
  bit [31:0] pkt [10];
  int pkt_count = 0;
  bit [31:0] grp [BEAMS][10];
  int grp_count = 0;
  longint grp_cycle = 0;
  bit stall_pending = 1'b0;
  bit [31:0] stall_data = 32'd0;
  bit stall_last = 1'b0;
  bit aligned = 1'b0;
  longint base_marker = 0;
  int base_seq = 0;
  int last_seq = 0;
  bit have_last_seq = 1'b0;
  bit event_pending = 1'b0;
  real event_begin = 0.0;
  real event_end = 0.0;
  bit expect_seq_zero = 1'b0;
  bit drops_allowed = 1'b0;
  int drops_seen = 0;
  int blocks_checked = 0;
  int realignments = 0;
  longint last_block_first = 0;
  real last_group_time = 0.0;
  bit stream_expected = 1'b0;
  longint expect_last_first = -1;
  longint hdr_cycle [HEADERS];
  longint hdr_first [HEADERS];
  int largest_x = 0;
  int exponent_blocks = 0;
  int saturated_blocks = 0;

  function automatic bit groups_equal();
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int j = 0; j < 10; j++) begin
        if (grp[beam][j] != expect_words[beam][j]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_difference(longint first);
    int shown;
    shown = 0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int j = 0; j < 10; j++) begin
        if (grp[beam][j] != expect_words[beam][j] && shown < 6) begin
          $display("  block at instant %0d beam %0d word %0d: expected %h, seen %h", first, beam, j,
                   expect_words[beam][j], grp[beam][j]);
          shown++;
        end
      end
    end
  endtask

  // Checks the block against the model, resolving a pending strobe instant.
  task automatic check_content(longint marker, int block, int seq, bit disc, bit report, output bit ok);
    longint first;
    longint last;
    longint low;
    longint high;
    longint s;
    int unresolved;
    bit report_pass;
    ok = 1'b0;
    first = marker + 16 * block;
    last = first + 15;
    unresolved = -1;
    /*verilator unroll_disable*/
    for (int e = 1; e < ep_count; e++) begin
      if (ep_lo[e] != ep_hi[e] && ep_lo[e] <= last) begin
        if (unresolved < 0) begin
          unresolved = e;
        end else begin
          `TB_ERROR(("%0.1f ns ERROR bench: two slot strobes pending in one block", $realtime))
        end
      end
    end
    low = 0;
    high = 0;
    if (unresolved >= 0) begin
      low = ep_lo[unresolved];
      high = ep_hi[unresolved];
      if (low < first) low = first;
      if (high < first) high = first;
      if (high > last + 1) high = last + 1;
    end
    s = low;
    report_pass = 1'b0;
    forever begin
      compute_block(marker, block, seq, disc, unresolved, s);
      if (report_pass) begin
        if (unresolved >= 0) $display("  slot strobe instant searched from %0d to %0d", low, high);
        report_difference(first);
        break;
      end
      if (groups_equal()) begin
        ok = 1'b1;
        if (unresolved >= 0 && s <= last) begin
          if (s <= ep_hi[unresolved]) begin
            $display("%0.1f ns: beam set %0d, half %0d in force from instant %0d (window %0d to %0d)", $realtime,
                     ep_set[unresolved], ep_half[unresolved], s, ep_lo[unresolved], ep_hi[unresolved]);
          end else begin
            $display("%0.1f ns: beam set %0d, half %0d in force at instant %0d; the blocks of its window were dropped",
                     $realtime, ep_set[unresolved], ep_half[unresolved], s);
          end
          ep_lo[unresolved] = s;
          ep_hi[unresolved] = s;
        end else if (unresolved >= 0) begin
          ep_lo[unresolved] = last + 1;
        end
        break;
      end
      if (unresolved >= 0 && s < high) begin
        s++;
      end else if (report) begin
        report_pass = 1'b1;
        s = low;
      end else begin
        break;
      end
    end
  endtask

  task automatic check_group();
    int seq;
    bit disc;
    int gap;
    int block;
    longint candidate;
    longint top;
    longint fallback;
    longint marker;
    int tries;
    bit found;
    bit ok;
    bit report;
    top = 0;
    seq = int'(grp[0][0][31:16]);
    disc = grp[0][0][7];
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (grp[beam][0][6:4] != 3'(beam) || grp[beam][0][15:8] != 8'd0 || grp[beam][0][31:16] != 16'(seq)
          || grp[beam][0][7] != disc) begin
        `TB_ERROR(("%0.1f ns ERROR stream: header %h of packet %0d in block seq %0d (beam order 0 to 3, same seq and discontinuity, [15:8] zero)",
                   $realtime, grp[beam][0], beam, seq))
      end
    end
    if (disc) begin
      if (!event_pending) begin
        `TB_ERROR(("%0.1f ns ERROR stream: discontinuity at seq %0d without a reset or hunt cause", $realtime, seq))
      end
      if (expect_seq_zero) begin
        if (seq != 0) begin
          `TB_ERROR(("%0.1f ns ERROR stream: first block after core reset has seq %0d, expected 0", $realtime, seq))
        end
      end else if (have_last_seq && seq != ((last_seq + 1) & 16'hFFFF) && !drops_allowed) begin
        `TB_ERROR(("%0.1f ns ERROR stream: block after hunt has seq %0d, expected %0d", $realtime, seq,
                   (last_seq + 1) & 16'hFFFF))
      end
      top = ((newest_all_lanes() - 15) / MARKER_PERIOD) * MARKER_PERIOD;
      found = 1'b0;
      candidate = top;
      fallback = top;
      for (longint m = top; m > top - 4 * MARKER_PERIOD && m >= 0; m -= MARKER_PERIOD) begin
        if (marker_after(m, event_end + EVENT_SLACK_NS)) fallback = m;
      end
    end else begin
      found = 1'b0;
      candidate = base_marker;
      fallback = base_marker;
    end
    block = disc ? 0 : (seq - base_seq) & 16'hFFFF;
    tries = disc ? 4 : 1;
    if (disc || aligned) begin
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt <= tries && !found; attempt++) begin
        if (attempt == tries) begin
          report = 1'b1;
          marker = fallback;
        end else begin
          report = !disc;
          marker = disc ? top - MARKER_PERIOD * attempt : base_marker;
        end
        if (marker >= 0 && (attempt < tries || disc)) begin
          check_content(marker, block, seq, disc, report, ok);
          if (ok) begin
            found = 1'b1;
            candidate = marker;
          end
        end
        if (!disc) break;
      end
    end
    if (disc) begin
      if (!found) begin
        `TB_ERROR(("%0.1f ns ERROR stream: first block after resynchronization (seq %0d) matches no marker from %0d to %0d: lanes not released on one marker",
                   $realtime, seq, top - 3 * MARKER_PERIOD, top))
      end else begin
        if (!marker_after(candidate, event_begin)) begin
          `TB_ERROR(("%0.1f ns ERROR stream: realigned on marker %0d, sent before the reset or hunt cause at %0.1f ns",
                     $realtime, candidate, event_begin))
        end
        if (candidate >= MARKER_PERIOD && marker_after(candidate - MARKER_PERIOD, event_end + EVENT_SLACK_NS)) begin
          `TB_ERROR(("%0.1f ns ERROR stream: realigned on marker %0d, but marker %0d reached every lane after the cause ended",
                     $realtime, candidate, candidate - MARKER_PERIOD))
        end
        $display("%0.1f ns: block seq %0d starts at marker %0d; the block before it began at instant %0d, seq %0d",
                 $realtime, seq, candidate, last_block_first, last_seq);
        if (expect_last_first >= 0 && last_block_first != expect_last_first) begin
          `TB_ERROR(("%0.1f ns ERROR stream: last block before the hunt began at instant %0d, expected %0d (a block is sent once its 16th instant was released 32 + BEAMS cycles before the hunt, else discarded)",
                     $realtime, last_block_first, expect_last_first))
        end
        expect_last_first = -1;
        base_marker = candidate;
        base_seq = seq;
        aligned = 1'b1;
        event_pending = 1'b0;
        expect_seq_zero = 1'b0;
        realignments++;
      end
    end else if (!aligned) begin
      `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d without discontinuity before any alignment", $realtime, seq))
    end else begin
      gap = (seq - last_seq) & 16'hFFFF;
      if (gap == 0) begin
        `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d repeated", $realtime, seq))
      end else if (gap > 1) begin
        if (!drops_allowed) begin
          `TB_ERROR(("%0.1f ns ERROR stream: seq jumps from %0d to %0d with the consumer ready", $realtime,
                     last_seq, seq))
        end
        drops_seen += gap - 1;
      end
      if (!found) begin
        `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d (instants %0d to %0d) differs from the model", $realtime,
                   seq, base_marker + 16 * block, base_marker + 16 * block + 15))
      end
    end
    if (model_fault) begin
      `TB_ERROR(("%0.1f ns ERROR bench: model used an unloaded weight or left its ranges", $realtime))
      model_fault = 1'b0;
    end
    last_seq = seq;
    have_last_seq = 1'b1;
    blocks_checked++;
    last_block_first = base_marker + 16 * block;
    last_group_time = $realtime;
    hdr_cycle[int'((last_block_first / 16) % HEADERS)] = grp_cycle;
    hdr_first[int'((last_block_first / 16) % HEADERS)] = last_block_first;
    if (profile == PROFILE_COHERENT && aligned) begin
      check_largest(last_block_first);
    end
  endtask

  // Hand values of the largest-exponent case: see the model's self-test.
  task automatic check_largest(longint first);
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (int'(grp[beam][0][3:0]) > largest_x) largest_x = int'(grp[beam][0][3:0]);
    end
    exponent_blocks++;
    case (first[5:4])
      2'd1: begin
        if (grp[1][0][3:0] != 4'd15 || !all_samples(1, 0, 250)) begin
          `TB_ERROR(("%0.1f ns ERROR largest exponents: beam 1 of block at %0d is not X = 15 with 0 + j250", $realtime,
                     first))
        end
      end
      2'd3: begin
        saturated_blocks++;
        if (BEAMS > 3 && (grp[BEAMS > 3 ? 3 : 0][0][3:0] != 4'd15 || !all_samples(3, 0, 255))) begin
          `TB_ERROR(("%0.1f ns ERROR largest exponents: beam 3 of block at %0d is not X = 15 with 0 + j255 (saturated partial sums)",
                     $realtime, first))
        end
      end
      default: begin
        if (grp[0][0][3:0] != 4'd14 || !all_samples(0, 250, 0) || !all_samples(2, -250, 0)) begin
          `TB_ERROR(("%0.1f ns ERROR largest exponents: block at %0d is not X = 14 with 250 and -250", $realtime, first))
        end
      end
    endcase
  endtask

  function automatic bit all_samples(int beam, int re, int im);
    bit [287:0] payload;
    for (int j = 1; j < 10; j++) begin
      payload[32 * (j - 1) +: 32] = grp[beam][j];
    end
    for (int k = 0; k < 16; k++) begin
      if (payload[18 * k +: 9] != 9'(re) || payload[18 * k + 9 +: 9] != 9'(im)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (rst_s !== 1'b1) begin
        if (tvalid_s !== 1'b0) begin
          `TB_ERROR(("%0.1f ns ERROR stream: m_axis_tvalid is %b during core reset", $realtime, tvalid_s))
        end
        pkt_count = 0;
        grp_count = 0;
        stall_pending = 1'b0;
      end else begin
        if (tvalid_s !== 1'b0 && tvalid_s !== 1'b1) begin
          `TB_ERROR(("%0.1f ns ERROR stream: m_axis_tvalid unknown", $realtime))
        end
        if (stall_pending && rst_prev_s === 1'b1 && (tvalid_s !== 1'b1 || tdata_s !== stall_data || tlast_s !== stall_last)) begin
          `TB_ERROR(("%0.1f ns ERROR stream: word changed or withdrawn while m_axis_tready was low", $realtime))
        end
        stall_pending = (tvalid_s === 1'b1) && !m_axis_tready;
        stall_data = tdata_s;
        stall_last = tlast_s;
        if (tvalid_s === 1'b1 && m_axis_tready) begin
          if (pkt_count == 0 && grp_count == 0) grp_cycle = cycle;
          pkt[pkt_count] = tdata_s;
          if (tlast_s !== (pkt_count == 9)) begin
            `TB_ERROR(("%0.1f ns ERROR stream: tlast %b on word %0d of a packet", $realtime, tlast_s, pkt_count))
            pkt_count = 0;
            grp_count = 0;
          end else if (pkt_count == 9) begin
            for (int j = 0; j < 10; j++) grp[grp_count][j] = pkt[j];
            pkt_count = 0;
            if (pkt[0][6:4] != 3'(grp_count)) begin
              `TB_ERROR(("%0.1f ns ERROR stream: packet of beam %0d where beam %0d was due", $realtime, pkt[0][6:4], grp_count))
              grp_count = 0;
            end else if (grp_count == BEAMS - 1) begin
              grp_count = 0;
              check_group();
            end else begin
              grp_count++;
            end
          end else begin
            pkt_count++;
          end
        end
      end
    end
  end

  // STREAM CONSUMER
  int ready_mode = 0;

  always @(posedge core_clk) begin
    ready_rng = hash32(ready_rng + 32'h3C6EF372);
    case (ready_mode)
      0: m_axis_tready <= #(DRIVE_NS) 1'b1;
      1: m_axis_tready <= #(DRIVE_NS) ready_rng[1:0] != 2'd0;
      2: m_axis_tready <= #(DRIVE_NS) 1'b0;
      3: m_axis_tready <= #(DRIVE_NS) ~m_axis_tready;
      default: m_axis_tready <= #(DRIVE_NS) ready_rng[3:0] == 4'd0;
    endcase
  end

  // OUTPUTS IN EVERY CYCLE
  int out_of_reset = 0;

  always @(posedge core_clk) begin
    if (monitor_on && rst_s !== 1'b1) begin
      if (awready_s !== 1'b0 || wready_s !== 1'b0 || arready_s !== 1'b0 || bvalid_s !== 1'b0 || rvalid_s !== 1'b0) begin
        `TB_ERROR(("%0.1f ns ERROR axi: ready or valid high during core reset", $realtime))
      end
    end
    if (monitor_on && (bresp_s !== 2'b00 || rresp_s !== 2'b00)) begin
      `TB_ERROR(("%0.1f ns ERROR axi: bresp %b, rresp %b, always OKAY", $realtime, bresp_s, rresp_s))
    end
    out_of_reset = (rst_s === 1'b1) ? out_of_reset + 1 : 0;
    if (monitor_on && out_of_reset > 6 && (phase_s !== ~phase_prev_s || phase_s === 1'bx)) begin
      `TB_ERROR(("%0.1f ns ERROR cfg_phase %b after %b: it must alternate with the core cycles", $realtime, phase_s,
                 phase_prev_s))
    end
  end

`ifdef GO_SPACING_PROBE
  // GO SPACING
  // The probe reads the partitions' dsk_go ports inside the design, which the
  // sign-off bench must not do, so it is built only with GO_SPACING_PROBE.
  wire [3:0] go_port = {dut.u_lane3.dsk_go, dut.u_lane2.dsk_go, dut.u_lane1.dsk_go, dut.u_lane0.dsk_go};
  wire [3:0] go_reset_n = {dut.u_lane3.core_rst_n, dut.u_lane2.core_rst_n, dut.u_lane1.core_rst_n,
                           dut.u_lane0.core_rst_n};
  longint last_go [4] = '{-1, -1, -1, -1};

  // Sampled at the falling edge, where the go that each partition takes at
  // the next rising edge has settled. A core reset clears the partition, and
  // with it the spacing.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (go_reset_n[lane] !== 1'b1) begin
        last_go[lane] = -1;
      end else if (go_port[lane] !== 1'b0) begin
        if (go_port[lane] !== 1'b1) begin
          `TB_ERROR(("%0.1f ns ERROR go spacing: dsk_go of u_lane%0d is %b", $realtime, lane, go_port[lane]))
        end else if (last_go[lane] >= 0 && cycle - last_go[lane] < 8) begin
          `TB_ERROR(("%0.1f ns ERROR go spacing: dsk_go at u_lane%0d %0d core cycles after the one before, at least 8 required",
                     $realtime, lane, cycle - last_go[lane]))
        end
        last_go[lane] = cycle;
      end
    end
  end

  // Failing case of the probe, with +close_go: once the lanes are in
  // lockstep, one extra go three cycles after a go.
  initial begin
    if ($test$plusargs("close_go")) begin
      wait (realignments > 0);
      @(negedge core_clk);
      while (go_port[0] !== 1'b1) @(negedge core_clk);
      repeat (3) @(posedge core_clk);
      #(DRIVE_NS);
      $display("%0.1f ns: dsk_go forced high three cycles after a go", $realtime);
      force dut.dsk_go = 1'b1;
      @(posedge core_clk);
      #(DRIVE_NS);
      release dut.dsk_go;
    end
  end
`endif

`ifdef NINE_CYCLE_PROBE
  // NINE-CYCLE COMBINE
  // With +nine_cycles, each release is held off for the one cycle in which
  // the combine's 8-cycle spacing first allows it, so instants are released
  // 9 cycles apart. The probe reaches into the design, which the sign-off
  // bench must not do, so it is built only with NINE_CYCLE_PROBE.
  bit spacing_before = 1'b1;

  initial begin
    if ($test$plusargs("nine_cycles")) begin
      $display("combine held to 9 cycles an instant");
      forever begin
        @(posedge core_clk);
        #(DRIVE_NS);
        if (dut.u_deskew.spacing_done === 1'b1 && spacing_before !== 1'b1) begin
          force dut.u_deskew.release_allowed = 1'b0;
        end else begin
          release dut.u_deskew.release_allowed;
        end
        spacing_before = dut.u_deskew.spacing_done;
      end
    end
  end
`endif

  // AXI4-LITE MASTER
  int write_count = 0;

  // Returns just after a rising core_clk edge that opened a cfg_clk period,
  // that is an edge after which cfg_phase is high. The slave's outputs as they
  // were before that edge are in the sampled copies.
  task automatic wait_cfg_edge();
    do begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic wait_cfg_edges(int count);
    for (int j = 0; j < count; j++) begin
      wait_cfg_edge();
    end
  endtask

  // The response side, shared by writes and reads: ready after a random delay,
  // with valid and data held until then.
  // One process carries every access, so that its code exists once.
  bit req_pending = 1'b0;
  bit req_write = 1'b0;
  bit [15:0] req_write_addr = 16'd0;
  bit [31:0] req_write_data = 32'd0;
  bit [3:0] req_strb = 4'd0;
  int req_aw_delay = 0;
  int req_w_delay = 0;
  bit req_read = 1'b0;
  bit [15:0] req_read_addr = 16'd0;
  bit [31:0] req_read_data = 32'd0;

  task automatic axi_engine_step();
    bit do_write;
    bit [15:0] write_addr;
    bit [31:0] write_data;
    bit [3:0] strb;
    int aw_delay;
    int w_delay;
    bit do_read;
    bit [15:0] read_addr;
    bit [31:0] read_data;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int b_wait;
    int r_wait;
    int waited;
    bit [31:0] held;
    bit r_held;
    bit b_seen;
    do_write = req_write;
    write_addr = req_write_addr;
    write_data = req_write_data;
    strb = req_strb;
    aw_delay = req_aw_delay;
    w_delay = req_w_delay;
    do_read = req_read;
    read_addr = req_read_addr;
    r_held = 1'b0;
    b_seen = 1'b0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_wait = (rnd() % 4 == 0) ? rnd_range(1, 3) : 0;
    r_wait = (rnd() % 4 == 0) ? rnd_range(1, 3) : 0;
    read_data = 32'd0;
    held = 32'd0;
    waited = 0;
    wait_cfg_edge();
    if (do_write) begin
      s_axil_awaddr <= #(DRIVE_NS) write_addr;
      s_axil_awvalid <= #(DRIVE_NS) (aw_delay == 0);
      s_axil_wdata <= #(DRIVE_NS) write_data;
      s_axil_wstrb <= #(DRIVE_NS) strb;
      s_axil_wvalid <= #(DRIVE_NS) (w_delay == 0);
    end
    if (do_read) begin
      s_axil_araddr <= #(DRIVE_NS) read_addr;
      s_axil_arvalid <= #(DRIVE_NS) 1'b1;
    end
    s_axil_bready <= #(DRIVE_NS) do_write && b_wait == 0;
    s_axil_rready <= #(DRIVE_NS) do_read && r_wait == 0;
    while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
      wait_cfg_edge();
      waited++;
      if (!aw_done && s_axil_awvalid && awready_s === 1'b1) begin
        aw_done = 1'b1;
        s_axil_awvalid <= #(DRIVE_NS) 1'b0;
      end
      if (!w_done && s_axil_wvalid && wready_s === 1'b1) begin
        w_done = 1'b1;
        s_axil_wvalid <= #(DRIVE_NS) 1'b0;
      end
      if (!aw_done && !s_axil_awvalid && waited >= aw_delay) begin
        s_axil_awvalid <= #(DRIVE_NS) 1'b1;
      end
      if (!w_done && !s_axil_wvalid && waited >= w_delay) begin
        s_axil_wvalid <= #(DRIVE_NS) 1'b1;
      end
      if (!ar_done && s_axil_arvalid && arready_s === 1'b1) begin
        ar_done = 1'b1;
        s_axil_arvalid <= #(DRIVE_NS) 1'b0;
      end
      if (!b_done && b_seen && bvalid_s !== 1'b1) begin
        `TB_ERROR(("%0.1f ns ERROR axi: bvalid fell before bready", $realtime))
      end
      if (!b_done && bvalid_s === 1'b1) begin
        b_seen = 1'b1;
        if (s_axil_bready) begin
          b_done = 1'b1;
          s_axil_bready <= #(DRIVE_NS) 1'b0;
          if (bresp_s !== 2'b00) begin
            `TB_ERROR(("%0.1f ns ERROR axi: bresp %b for write to %h", $realtime, bresp_s, write_addr))
          end
          if (!aw_done || !w_done) begin
            `TB_ERROR(("%0.1f ns ERROR axi: write response before address and data were taken", $realtime))
          end
        end else if (b_wait > 0) begin
          b_wait--;
        end else begin
          s_axil_bready <= #(DRIVE_NS) 1'b1;
        end
      end
      if (!r_done && r_held && rvalid_s !== 1'b1) begin
        `TB_ERROR(("%0.1f ns ERROR axi: rvalid fell before rready", $realtime))
      end
      if (!r_done && rvalid_s === 1'b1) begin
        if (s_axil_rready) begin
          r_done = 1'b1;
          s_axil_rready <= #(DRIVE_NS) 1'b0;
          read_data = rdata_s;
          if (rresp_s !== 2'b00) begin
            `TB_ERROR(("%0.1f ns ERROR axi: rresp %b for read of %h", $realtime, rresp_s, read_addr))
          end
          if (!ar_done) begin
            `TB_ERROR(("%0.1f ns ERROR axi: read data before the address was taken", $realtime))
          end
        end else begin
          if (r_held && rdata_s !== held) begin
            `TB_ERROR(("%0.1f ns ERROR axi: rdata changed while rready was low", $realtime))
          end
          r_held = 1'b1;
          held = rdata_s;
          if (r_wait > 0) begin
            r_wait--;
          end else begin
            s_axil_rready <= #(DRIVE_NS) 1'b1;
          end
        end
      end
      if (waited > AXI_TIMEOUT) begin
        `TB_ERROR(("%0.1f ns ERROR axi: access to %h/%h not completed", $realtime, write_addr, read_addr))
        s_axil_awvalid <= #(DRIVE_NS) 1'b0;
        s_axil_wvalid <= #(DRIVE_NS) 1'b0;
        s_axil_arvalid <= #(DRIVE_NS) 1'b0;
        s_axil_bready <= #(DRIVE_NS) 1'b0;
        s_axil_rready <= #(DRIVE_NS) 1'b0;
        break;
      end
    end
    if (do_write) write_count++;
    req_read_data = read_data;
  endtask

  initial begin
    forever begin
      wait (req_pending);
      axi_engine_step();
      req_pending = 1'b0;
    end
  end

  task automatic engine_transfer(bit do_write, bit [15:0] write_addr, bit [31:0] write_data, bit [3:0] strb,
                              int aw_delay, int w_delay, bit do_read, bit [15:0] read_addr,
                              output bit [31:0] read_data);
    req_write = do_write;
    req_write_addr = write_addr;
    req_write_data = write_data;
    req_strb = strb;
    req_aw_delay = aw_delay;
    req_w_delay = w_delay;
    req_read = do_read;
    req_read_addr = read_addr;
    req_pending = 1'b1;
    wait (!req_pending);
    read_data = req_read_data;
  endtask

  task automatic do_axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] unused;
    engine_transfer(1'b1, addr, data, strb, 0, (rnd() % 8 == 0) ? rnd_range(1, 3) : 0, 1'b0, 16'd0, unused);
    mirror_write(addr, data, strb);
  endtask

  task automatic do_axi_read(bit [15:0] addr, output bit [31:0] data);
    engine_transfer(1'b0, 16'd0, 32'd0, 4'd0, 0, 0, 1'b1, addr, data);
  endtask

  task automatic do_expect_read(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    do_axi_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      `TB_ERROR(("%0.1f ns ERROR register %s (%h): read %h, expected %h under mask %h", $realtime, what, addr, data,
                 value, mask))
    end
  endtask

  task automatic mirror_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    int lane;
    int bank;
    int index;
    if (addr >= 16'h8000 && addr < 16'hC000) begin
      lane = int'(addr[13:12]);
      bank = int'(addr[11:10]);
      index = int'(addr[9:2]);
      if (bank < BANKS) begin
        for (int b = 0; b < 4; b++) begin
          if (strb[b]) wmem[lane][bank][index][8 * b +: 8] = data[8 * b +: 8];
        end
        if (strb == 4'hF) wloaded[lane][bank][index] = 1'b1;
        refresh_epoch(lane, bank, index);
      end
    end
    if (addr[15:2] == REG_CTRL[15:2] && strb[0]) arm = data[0];
  endtask

  function automatic bit [31:0] mirror_read(bit [15:0] addr);
    if (addr >= 16'h8000 && addr < 16'hC000 && int'(addr[11:10]) < BANKS) begin
      return wmem[int'(addr[13:12])][int'(addr[11:10])][int'(addr[9:2])];
    end
    return 32'd0;
  endfunction

  task automatic do_load_weights(int half, int beam_set, int weight_profile, bit [31:0] weight_seed);
    int index;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int bank = 0; bank < BANKS; bank++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 8; j++) begin
          index = weight_index(half, beam_set, j >> 2, j & 3);
          do_axi_write(weight_address(lane, bank, index), weight_word(weight_profile, weight_seed, lane, bank, index), 4'hF);
        end
      end
    end
  endtask

  task automatic do_check_weight(int lane, int bank, int index);
    bit [31:0] data;
    if (!wloaded[lane][bank][index]) begin
      `TB_ERROR(("%0.1f ns ERROR bench: weight %0d of lane %0d bank %0d read before it was written", $realtime, index,
                 lane, bank))
    end
    do_axi_read(weight_address(lane, bank, index), data);
    if (data != mirror_read(weight_address(lane, bank, index))) begin
      `TB_ERROR(("%0.1f ns ERROR weight read lane %0d bank %0d word %0d: %h, expected %h", $realtime, lane, bank,
                 index, data, mirror_read(weight_address(lane, bank, index))))
    end
  endtask

  // SLOT STROBE
  int gap_base_half = 0;
  bit gap_swap = 1'b0;

  // same_boundary: a strobe before the same go as the previous strobe.
  task automatic do_slot(int beam_set, bit same_boundary);
    real t;
    longint low;
    longint high;
    bit swap;
    @(posedge core_clk);
    slot_strobe <= #(DRIVE_NS) 1'b1;
    slot_beam_set <= #(DRIVE_NS) 4'(beam_set);
    @(posedge core_clk);
    t = $realtime;
    slot_strobe <= #(DRIVE_NS) 1'b0;
    slot_beam_set <= #(DRIVE_NS) 4'(rnd());
    strobe_taken(t, beam_set, same_boundary);
  endtask

  task automatic strobe_taken(real t, int beam_set, bit same_boundary);
    longint low;
    longint high;
    bit swap;
    swap = arm;
    arm = 1'b0;
    if (same_boundary) begin
      gap_swap = gap_swap | swap;
    end else begin
      gap_base_half = cur_half;
      gap_swap = swap;
    end
    cur_half = gap_base_half ^ int'(gap_swap);
    cur_set = beam_set;
    low = sent_before(t - 500.0) + 1;
    high = sent_before(t) + 1;
    $display("%0.1f ns: slot strobe, beam set %0d, half %0d, from instant %0d to %0d", t, cur_set, cur_half, low, high);
    add_epoch(low, high, cur_half, cur_set);
  endtask


  // COMMAND SERVICE
  // Register accesses, weight loads, strobes and status checks run in this one
  // process; the tests call thin wrappers, so that each body is built once.
  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_EXPECT = 3;
  localparam int CMD_TRANSFER = 4;
  localparam int CMD_LOAD = 5;
  localparam int CMD_CHECK_WEIGHT = 6;
  localparam int CMD_SLOT = 7;
  localparam int CMD_LANE_STATUS = 8;
  localparam int CMD_STATUS = 9;
  localparam int CMD_DROPS = 10;
  localparam int CMD_AGC_RESET = 11;
  int cmd_op = 0;
  bit [31:0] cmd_arg [8] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  string cmd_text = "";
  bit cmd_pending = 1'b0;
  bit [31:0] cmd_result = 32'd0;

  task automatic run_cmd(int op, bit [31:0] a0, bit [31:0] a1, bit [31:0] a2, bit [31:0] a3, bit [31:0] a4,
                         bit [31:0] a5, bit [31:0] a6);
    cmd_op = op;
    cmd_arg[0] = a0;
    cmd_arg[1] = a1;
    cmd_arg[2] = a2;
    cmd_arg[3] = a3;
    cmd_arg[4] = a4;
    cmd_arg[5] = a5;
    cmd_arg[6] = a6;
    cmd_pending = 1'b1;
    wait (!cmd_pending);
  endtask

  initial begin
    bit [31:0] data;
    forever begin
      wait (cmd_pending);
      case (cmd_op)
        CMD_WRITE: do_axi_write(16'(cmd_arg[0]), cmd_arg[1], 4'(cmd_arg[2]));
        CMD_READ: begin
          do_axi_read(16'(cmd_arg[0]), data);
          cmd_result = data;
        end
        CMD_EXPECT: do_expect_read(16'(cmd_arg[0]), cmd_arg[1], cmd_arg[2], cmd_text);
        CMD_TRANSFER: begin
          engine_transfer(cmd_arg[0][0], 16'(cmd_arg[1]), cmd_arg[2], 4'(cmd_arg[3]), int'(cmd_arg[4]),
                          int'(cmd_arg[5]), cmd_arg[0][1], 16'(cmd_arg[6]), data);
          if (cmd_arg[0][0]) mirror_write(16'(cmd_arg[1]), cmd_arg[2], 4'(cmd_arg[3]));
          cmd_result = data;
        end
        CMD_LOAD: do_load_weights(int'(cmd_arg[0]), int'(cmd_arg[1]), int'(cmd_arg[2]), cmd_arg[3]);
        CMD_CHECK_WEIGHT: do_check_weight(int'(cmd_arg[0]), int'(cmd_arg[1]), int'(cmd_arg[2]));
        CMD_SLOT: do_slot(int'(cmd_arg[0]), cmd_arg[1][0]);
        CMD_LANE_STATUS: do_check_lane_status(cmd_arg[0][0], cmd_arg[1][3:0]);
        CMD_AGC_RESET: do_check_agc_reset(real'(cmd_arg[0]));
        CMD_STATUS: do_check_status();
        default: do_check_drops();
      endcase
      cmd_pending = 1'b0;
    end
  end

  task automatic axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    run_cmd(CMD_WRITE, 32'(addr), data, 32'(strb), 0, 0, 0, 0);
  endtask

  task automatic axi_read(bit [15:0] addr, output bit [31:0] data);
    run_cmd(CMD_READ, 32'(addr), 0, 0, 0, 0, 0, 0);
    data = cmd_result;
  endtask

  task automatic expect_read(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    cmd_text = what;
    run_cmd(CMD_EXPECT, 32'(addr), mask, value, 0, 0, 0, 0);
  endtask

  // Write, read or both at once; a write also updates the mirror.
  task automatic axi_transfer(bit do_write, bit [15:0] write_addr, bit [31:0] write_data, bit [3:0] strb,
                              int aw_delay, int w_delay, bit do_read, bit [15:0] read_addr,
                              output bit [31:0] read_data);
    run_cmd(CMD_TRANSFER, {30'd0, do_read, do_write}, 32'(write_addr), write_data, 32'(strb), 32'(aw_delay),
            32'(w_delay), 32'(read_addr));
    read_data = cmd_result;
  endtask

  task automatic load_weights(int half, int beam_set, int weight_profile, bit [31:0] weight_seed);
    run_cmd(CMD_LOAD, 32'(half), 32'(beam_set), 32'(weight_profile), weight_seed, 0, 0, 0);
  endtask

  task automatic check_weight(int lane, int bank, int index);
    run_cmd(CMD_CHECK_WEIGHT, 32'(lane), 32'(bank), 32'(index), 0, 0, 0, 0);
  endtask

  task automatic slot(int beam_set, bit same_boundary);
    run_cmd(CMD_SLOT, 32'(beam_set), 32'(same_boundary), 0, 0, 0, 0, 0);
  endtask

  // overflow: the lanes whose sticky overflow flag must read 1
  task automatic check_lane_status(bit expect_aligned, bit [3:0] overflow = 4'd0);
    run_cmd(CMD_LANE_STATUS, 32'(expect_aligned), 32'(overflow), 0, 0, 0, 0, 0);
  endtask

  // AGC shifts right after a reset or hunt. They must read 2 until the first
  // block after it has been released, which cannot happen before the first
  // marker sent after release_time has reached every lane with 15 instants
  // behind it.
  task automatic check_agc_reset(real release_time);
    longint m;
    real deadline;
    deadline = 1.0e9;
    if (src_run) begin
      m = next_marker_after(release_time - INSTANT_NS);
      while (instant_due(earliest_lane(), m) < release_time) m += MARKER_PERIOD;
      deadline = instant_due(latest_lane(), m + 15);
    end
    run_cmd(CMD_AGC_RESET, 32'(longint'(deadline)), 0, 0, 0, 0, 0, 0);
  endtask

  task automatic check_status();
    run_cmd(CMD_STATUS, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic check_drops();
    run_cmd(CMD_DROPS, 0, 0, 0, 0, 0, 0, 0);
  endtask

  // RESETS
  task automatic note_event(real begin_time, real end_time, bit core);
    if (!event_pending || begin_time < event_begin) event_begin = begin_time;
    if (!event_pending || end_time > event_end) event_end = end_time;
    event_pending = 1'b1;
    if (core) expect_seq_zero = 1'b1;
  endtask

  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    aligned = 1'b0;
    have_last_seq = 1'b0;
    arm = 1'b0;
    cur_half = 0;
    cur_set = 0;
    drops_seen = 0;
    reset_epochs();
  endtask

  task automatic core_reset(real length);
    real t0;
    t0 = $realtime;
    core_reset_begin();
    #(length);
    core_rst_n = 1'b1;
    note_event(t0, $realtime, 1'b1);
  endtask

  task automatic lane_reset(int lane, real length);
    real t0;
    t0 = $realtime;
    lane_rst_n[lane] = 1'b0;
    #(length);
    lane_rst_n[lane] = 1'b1;
    note_event(t0, $realtime, 1'b0);
  endtask

  // WAITING
  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = blocks_checked + count;
    while (blocks_checked < target) @(posedge core_clk);
  endtask

  task automatic wait_aligned();
    while (event_pending) @(posedge core_clk);
    wait_blocks(1);
  endtask

  task automatic wait_sent(longint n);
    while (newest_all_lanes() < n) @(posedge core_clk);
  endtask

  // Time at which lane sends word 0 of instant n, from the schedule.
  function automatic real instant_due(int lane, longint n);
    return word_due(lane, 3 * n);
  endfunction

  function automatic longint next_marker_after(real t);
    longint n;
    n = first_instant + longint'((t - t_origin) / INSTANT_NS) + 1;
    return ((n + MARKER_PERIOD - 1) / MARKER_PERIOD) * MARKER_PERIOD;
  endfunction

  function automatic int earliest_lane();
    int lane;
    lane = 0;
    for (int j = 1; j < 4; j++) begin
      if (skew_words[j] < skew_words[lane]) lane = j;
    end
    return lane;
  endfunction

  function automatic int latest_lane();
    int lane;
    lane = 0;
    for (int j = 1; j < 4; j++) begin
      if (skew_words[j] > skew_words[lane]) lane = j;
    end
    return lane;
  endfunction

  // Pause every lane at instant n for len ns, then let them catch up.
  task automatic gap_at(longint n, real len);
    for (int lane = 0; lane < 4; lane++) begin
      pause_at[lane] = n;
      pause_len[lane] = len;
      pause_skip[lane] = 1'b0;
    end
  endtask

  // Pause at instant n and strobe once every lane has stopped.
  task automatic gap_slot(longint n, int beam_set);
    gap_at(n, 1000.0);
    wait_sent(n - 1);
    wait_ns(600.0);
    slot(beam_set, 1'b0);
  endtask

  // WATCHDOG
  always begin
    #(500.0);
    if (monitor_on) begin
      if ($realtime > run_limit_ns) begin
        `TB_ERROR(("%0.1f ns ERROR watchdog: run limit reached", $realtime))
        finish_bench();
      end
      if (event_pending && src_run && $realtime > event_end + REALIGN_NS) begin
        `TB_ERROR(("%0.1f ns ERROR stream: no realignment %0.1f ns after the reset or hunt cause ended", $realtime,
                   REALIGN_NS))
        event_end = $realtime;
      end
      if (stream_expected && aligned && !event_pending && ready_mode == 0
          && $realtime > last_group_time + 4000.0) begin
        `TB_ERROR(("%0.1f ns ERROR stream: no block for 4 us", $realtime))
        last_group_time = $realtime;
      end
    end
  end

  // STATUS CHECKS
  task automatic do_check_lane_status(bit expect_aligned, bit [3:0] overflow);
    bit [31:0] data;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      do_axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
      if (data[0] !== overflow[lane] || data[1] !== 1'b0 || data[3] !== 1'b0 || (expect_aligned && data[2] !== 1'b1)
          || data[31:12] != 20'd0) begin
        `TB_ERROR(("%0.1f ns ERROR LANE_STATUS_%0d is %h: overflow must be %0d, underflow and fault 0%s", $realtime,
                   lane, data, overflow[lane], expect_aligned ? ", aligned 1" : ""))
      end
    end
  endtask

  task automatic do_check_agc_reset(real deadline);
    bit [31:0] data;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      do_axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
      if ($realtime > deadline) begin
        $display("%0.1f ns: AGC shifts of lane %0d not checked, a block may have been released since the reset", $realtime,
                 lane);
      end else if (data[11:4] !== 8'hAA) begin
        `TB_ERROR(("%0.1f ns ERROR LANE_STATUS_%0d is %h: every AGC shift must read 2 after a reset or hunt", $realtime,
                   lane, data))
      end
    end
  endtask

  task automatic do_check_status();
    bit [31:0] data;
    do_axi_read(REG_STATUS, data);
    if (data[0] != 1'(cur_half) || data[1] !== 1'b1 || data[7:4] != 4'd0 || data[11:8] != 4'(cur_set)
        || data[3:2] != 2'd0 || data[31:12] != 20'd0) begin
      `TB_ERROR(("%0.1f ns ERROR STATUS is %h: expected HALF %0d, LOCKSTEP 1, no faults, BEAM_SET %0d", $realtime,
                 data, cur_half, cur_set))
    end
  endtask

  task automatic do_check_drops();
    bit [31:0] data;
    do_axi_read(REG_DROPS, data);
    if (data != 32'(drops_seen)) begin
      `TB_ERROR(("%0.1f ns ERROR DROPS is %0d, sequence gaps show %0d", $realtime, data, drops_seen))
    end
  endtask

  task automatic end_checks();
    stream_expected = 1'b0;
    check_status();
    check_lane_status(1'b1);
    check_drops();
    if (realignments == 0) begin
      `TB_ERROR(("%0.1f ns ERROR stream: never aligned", $realtime))
    end
    $display("%0.1f ns: %0d blocks checked, %0d realignments, %0d drops, %0d register writes", $realtime,
             blocks_checked, realignments, drops_seen, write_count);
  endtask

  // START
  task automatic start_lanes(longint first);
    first_instant = first;
    t_origin = $realtime + 100.0;
    for (int lane = 0; lane < 4; lane++) begin
      next_word[lane] = 3 * first;
    end
    src_run = 1'b1;
    if (event_pending) event_end = t_origin;
  endtask

  // Reset is applied twice from a random start. A simulator with two-state
  // registers sees no falling edge on a synchronized reset that starts at 0,
  // so the registers behind it only reset on the second pulse.
  task automatic power_up();
    real t0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      wait_ns(5.0);
      for (int lane = 0; lane < 4; lane++) begin
        lane_rst_n[lane] = 1'b0;
      end
      core_rst_n = 1'b0;
      wait_ns(RESET_NS);
      if (pulse == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_rst_n[lane] = 1'b1;
        end
        core_rst_n = 1'b1;
        wait_ns(200.0);
      end
    end
    reset_epochs();
    monitor_on = 1'b1;
    t0 = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      wait_ns(13.0);
      lane_rst_n[lane] = 1'b1;
    end
    wait_ns(40.0);
    core_rst_n = 1'b1;
    note_event(t0, $realtime, 1'b1);
    wait_cfg_edges(4);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_agc_reset($realtime);
  endtask

  task automatic hunts_read(output int value);
    bit [31:0] data;
    axi_read(REG_HUNTS, data);
    value = int'(data);
  endtask

  // HUNTS counts rising edges of dsk_hunt: one for each cause.
  task automatic expect_hunts(int expected, string cause);
    int after;
    hunts_read(after);
    if (after != expected) begin
      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after %s, expected %0d", $realtime, after, cause, expected))
    end
  endtask

  // COMMON STEPS
  task automatic start_traffic(longint first);
    start_lanes(first);
    stream_expected = 1'b1;
    wait_aligned();
  endtask

  function automatic longint marker_ahead(real lead);
    longint m;
    m = next_marker_after($realtime);
    while (instant_due(earliest_lane(), m) < $realtime + lead) m += MARKER_PERIOD;
    return m;
  endfunction

  // A block boundary of the current alignment that no lane has reached yet.
  function automatic longint block_ahead();
    longint n;
    n = newest_done[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (newest_done[lane] > n) n = newest_done[lane];
    end
    n = n + 4;
    return base_marker + ((n - base_marker + 15) / 16) * 16;
  endfunction

  // CTRL write whose handshake meets a slot strobe in the same core cycle.
  task automatic write_with_strobe(bit [31:0] data, int beam_set);
    bit aw_done;
    bit w_done;
    bit struck;
    real t;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    struck = 1'b0;
    waited = 0;
    t = 0.0;
    wait_cfg_edge();
    s_axil_awaddr <= #(DRIVE_NS) REG_CTRL;
    s_axil_awvalid <= #(DRIVE_NS) 1'b1;
    s_axil_wdata <= #(DRIVE_NS) data;
    s_axil_wstrb <= #(DRIVE_NS) 4'hF;
    s_axil_wvalid <= #(DRIVE_NS) 1'b1;
    s_axil_bready <= #(DRIVE_NS) 1'b1;
    while (!(aw_done && w_done) && waited < AXI_TIMEOUT) begin
      @(negedge core_clk);
      if (cfg_phase === 1'b0 && (aw_done || s_axil_awready === 1'b1) && (w_done || s_axil_wready === 1'b1)) begin
        slot_strobe = 1'b1;
        slot_beam_set = 4'(beam_set);
        struck = 1'b1;
      end
      @(posedge core_clk);
      t = $realtime;
      #(DRIVE_NS);
      waited++;
      if (struck) begin
        slot_strobe = 1'b0;
      end
      if (cfg_phase === 1'b1) begin
        if (awready_s === 1'b1) begin
          aw_done = 1'b1;
          s_axil_awvalid <= #(DRIVE_NS) 1'b0;
        end
        if (wready_s === 1'b1) begin
          w_done = 1'b1;
          s_axil_wvalid <= #(DRIVE_NS) 1'b0;
        end
      end
    end
    if (!struck) begin
      `TB_ERROR(("%0.1f ns ERROR axi: CTRL write not taken", $realtime))
      return;
    end
    strobe_taken(t, beam_set, 1'b0);
    arm = data[0];
    while (waited < AXI_TIMEOUT) begin
      wait_cfg_edge();
      waited++;
      if (bvalid_s === 1'b1) begin
        s_axil_bready <= #(DRIVE_NS) 1'b0;
        break;
      end
    end
    write_count++;
  endtask

  // WORKLOAD
  // FIGURE instant_cycles is the core's own release spacing, which shows only
  // while every elastic buffer already holds the next instant. A lane at its
  // specified rate sends an instant in 65.1 ns, and the core needs 8 cycles:
  // 60.14 ns at 7.518 ns and 52.96 ns at 6.62 ns, so in steady traffic the
  // releases follow the lanes. The burst therefore stops core_clk for 1.2 us
  // just after a block's header, while the reader is aligned, and every lane
  // goes on sending at its specified rate: each buffer gains 18.4 instants
  // (55 words). After the resume the backlog drains by 1 - 60.14 / 65.1 =
  // 0.076 instant a release at 7.518 ns (about 240 releases) and by
  // 1 - 52.96 / 65.1 = 0.186 at 6.62 ns (about 99).
  //
  // A header comes 24 to about 40 cycles after its block's 16th go, so block
  // b + 16 may start before the stop, and block b + 32 starts after the
  // resume. The pairs b + 32 / b + 48 to b + 64 / b + 80 are measured; the last
  // ends at the go of instant b + 95, about 77 releases after the resume. The
  // burst then waits for a pair spacing above 128 cycles, which shows that a go
  // waited for a lane and the backlog has drained, before the next slot strobe
  // or register access.
  localparam real BURST_STOP_NS = 1200.0;
  localparam int DRAIN_BLOCKS = 32;
  int figure = 0;
  int figure_samples = 0;

  task automatic figure_burst();
    longint g;
    longint b;
    longint f;
    longint spacing;
    longint stopped_at;
    int now_slot;
    int before_slot;
    int target;
    bit drained;
    ready_mode = 0;
    // stop just after a header
    do begin
      g = grp_cycle;
      while (grp_cycle == g) @(posedge core_clk);
    end while (!aligned || event_pending);
    stop_core_clock();
    stopped_at = cycle;
    $display("%0.1f ns: core_clk stopped for %0.1f ns after the header at cycle %0d", $realtime, BURST_STOP_NS,
             grp_cycle);
    wait_ns(BURST_STOP_NS);
    core_hold = 1'b0;
    // the stopped block's first instant
    target = blocks_checked + 1;
    while (blocks_checked < target && !event_pending) @(posedge core_clk);
    b = last_block_first;
    while (last_block_first < b + 80 && !event_pending) @(posedge core_clk);
    for (int j = 3; j <= 5; j++) begin
      f = b + 16 * j;
      now_slot = int'((f / 16) % HEADERS);
      before_slot = int'(((f - 16) / 16) % HEADERS);
      if (hdr_first[now_slot] != f || hdr_first[before_slot] != f - 16 || hdr_cycle[before_slot] <= stopped_at) begin
        `TB_ERROR(("%0.1f ns ERROR workload: blocks at %0d and %0d not both seen after the resume", $realtime, f - 16, f))
      end else begin
        spacing = hdr_cycle[now_slot] - hdr_cycle[before_slot];
        $display("workload: blocks at %0d and %0d, headers %0d cycles apart", f - 16, f, spacing);
        if (spacing != 128) begin
          `TB_ERROR(("%0.1f ns ERROR workload: 16 instants released in %0d cycles with every buffer holding data, expected 8 cycles an instant",
                     $realtime, spacing))
        end
        if (int'(spacing) - 120 > figure) figure = int'(spacing) - 120;
        figure_samples++;
      end
    end
    // drain back to lane-limited spacing
    drained = 1'b0;
    for (int k = 0; k < DRAIN_BLOCKS && !drained && !event_pending; k++) begin
      wait_blocks(1);
      f = last_block_first;
      now_slot = int'((f / 16) % HEADERS);
      before_slot = int'(((f - 16) / 16) % HEADERS);
      drained = hdr_first[before_slot] == f - 16 && hdr_cycle[now_slot] - hdr_cycle[before_slot] > 128;
    end
    if (!drained) begin
      `TB_ERROR(("%0.1f ns ERROR workload: backlog not drained %0d blocks after the resume", $realtime, DRAIN_BLOCKS))
    end else begin
      $display("%0.1f ns: backlog drained, blocks at %0d and %0d %0d cycles apart", $realtime, f - 16, f,
               hdr_cycle[now_slot] - hdr_cycle[before_slot]);
    end
  endtask

  task automatic test_workload();
    int hunts_before;
    int hunts_after;
    skew_words = '{0.0, 16.0, 33.0, 48.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd100);
    load_weights(0, 1, WEIGHTS_RANDOM, sample_seed + 32'd101);
    load_weights(0, 2, WEIGHTS_RANDOM, sample_seed + 32'd102);
    start_traffic(3 * MARKER_PERIOD - 24);
    hunts_read(hunts_before);
    if (hunts_before != 1) begin
      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after core reset and deskew, expected 1", $realtime, hunts_before))
    end
    ready_mode = 1;
    wait_blocks(6);
    ready_mode = 0;
    slot(1, 1'b0);
    wait_blocks(4);
    figure_burst();
    slot(2, 1'b0);
    wait_blocks(4);
    figure_burst();
    ready_mode = 1;
    wait_blocks(4);
    ready_mode = 0;
    wait_blocks(2);
    hunts_read(hunts_after);
    if (hunts_after != hunts_before) begin
      `TB_ERROR(("%0.1f ns ERROR HUNTS rose from %0d to %0d in steady traffic", $realtime, hunts_before, hunts_after))
    end
    end_checks();
    if (figure_samples == 0) begin
      `TB_ERROR(("%0.1f ns ERROR workload: instant spacing not measured", $realtime))
    end
    $display("FIGURE instant_cycles %0d", figure);
  endtask

  // DESKEW
  // Core reset released before marker m reaches any lane, between the lanes,
  // and after it has passed every lane.
  task automatic test_deskew();
    longint m;
    real times [4];
    real swap;
    real release_time;
    real length;
    if (seed_value == 1) begin
      skew_words = '{0.0, 48.0, 20.0, 35.0};
    end else begin
      skew_words = '{48.0, 0.0, 31.0, 12.0};
    end
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd200);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    for (int phase = 0; phase < 5; phase++) begin
      m = marker_ahead(3000.0);
      for (int lane = 0; lane < 4; lane++) begin
        times[lane] = instant_due(lane, m);
      end
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 3 - j; k++) begin
          if (times[k] > times[k + 1]) begin
            swap = times[k];
            times[k] = times[k + 1];
            times[k + 1] = swap;
          end
        end
      end
      case (phase)
        0: release_time = times[0] - 400.0;
        1: release_time = (times[0] + times[1]) / 2.0;
        2: release_time = (times[1] + times[2]) / 2.0;
        3: release_time = (times[2] + times[3]) / 2.0;
        default: release_time = times[3] + 400.0;
      endcase
      length = (phase < 3) ? RESET_NS : RESET_NS + real'(rnd_range(0, 200));
      wait_until(release_time - length);
      $display("%0.1f ns: core reset of %0.1f ns, released at %0.1f ns against marker %0d at %0.1f to %0.1f ns",
               $realtime, length, release_time, m, times[0], times[3]);
      core_reset(length);
      check_agc_reset($realtime);
      wait_aligned();
      $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
      expect_hunts(1, "a core reset and deskew");
      check_lane_status(1'b1);
      wait_blocks(2);
    end
    check_lane_status(1'b1);
    end_checks();
  endtask

  // MARKER FAULTS
  // The top hunts when instant hunt_instant is due. The block that ends at
  // last_block + 15 is the last one sent before the discontinuity.
  task automatic marker_fault(int lane, longint drop, longint extra, longint hunt_instant, longint last_block,
                              string what);
    int hunts_before;
    hunts_read(hunts_before);
    expect_last_first = last_block;
    marker_drop[lane] = drop;
    marker_extra[lane] = extra;
    $display("%0.1f ns: %s on lane %0d at instant %0d", $realtime, what, lane, hunt_instant);
    wait_sent(hunt_instant + 1);
    note_event(word0_time[earliest_lane()][hunt_instant % RING], done_time[latest_lane()][hunt_instant % RING], 1'b0);
    marker_drop[lane] = -1;
    marker_extra[lane] = -1;
    wait_aligned();
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    check_lane_status(1'b1);
    wait_blocks(2);
    expect_hunts(hunts_before + 1, what);
  endtask

  // A hunt at a block's first instant discards the block before it, whose
  // 16th instant is still in flight.
  task automatic test_marker_off();
    longint m;
    int hunts_before;
    real t0;
    skew_words = '{48.0, 0.0, 20.0, 35.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd300);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    expect_hunts(1, "core reset");
    m = marker_ahead(2000.0);
    marker_fault(2, m, m + 1, m, m - 32, "marker one instant late");
    m = marker_ahead(2000.0);
    marker_fault(1, m, m - 1, m - 1, m - 32, "marker one instant early");
    m = marker_ahead(2000.0);
    marker_fault(0, m, -1, m, m - 32, "marker missing");

    // Fill above 192 words: lane 1 loses 5.5 us of data.
    hunts_read(hunts_before);
    m = newest_done[1] + 20;
    expect_last_first = base_marker + ((m - base_marker) / 16) * 16 - 16;
    pause_at[1] = m;
    pause_len[1] = 5500.0;
    pause_skip[1] = 1'b1;
    while (newest_done[1] < m - 1 || $realtime < word0_time[1][(m - 1) % RING] + 100.0) @(posedge core_clk);
    t0 = $realtime;
    $display("%0.1f ns: lane 1 stops for 5.5 us at instant %0d", $realtime, m);
    wait_until(pause_until[1]);
    note_event(t0, pause_until[1] + 40.0, 1'b0);
    wait_aligned();
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    wait_blocks(2);
    expect_hunts(hunts_before + 1, "fill above 192 words");
    check_lane_status(1'b1);
    end_checks();
  endtask

  // Hunts 5, 9 and 15 instants into a block: the partial block is discarded,
  // the block before it is sent, and the counters restart at the next marker.
  task automatic test_rehunt();
    longint m;
    skew_words = '{12.0, 48.0, 0.0, 30.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd350);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    m = marker_ahead(2000.0);
    marker_fault(3, -1, m + 3 * 16 + 5, m + 3 * 16 + 5, m + 2 * 16, "marker five instants into a block");
    m = marker_ahead(2000.0);
    marker_fault(0, -1, m + 16 + 9, m + 16 + 9, m, "marker nine instants into a block");
    m = marker_ahead(2000.0);
    marker_fault(1, -1, m + 6 * 16 + 15, m + 6 * 16 + 15, m + 5 * 16, "marker fifteen instants into a block");
    check_lane_status(1'b1);
    end_checks();
  endtask

  // LANE RESETS
  // One lane reset, asserted delay ns after the lane edge that captured a word
  // or marker at edge_time, with a weight access to that partition in the
  // first cfg_clk cycle after it.
  task automatic lane_reset_event(int lane, real edge_time, real delay, real length, int hunts_before, int ev);
    real t0;
    wait_until(edge_time + delay);
    $display("%0.1f ns: lane %0d reset for %0.1f ns, %0.1f ns after the capture edge", $realtime, lane, length,
             $realtime - edge_time);
    lane_reset(lane, length);
    t0 = $realtime;
    check_weight(lane, ev % 2, weight_index(0, 0, ev % 2, ev % 4));
    check_agc_reset(t0);
    wait_aligned();
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    expect_hunts(hunts_before + 1, "a lane reset");
    check_lane_status(1'b1);
    wait_blocks(1);
  endtask

  // Each lane alone, asserted across the Gray pointer step of an ordinary
  // word, with the release phase moving too; then a long reset with its fault
  // seen in STATUS and LANE_STATUS.
  task automatic test_lane_reset();
    int hunts;
    longint m;
    int lane;
    real edge_time;
    real period;
    real t0;
    bit [31:0] data;
    skew_words = '{35.0, 48.0, 0.0, 20.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd400);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    for (int ev = 0; ev < 12; ev++) begin
      lane = 3 - ev % 4;
      m = marker_ahead(3500.0) - 30;
      hunts_read(hunts);
      while (next_word[lane] <= 3 * m) @(posedge core_clk);
      edge_time = word0_time[lane][m % RING] + lane_period[lane];
      lane_reset_event(lane, edge_time, 4.3 * ev, RESET_NS + 1.9 * ev, hunts, ev);
    end

    // Lane 2 reset for exactly the minimum while its clock runs at the
    // slowest period, as a recovered clock may while its PHY locks. The lane
    // falls behind its schedule meanwhile, and lane 2 has the least skew, so
    // the lanes stay within 48 words. The clock returns to its own period 1 us
    // after the release.
    lane = 2;
    period = lane_period[lane];
    hunts_read(hunts);
    lane_period[lane] = SLOW_LANE_NS;
    wait_ns(4.0 * SLOW_LANE_NS);
    $display("%0.1f ns: lane %0d reset for %0.1f ns with its clock at %0.1f ns", $realtime, lane, RESET_NS,
             SLOW_LANE_NS);
    lane_reset(lane, RESET_NS);
    t0 = $realtime;
    check_agc_reset(t0);
    wait_until(t0 + 1000.0);
    lane_period[lane] = period;
    wait_aligned();
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    expect_hunts(hunts + 1, "a lane reset with a slow lane clock");
    check_lane_status(1'b1);
    wait_blocks(2);

    // A long reset of lane 1 across a marker: the top holds dsk_hunt all along,
    // so the other readers keep discarding past that marker, and their buffers,
    // which receive about 300 words meanwhile, never overflow.
    lane = 1;
    hunts_read(hunts);
    m = marker_ahead(2000.0);
    wait_until(instant_due(earliest_lane(), m) - 500.0);
    lane_rst_n[lane] = 1'b0;
    edge_time = $realtime;
    note_event(edge_time, edge_time, 1'b0);
    wait_ns(300.0);
    axi_read(REG_STATUS, data);
    if (data[4 + lane] !== 1'b1) begin
      `TB_ERROR(("%0.1f ns ERROR STATUS %h: no fault for lane %0d in reset", $realtime, data, lane))
    end
    axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
    if (data[3] !== 1'b1 || data[2] !== 1'b0) begin
      `TB_ERROR(("%0.1f ns ERROR LANE_STATUS_%0d %h: expected fault 1, aligned 0 in reset", $realtime, lane, data))
    end
    wait_until(edge_time + 8000.0);
    lane_rst_n[lane] = 1'b1;
    note_event(edge_time, $realtime, 1'b0);
    wait_aligned();
    wait_blocks(2);
    expect_hunts(hunts + 1, "a long lane reset");
    check_lane_status(1'b1);
    restart_with_core_stopped();
    wait_blocks(2);
    end_checks();
  endtask

  // Every lane reset is released while core_clk stands still, so the lane sides
  // leave reset and the read sides stay in it. The writers must wait for their
  // read sides: the 320 or so words that each lane sends until core_clk runs
  // again, a marker among them, are dropped, nothing overflows, and the stream
  // realigns on a marker sent after the clock restarted.
  task automatic restart_with_core_stopped();
    int hunts;
    longint m;
    real t0;
    real restart_time;
    hunts_read(hunts);
    m = marker_ahead(3000.0);
    wait_until(instant_due(earliest_lane(), m) - 2000.0);
    stream_expected = 1'b0;
    t0 = $realtime;
    for (int j = 0; j < 4; j++) lane_rst_n[j] = 1'b0;
    wait_ns(RESET_NS);
    stop_core_clock();
    wait_ns(20.0);
    for (int j = 0; j < 4; j++) lane_rst_n[j] = 1'b1;
    $display("%0.1f ns: lane resets released with core_clk stopped since %0.1f ns, marker %0d due at %0.1f ns",
             $realtime, $realtime - 20.0, m, instant_due(earliest_lane(), m));
    wait_until(t0 + 7200.0);
    core_hold = 1'b0;
    restart_time = $realtime;
    note_event(restart_time, restart_time, 1'b0);
    check_agc_reset(restart_time);
    wait_aligned();
    stream_expected = 1'b1;
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    expect_hunts(hunts + 1, "lane resets released with core_clk stopped");
    check_lane_status(1'b1);
  endtask

  // RESET SWEEP
  // Lane resets of minimum length asserted across the marker toggle transfer,
  // then core resets: alone with a write and a read in the first cfg_clk
  // cycle, with a slot strobe inside, together with every lane reset,
  // overlapping them, and released across a Gray pointer step.
  task automatic test_reset_sweep();
    int hunts;
    longint m;
    longint n;
    int lane;
    real edge_time;
    real t0;
    bit [31:0] data;
    skew_words = '{20.0, 0.0, 48.0, 31.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd500);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    for (int ev = 0; ev < 12; ev++) begin
      lane = ev % 4;
      m = marker_ahead(1500.0);
      hunts_read(hunts);
      while (marker_sent_for[lane] != m) @(posedge core_clk);
      edge_time = mark_time[lane][(m / MARKER_PERIOD) % MARKS] + lane_period[lane];
      lane_reset_event(lane, edge_time, 5.0 * ev, RESET_NS, hunts, ev);
    end

    wait_ns(real'(rnd_range(0, 3000)) + real'(rnd_range(0, 999)) / 100.0);
    $display("%0.1f ns: core reset alone", $realtime);
    core_reset(RESET_NS);
    t0 = $realtime;
    axi_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, 0, 0, 1'b1, REG_CTRL, data);
    if (data != 32'd1) begin
      `TB_ERROR(("%0.1f ns ERROR CTRL read %h with its write in the first cycle after reset", $realtime, data))
    end
    check_agc_reset(t0);
    check_weight(2, 1, weight_index(0, 0, 1, 2));
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    axi_write(REG_CTRL, 32'd0, 4'hF);
    wait_aligned();
    expect_hunts(1, "a core reset");
    wait_blocks(2);

    $display("%0.1f ns: slot strobe during core reset", $realtime);
    edge_time = $realtime;
    core_reset_begin();
    wait_ns(RESET_NS / 2.0);
    @(posedge core_clk);
    slot_strobe <= #(DRIVE_NS) 1'b1;
    slot_beam_set <= #(DRIVE_NS) 4'd7;
    @(posedge core_clk);
    slot_strobe <= #(DRIVE_NS) 1'b0;
    wait_ns(RESET_NS / 2.0);
    core_rst_n = 1'b1;
    note_event(edge_time, $realtime, 1'b1);
    wait_aligned();
    check_status();
    wait_blocks(1);

    $display("%0.1f ns: core and lane resets together", $realtime);
    edge_time = $realtime;
    for (int j = 0; j < 4; j++) lane_rst_n[j] = 1'b0;
    core_reset_begin();
    wait_ns(RESET_NS);
    for (int j = 0; j < 4; j++) lane_rst_n[j] = 1'b1;
    core_rst_n = 1'b1;
    note_event(edge_time, $realtime, 1'b1);
    t0 = $realtime;
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_agc_reset(t0);
    wait_aligned();
    expect_hunts(1, "core and lane resets");
    wait_blocks(2);

    $display("%0.1f ns: overlapping core and lane resets", $realtime);
    edge_time = $realtime;
    lane_rst_n[1] = 1'b0;
    wait_ns(30.0);
    core_reset_begin();
    wait_ns(RESET_NS - 100.0);
    lane_rst_n[3] = 1'b0;
    wait_ns(100.0);
    core_rst_n = 1'b1;
    wait_ns(40.0);
    lane_rst_n[1] = 1'b1;
    wait_ns(RESET_NS - 140.0);
    lane_rst_n[3] = 1'b1;
    note_event(edge_time, $realtime, 1'b1);
    wait_aligned();
    wait_blocks(2);

    for (int ev = 0; ev < 8; ev++) begin
      t0 = $realtime;
      core_reset_begin();
      wait_ns(RESET_NS);
      n = newest_done[2];
      while (newest_done[2] == n) @(posedge core_clk);
      edge_time = done_time[2][(n + 1) % RING] + lane_period[2];
      wait_until(edge_time + 6.1 * ev);
      core_rst_n = 1'b1;
      note_event(t0, $realtime, 1'b1);
      $display("%0.1f ns: core reset of %0.1f ns released %0.1f ns after a lane 2 capture edge", $realtime,
               $realtime - t0, 6.1 * ev);
      t0 = $realtime;
      expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL");
      check_agc_reset(t0);
      wait_aligned();
      expect_hunts(1, "a core reset");
      check_lane_status(1'b1);
      wait_blocks(1);
    end
    check_lane_status(1'b1);
    end_checks();
  endtask

  // WEIGHTS
  task automatic test_weights();
    longint g;
    int index;
    bit [31:0] target;
    bit [31:0] data;
    skew_words = '{10.0, 48.0, 0.0, 25.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd600);
    load_weights(0, 5, WEIGHTS_RANDOM, sample_seed + 32'd605);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);

    // Inactive half during traffic, some words by bytes.
    load_weights(1, 6, WEIGHTS_RANDOM, sample_seed + 32'd606);
    for (int lane = 0; lane < 4; lane++) begin
      index = weight_index(1, 6, lane % 2, lane);
      target = weight_word(WEIGHTS_RANDOM, sample_seed + 32'd606, lane, 1, index) ^ 32'hA5A5_5A5A;
      axi_write(weight_address(lane, 1, index), ~target, 4'hF);
      axi_write(weight_address(lane, 1, index), target, 4'b0011);
      axi_write(weight_address(lane, 1, index), target, 4'b1100);
      check_weight(lane, 1, index);
    end
    load_weights(1, 9, WEIGHTS_RANDOM, sample_seed + 32'd609);
    for (int j = 0; j < 8; j++) begin
      check_weight(j % 4, j / 4, weight_index(j % 2, (j % 2) ? 9 : 5, j / 4, j % 4));
    end
    if (BANKS < 3) axi_write(weight_address(1, 2, 5), 32'hDEAD_BEEF, 4'hF);
    axi_write(weight_address(1, 3, 250), 32'h1234_5678, 4'hF);
    if (BANKS < 3) expect_read(weight_address(1, 2, 5), 32'hFFFF_FFFF, 32'd0, "bank 2");
    expect_read(weight_address(1, 3, 250), 32'hFFFF_FFFF, 32'd0, "bank 3");

    // Armed swap in a gap: the switch instant is known exactly.
    axi_write(REG_CTRL, 32'd1, 4'hF);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL");
    check_status();
    g = block_ahead() + 7;
    gap_slot(g, 6);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after strobe");
    check_status();
    wait_blocks(3);

    // Strobe in traffic without ARM.
    slot(9, 1'b0);
    check_status();
    wait_blocks(3);

    // Load the inactive half, arm, strobe in traffic.
    load_weights(0, 12, WEIGHTS_RANDOM, sample_seed + 32'd612);
    axi_write(REG_CTRL, 32'd1, 4'hF);
    slot(12, 1'b0);
    check_status();
    wait_blocks(3);

    // Two strobes before one go, both armed: one swap, later beam set.
    g = block_ahead() + 3;
    gap_at(g, 1400.0);
    wait_sent(g - 1);
    wait_ns(500.0);
    axi_write(REG_CTRL, 32'd1, 4'hF);
    slot(0, 1'b0);
    axi_write(REG_CTRL, 32'd1, 4'hF);
    slot(6, 1'b1);
    check_status();
    wait_blocks(3);

    // CTRL write in the cycle of a strobe: the strobe takes ARM as it was.
    axi_write(REG_CTRL, 32'd1, 4'hF);
    g = block_ahead() + 11;
    gap_at(g, 1000.0);
    wait_sent(g - 1);
    wait_ns(500.0);
    write_with_strobe(32'd0, 12);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL written with a strobe");
    check_status();
    wait_blocks(3);
    g = block_ahead() + 2;
    gap_at(g, 1000.0);
    wait_sent(g - 1);
    wait_ns(500.0);
    write_with_strobe(32'd1, 0);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL written with a strobe");
    axi_write(REG_CTRL, 32'd0, 4'hF);
    check_status();
    wait_blocks(3);
    check_lane_status(1'b1);
    end_checks();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    bit [3:0] positions;
    real t0;
    skew_words = '{30.0, 12.0, 48.0, 0.0};
    power_up();
    load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd700);
    load_weights(0, 10, WEIGHTS_RANDOM, sample_seed + 32'd710);
    load_weights(0, 11, WEIGHTS_RANDOM, sample_seed + 32'd711);
    slot(10, 1'b0);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);
    drops_allowed = 1'b1;
    stream_expected = 1'b0;

    ready_mode = 2;
    wait_ns(3600.0);
    ready_mode = 0;
    wait_blocks(6);
    if (drops_seen == 0) begin
      `TB_ERROR(("%0.1f ns ERROR backpressure: no block dropped after 3.6 us without tready", $realtime))
    end
    check_drops();
    axi_write(REG_DROPS, 32'd0, 4'b1110);
    check_drops();
    axi_write(REG_DROPS, 32'd0, 4'b0001);
    drops_seen = 0;
    check_drops();

    ready_mode = 2;
    wait_ns(22000.0);
    ready_mode = 3;
    slot(11, 1'b0);
    wait_blocks(4);
    ready_mode = 4;
    wait_ns(6000.0);
    ready_mode = 1;
    wait_blocks(4);
    for (int j = 0; j < 6; j++) begin
      ready_mode = 2;
      wait_ns(real'(rnd_range(10, 400)) + 0.37 * j);
      ready_mode = 1;
      wait_ns(real'(rnd_range(10, 400)));
    end
    ready_mode = 0;
    wait_blocks(4);
    check_drops();
    if (drops_seen < 17) begin
      `TB_ERROR(("%0.1f ns ERROR backpressure: %0d drops, the long stall should drop more than 16", $realtime,
                 drops_seen))
    end
    alias_writes();
    check_lane_status(1'b1);

    ready_mode = 0;
    positions = 4'b1111;
    while (positions != 4'd0) begin
      stalled_reader(positions, 255, 1'b0);
    end
    stalled_reader(positions, 300, 1'b1);
    wait_blocks(4);
    check_lane_status(1'b1, 4'b1111);

    // The overflow flags stay set until a reset of their buffer: the resets
    // of lanes 0 and 1 clear theirs, and a core reset clears the others.
    $display("%0.1f ns: lanes 0 and 1 reset with their overflow flags set", $realtime);
    t0 = $realtime;
    lane_rst_n[0] = 1'b0;
    lane_rst_n[1] = 1'b0;
    wait_ns(RESET_NS);
    lane_rst_n[0] = 1'b1;
    lane_rst_n[1] = 1'b1;
    note_event(t0, $realtime, 1'b0);
    check_agc_reset($realtime);
    wait_aligned();
    check_lane_status(1'b1, 4'b1100);
    $display("%0.1f ns: core reset with the overflow flags of lanes 2 and 3 set", $realtime);
    core_reset(RESET_NS);
    check_agc_reset($realtime);
    wait_aligned();
    check_lane_status(1'b1);
    end_checks();
  endtask

  // STALLED READER
  // Every lane stops at instant g, with the read pointer of lane 0 at a chosen
  // position once the core has read every word. core_clk then stops, and every
  // lane sends `words` more data words into its empty buffer. A buffer takes
  // 256 words and drops the rest, setting its sticky overflow flag. When
  // core_clk runs again, the fill above 192 makes the top hunt, and the lanes
  // hold for another microsecond, until the readers have discarded words and
  // the writers have seen it.
  // The positions 79 + 128k end in binary 1111 and set Gray bit 3, where a
  // wrong Gray bit moves the writer's fill estimate furthest, in each quarter
  // of the pointer range. Each call takes the nearest position still in
  // `positions` and clears it; with none left, any position will do.
  task automatic stalled_reader(inout bit [3:0] positions, input int words, input bit expect_overflow);
    longint g;
    longint offset;
    int position;
    int hunts;
    bit holding;
    real t0;
    real t1;
    hunts_read(hunts);
    offset = words_sent[0] - next_word[0];
    g = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (next_word[lane] / 3 + 40 > g) g = next_word[lane] / 3 + 40;
    end
    /*verilator unroll_disable*/
    forever begin
      position = int'((((3 * g + offset) % 512) + 512) % 512);
      if (positions == 4'd0 || (position % 128 == 79 && positions[position / 128])) break;
      g++;
    end
    if (positions != 4'd0) positions[position / 128] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      quota[lane] = 3 * g - next_word[lane];
    end
    holding = 1'b0;
    while (!holding) begin
      @(posedge core_clk);
      holding = quota[0] == 0 && quota[1] == 0 && quota[2] == 0 && quota[3] == 0;
    end
    wait_ns(600.0);
    stop_core_clock();
    t0 = $realtime;
    note_event(t0, t0, 1'b0);
    $display("%0.1f ns: core_clk stopped at instant %0d, read pointer of lane 0 at %0d; %0d words into each buffer",
             $realtime, g, position, words);
    wait_ns(100.0);
    for (int lane = 0; lane < 4; lane++) begin
      quota[lane] = words;
    end
    while (quota[0] != 0 || quota[1] != 0 || quota[2] != 0 || quota[3] != 0) begin
      wait_ns(WORD_NS);
    end
    wait_ns(200.0);
    core_hold = 1'b0;
    wait_ns(1000.0);
    t1 = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      quota[lane] = -1;
      resume_skip[lane] = 1'b1;
    end
    note_event(t0, t1, 1'b0);
    wait_aligned();
    $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
    expect_hunts(hunts + 1, "a fill above 192 words");
    check_lane_status(1'b1, {4{expect_overflow}});
  endtask

  // Writes to addresses one bit away from CTRL, DROPS and HUNTS leave them
  // alone. Bit 15 is left out, since it lands in the weight window, and bit 5
  // reaches the LANE_STATUS registers.
  task automatic alias_writes();
    int hunts;
    bit [15:0] address;
    hunts_read(hunts);
    axi_write(REG_CTRL, 32'd0, 4'hF);
    for (int b = 4; b < 15; b++) begin
      address = REG_CTRL ^ 16'(1 << b);
      axi_write(address, 32'hFFFF_FFFF, 4'hF);
      if (b != 5) expect_read(address, 32'hFFFF_FFFF, 32'd0, "an address near CTRL");
      address = REG_DROPS ^ 16'(1 << b);
      axi_write(address, 32'hFFFF_FFFF, 4'hF);
      address = REG_HUNTS ^ 16'(1 << b);
      axi_write(address, 32'hFFFF_FFFF, 4'hF);
    end
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after writes near it");
    check_drops();
    expect_hunts(hunts, "writes near HUNTS");
  endtask

  // LARGEST EXPONENTS
  task automatic test_extremes();
    longint g;
    profile = PROFILE_COHERENT;
    skew_words = '{5.0, 40.0, 0.0, 22.0};
    power_up();
    load_weights(0, 3, WEIGHTS_LARGEST, 32'd0);
    load_weights(1, 4, WEIGHTS_LARGEST, 32'd0);
    slot(3, 1'b0);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(6);
    axi_write(REG_CTRL, 32'd1, 4'hF);
    g = block_ahead() + 16;
    gap_slot(g, 4);
    wait_blocks(6);
    if (exponent_blocks < 10 || saturated_blocks < 2 || largest_x != 15) begin
      `TB_ERROR(("%0.1f ns ERROR largest exponents: %0d blocks, %0d saturated, largest block exponent %0d", $realtime,
                 exponent_blocks, saturated_blocks, largest_x))
    end
    check_lane_status(1'b1);
    end_checks();
  endtask

  // AGC
  // Every lane stops at a block boundary, and the AGC shifts decided from the
  // block just released are read from LANE_STATUS.
  task automatic test_agc_step();
    longint f;
    bit [31:0] data;
    int expected [16];
    profile = PROFILE_STEP;
    skew_words = '{0.0, 27.0, 48.0, 9.0};
    power_up();
    load_weights(0, 7, WEIGHTS_RANDOM, sample_seed + 32'd807);
    load_weights(0, 8, WEIGHTS_RANDOM, sample_seed + 32'd808);
    slot(7, 1'b0);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(3);
    for (int r = 0; r < 5; r++) begin
      f = block_ahead() + 16 * (r % 2);
      gap_at(f, 1500.0);
      wait_sent(f - 1);
      wait_ns(700.0);
      compute_shifts(base_marker, int'((f - base_marker) / 16));
      expected = shifts;
      for (int lane = 0; lane < 4; lane++) begin
        axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
        for (int a = 0; a < 4; a++) begin
          if (int'(data[4 + 2 * a +: 2]) != expected[4 * lane + a]) begin
            `TB_ERROR(("%0.1f ns ERROR AGC: lane %0d antenna %0d shift %0d before instant %0d, expected %0d", $realtime,
                       lane, a, data[4 + 2 * a +: 2], f, expected[4 * lane + a]))
          end
        end
      end
      if (r == 2) slot(8, 1'b0);
      wait_blocks(2);
    end
    check_lane_status(1'b1);
    end_checks();
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [31:0] data;
    bit [15:0] address;
    int hunts;
    int index;
    skew_words = '{48.0, 20.0, 0.0, 36.0};
    power_up();
    load_weights(0, 13, WEIGHTS_RANDOM, sample_seed + 32'd913);
    load_weights(0, 14, WEIGHTS_RANDOM, sample_seed + 32'd914);
    load_weights(0, 15, WEIGHTS_RANDOM, sample_seed + 32'd915);
    slot(13, 1'b0);
    start_traffic(3 * MARKER_PERIOD - 24);
    wait_blocks(2);

    // ID, CTRL, STATUS
    axi_write(REG_ID, 32'h0, 4'hF);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    axi_write(REG_CTRL, 32'd1, 4'b0001);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL");
    axi_write(REG_CTRL, 32'd0, 4'b1110);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL after write without wstrb[0]");
    axi_write(REG_CTRL, 32'd0, 4'b0001);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL");
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL reserved bits");
    axi_write(REG_CTRL, 32'd0, 4'hF);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    check_status();
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(REG_LANE_STATUS + 16'(4 * lane), 32'hFFFF_FFFF, 4'hF);
    end
    check_lane_status(1'b1);

    // HUNTS and DROPS
    lane_reset(2, RESET_NS);
    wait_aligned();
    hunts_read(hunts);
    if (hunts != 2) begin
      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after a core reset and a lane reset, expected 2", $realtime, hunts))
    end
    axi_write(REG_HUNTS, 32'd0, 4'b1110);
    expect_read(REG_HUNTS, 32'hFFFF_FFFF, 32'(hunts), "HUNTS after write without wstrb[0]");
    axi_write(REG_HUNTS, 32'hFFFF_FFFF, 4'b0001);
    expect_read(REG_HUNTS, 32'hFFFF_FFFF, 32'd0, "HUNTS after clear");
    axi_write(REG_DROPS, 32'hFFFF_FFFF, 4'hF);
    check_drops();

    // Unmapped addresses
    for (int j = 0; j < 10; j++) begin
      case (j)
        0: address = 16'h0014;
        1: address = 16'h0018;
        2: address = 16'h001C;
        3: address = 16'h0030;
        4: address = 16'h0100;
        5: address = 16'h4000;
        6: address = 16'h7FFC;
        7: address = 16'hC000;
        8: address = 16'hE404;
        default: address = 16'hFFFC;
      endcase
      axi_write(address, 32'hFFFF_FFFF, 4'hF);
      expect_read(address, 32'hFFFF_FFFF, 32'd0, "unmapped");
    end

    // Weight window, both banks of every partition, byte by byte
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        index = (lane * 2 + bank) * 37 % 128 + 128;
        if (lane == 0 && bank == 0) index = 128;
        if (lane == 3 && bank == 1) index = 255;
        axi_write(weight_address(lane, bank, index), rnd(), 4'hF);
        check_weight(lane, bank, index);
        for (int b = 0; b < 4; b++) begin
          axi_write(weight_address(lane, bank, index), rnd(), 4'(1 << b));
          check_weight(lane, bank, index);
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(weight_address(lane, BANKS < 3 ? 2 + lane % 2 : 3, lane * 60), 32'hFFFF_FFFF, 4'hF);
      expect_read(weight_address(lane, BANKS < 3 ? 2 + lane % 2 : 3, lane * 60), 32'hFFFF_FFFF, 32'd0, "missing bank");
    end
    check_weight(0, 0, 128);
    check_weight(3, 1, 255);

    // Write and read together, and address and data apart
    axi_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, 0, 0, 1'b1, REG_CTRL, data);
    if (data != 32'd1) begin
      `TB_ERROR(("%0.1f ns ERROR read with a write to CTRL returned %h, expected 1", $realtime, data))
    end
    axi_transfer(1'b1, weight_address(2, 0, 200), 32'h0BAD_F00D, 4'hF, 0, 0, 1'b1, weight_address(2, 0, 200), data);
    if (data != 32'h0BAD_F00D) begin
      `TB_ERROR(("%0.1f ns ERROR read with a weight write returned %h, expected 0badf00d", $realtime, data))
    end
    axi_transfer(1'b1, 16'h0040, 32'h5, 4'hF, 0, 0, 1'b1, 16'h0040, data);
    if (data != 32'd0) begin
      `TB_ERROR(("%0.1f ns ERROR unmapped read with a write returned %h", $realtime, data))
    end
    axi_transfer(1'b1, REG_CTRL, 32'd0, 4'hF, 3, 0, 1'b0, 16'd0, data);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL, data before address");
    axi_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, 0, 4, 1'b0, 16'd0, data);
    expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL, address before data");
    axi_transfer(1'b1, REG_CTRL, 32'd0, 4'hF, 0, 3, 1'b1, REG_CTRL, data);
    if (data != 32'd0) begin
      `TB_ERROR(("%0.1f ns ERROR read behind a write address without data returned %h, expected 0", $realtime, data))
    end
    axi_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, 3, 0, 1'b1, REG_CTRL, data);
    if (data != 32'd1) begin
      `TB_ERROR(("%0.1f ns ERROR read behind write data without address returned %h, expected 1", $realtime, data))
    end
    axi_write(REG_CTRL, 32'd0, 4'hF);

    // Address bits 1:0 are ignored
    expect_read(REG_ID | 16'd3, 32'hFFFF_FFFF, ID_VALUE, "ID at byte 3");
    axi_write(REG_CTRL | 16'd2, 32'd1, 4'h1);
    expect_read(REG_CTRL | 16'd1, 32'hFFFF_FFFF, 32'd1, "CTRL written at byte 2");
    axi_write(REG_CTRL, 32'd0, 4'hF);
    axi_write(weight_address(1, 1, 201) | 16'd3, 32'h7654_3210, 4'hF);
    check_weight(1, 1, 201);

    // Remaining beam sets
    slot(14, 1'b0);
    wait_blocks(3);
    slot(15, 1'b0);
    wait_blocks(3);
    check_lane_status(1'b1);
    end_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "deskew": test_deskew();
      "marker_off": test_marker_off();
      "rehunt": test_rehunt();
      "lane_reset": test_lane_reset();
      "reset_sweep": test_reset_sweep();
      "weights": test_weights();
      "backpressure": test_backpressure();
      "extremes": test_extremes();
      "agc_step": test_agc_step();
      "registers": test_registers();
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    sample_seed = 32'(seed_value);
    rng_state = hash32(32'(seed_value) ^ 32'h1234567);
    ready_rng = hash32(32'(seed_value) ^ 32'h0BAD_CAFE);
    for (int lane = 0; lane < 4; lane++) begin
      lane_rng[lane] = hash32(32'(seed_value) + 32'(lane) * 32'h1000193);
      for (int j = 0; j < RING; j++) begin
        done_time[lane][j] = -1.0;
        done_instant[lane][j] = -1;
        word0_time[lane][j] = -1.0;
      end
      for (int j = 0; j < MARKS; j++) begin
        mark_time[lane][j] = -1.0;
        mark_instant[lane][j] = -1;
      end
    end
    for (int j = 0; j < HEADERS; j++) begin
      hdr_cycle[j] = -1;
      hdr_first[j] = -1;
    end
    $display("larch_bf_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
    cross_check_model();
    clocks_on = 1'b1;
    run_test();
    finish_bench();
  end

endmodule
