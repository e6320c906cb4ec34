`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_bf_hold_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam real INSTANT_NS = 3.0 * WORD_NS;
  localparam int MARKER_PERIOD = 128;
  localparam int RING = 1024;
  localparam int MARKS = 64;
  localparam int BEAMS = larch_config_pkg::BEAMS;
  localparam int BANKS = (BEAMS + 1) / 2;
  localparam bit [31:0] ID_VALUE = {16'h4C42, 8'h02, 8'(BEAMS)};
  localparam bit [31:0] CASE_MAGIC = 32'h4C42_CA5E;
  localparam int CASE_WORDS = 80;
  localparam int AXI_TIMEOUT = 2000;
  // Inputs change shortly after the clock edge, as at the pins.
  localparam real DRIVE_NS = 1.0;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam real RESET_NS = 200.0;  // the specification's minimum, both resets
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int CHANGES = 512;
  localparam int ROUNDS = 16;
  // A block is 16 instants of 8 cycles when every buffer already holds data;
  // a longer spacing of headers shows that the releases wait for the lanes.
  localparam int BLOCK_CYCLES = 128;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_LANE_STATUS = 16'h0020;

  // RUN SETTINGS
  string test_name = "held_words";
  int seed_value = 1;
  real core_period = 7.518;
  int profile = PROFILE_MIXED;
  bit [31:0] sample_seed = 32'd1;
  real lane_period [4] = '{20.0, 20.001, 19.999, 20.002};
  real lane_phase [4] = '{0.0, 5.3, 11.7, 16.1};
  real skew_words [4] = '{0.0, 16.0, 33.0, 48.0};
  real run_limit_ns = 400000.0;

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
  bit clocks_on = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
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
  // Instant n's words are due on a real-time schedule at 46.08 Mword/s, from
  // t_origin plus the lane's skew.
  bit src_run = 1'b0;
  real t_origin = 0.0;
  longint first_instant = 0;
  longint next_word [4] = '{0, 0, 0, 0};
  longint marker_sent_for [4] = '{-1, -1, -1, -1};
  real done_time [4][RING];
  longint done_instant [4][RING];
  real mark_time [4][MARKS];
  longint mark_instant [4][MARKS];
  longint newest_done [4] = '{-1, -1, -1, -1};

  function automatic real word_due(int lane, longint word);
    return t_origin + skew_words[lane] * WORD_NS + real'(word - 3 * first_instant) * WORD_NS;
  endfunction

  function automatic bit lane_random_bit(int lane, int bits);
    lane_rng[lane] = hash32(lane_rng[lane] + 32'h7F4A7C15 + 32'(lane));
    return (lane_rng[lane] & ((32'd1 << bits) - 1)) == 32'd0;
  endfunction

  task automatic send_idle(int lane);
    bit [31:0] r;
    lane_rng[lane] = hash32(lane_rng[lane] ^ 32'h2545F491);
    r = lane_rng[lane];
    lane_data[lane] <= #(LANE_DRIVE_NS) {r[31:8], 8'hBC};
    lane_k[lane] <= #(LANE_DRIVE_NS) (r[9:8] == 2'd0) ? 4'b1111 : 4'b0001;
  endtask

  task automatic send_marker(int lane);
    bit [31:0] r;
    lane_rng[lane] = hash32(lane_rng[lane] ^ 32'h61C88647);
    r = lane_rng[lane];
    lane_data[lane] <= #(LANE_DRIVE_NS) {r[31:8], 8'h7C};
    lane_k[lane] <= #(LANE_DRIVE_NS) r[8] ? 4'b0001 : 4'b1000;
  endtask

  task automatic lane_step(int lane);
    real now;
    longint k;
    longint n;
    int w;
    real due;
    now = $realtime;
    if (!src_run) begin
      send_idle(lane);
      return;
    end
    k = next_word[lane];
    n = k / 3;
    w = int'(k % 3);
    due = word_due(lane, k);
    if (now < due || (now < due + WORD_NS && lane_random_bit(lane, 4))) begin
      send_idle(lane);
      return;
    end
    if (w == 0 && (n % MARKER_PERIOD) == 0 && marker_sent_for[lane] != n) begin
      send_marker(lane);
      marker_sent_for[lane] = n;
      mark_time[lane][(n / MARKER_PERIOD) % MARKS] = now;
      mark_instant[lane][(n / MARKER_PERIOD) % MARKS] = n;
      return;
    end
    lane_data[lane] <= #(LANE_DRIVE_NS) lane_word(profile, sample_seed, n, lane, w);
    lane_k[lane] <= #(LANE_DRIVE_NS) 4'b0000;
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

  // Time at which the last lane sent the last word of instant n, or -1.
  function automatic real instant_sent(longint n);
    real t;
    t = -1.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (done_instant[lane][n % RING] != n) return -1.0;
      if (done_time[lane][n % RING] > t) t = done_time[lane][n % RING];
    end
    return t;
  endfunction

  // WEIGHT MIRROR
  // wmem holds the newest value of every bank word. Each weight write made
  // while traffic runs is logged as a change: the word before and after it,
  // and the instants between which it may take effect in the stream. Instants
  // before lo use the old word, instants from hi on the new one, and the
  // instants between switch once, at an instant s that the stream resolves.
  bit [31:0] wmem [4][BANKS][256];
  bit wloaded [4][BANKS][256];
  bit logging = 1'b0;
  int ch_count = 0;
  int ch_lane [CHANGES];
  int ch_bank [CHANGES];
  int ch_index [CHANGES];
  bit [31:0] ch_old [CHANGES];
  bit [31:0] ch_new [CHANGES];
  longint ch_lo [CHANGES];
  longint ch_hi [CHANGES];
  longint ch_window [CHANGES];
  bit ch_seen [CHANGES];
  bit ch_seen_bit2 [CHANGES];
  int latest [4][BANKS][8];  // newest change of each active word, or -1

  // Weight context of the model: ctx 0, then ctx 1 from instant ctx_from on.
  int ctx_half [2] = '{0, 0};
  int ctx_set [2] = '{0, 0};
  longint ctx_from = NEVER;

  function automatic int weight_index(int half, int beam_set, int beam_in_mac, int antenna);
    return (half << 7) | (beam_set << 3) | (beam_in_mac << 2) | antenna;
  endfunction

  function automatic bit [15:0] weight_address(int lane, int bank, int index);
    return 16'(32'h8000 + lane * 32'h1000 + bank * 32'h400 + index * 4);
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] word;
    word = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) word[8 * b +: 8] = data[8 * b +: 8];
    end
    return word;
  endfunction

  function automatic int context_of(longint n);
    return (n >= ctx_from) ? 1 : 0;
  endfunction

  function automatic bit word_active(int index, longint n);
    int c;
    c = context_of(n);
    return (index >> 3) == ((ctx_half[c] << 4) | ctx_set[c]);
  endfunction

  // BLOCK MODEL
  // The top bench's block model, split by beam, so that one beam can be
  // recomputed for each switch instant of a write.
  int shifts [16];
  int xi [16][16];
  int xq [16][16];
  bit [31:0] words [16][4][BANKS][8];
  int pending [BEAMS];
  bit [31:0] expect_words [10];
  bit model_fault = 1'b0;
  longint block_first = 0;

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

  // An unresolved change that reaches into the block is left at its old word
  // and noted for its beam, which may hold only one.
  task automatic prepare_block(longint marker, int block);
    longint last;
    int i;
    int q;
    int c;
    int index;
    int e;
    int beam;
    bit resolved;
    block_first = marker + 16 * block;
    last = block_first + 15;
    compute_shifts(marker, block);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      /*verilator unroll_disable*/
      for (int a = 0; a < 16; a++) begin
        raw_sample(profile, sample_seed, block_first + k, a, i, q);
        xi[k][a] = window(i, shifts[a]);
        xq[k][a] = window(q, shifts[a]);
      end
      c = context_of(block_first + k);
      /*verilator unroll_disable*/
      for (int j = 0; j < 4 * BANKS * 8; j++) begin
        index = weight_index(ctx_half[c], ctx_set[c], (j >> 2) & 1, j & 3);
        words[k][j / (8 * BANKS)][(j / 8) % BANKS][j % 8] = wmem[j / (8 * BANKS)][(j / 8) % BANKS][index];
        if (!wloaded[j / (8 * BANKS)][(j / 8) % BANKS][index]) model_fault = 1'b1;
      end
    end
    for (int b = 0; b < BEAMS; b++) begin
      pending[b] = -1;
    end
    /*verilator unroll_disable*/
    for (int n = ch_count - 1; n >= 0 && n >= ch_count - CHANGES; n--) begin
      e = n % CHANGES;
      resolved = ch_lo[e] == ch_hi[e];
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        if (word_active(ch_index[e], block_first + k) && (!resolved || block_first + k < ch_lo[e])) begin
          words[k][ch_lane[e]][ch_bank[e]][ch_index[e] & 7] = ch_old[e];
        end
      end
      if (!resolved && ch_lo[e] <= last && (word_active(ch_index[e], block_first) || word_active(ch_index[e], last))) begin
        beam = 2 * ch_bank[e] + ((ch_index[e] >> 2) & 1);
        if (pending[beam] >= 0) begin
          `TB_ERROR(("%0.1f ns ERROR bench: two unresolved writes of beam %0d in the block at instant %0d", $realtime,
                     beam, block_first))
        end
        pending[beam] = e;
      end
    end
  endtask

  // Puts change e's new word into the block from instant s on.
  task automatic apply_switch(int e, longint s, bit [31:0] value);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      if (word_active(ch_index[e], block_first + k)) begin
        words[k][ch_lane[e]][ch_bank[e]][ch_index[e] & 7] = (block_first + k >= s) ? value : ch_old[e];
      end
    end
  endtask

  task automatic beam_words(int beam, int seq, bit disc);
    longint m_re [16];
    longint m_im [16];
    int m_exp [16];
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
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        acc_re = 0;
        acc_im = 0;
        /*verilator unroll_disable*/
        for (int a = 0; a < 4; a++) begin
          word = words[k][lane][beam / 2][(beam % 2) * 4 + a];
          wr = sext12(word[11:0]);
          wi = sext12(word[23:12]);
          we = (word[27:24] > 4'd13) ? 13 : int'(word[27:24]);
          acc_re += longint'(xi[k][4 * lane + a] * wr - xq[k][4 * lane + a] * wi) <<< (shifts[4 * lane + a] + we);
          acc_im += longint'(xi[k][4 * lane + a] * wi + xq[k][4 * lane + a] * wr) <<< (shifts[4 * lane + a] + we);
        end
        p_exp[lane] = partial_exponent(acc_re, acc_im);
        if (!fits_signed(acc_re, 40) || !fits_signed(acc_im, 40)) model_fault = 1'b1;
        p_re[lane] = saturate24(acc_re >>> p_exp[lane]);
        p_im[lane] = saturate24(acc_im >>> p_exp[lane]);
      end
      for (int pair = 0; pair < 2; pair++) begin
        s_exp[pair] = (p_exp[2 * pair] > p_exp[2 * pair + 1]) ? p_exp[2 * pair] : p_exp[2 * pair + 1];
        s_re[pair] = (p_re[2 * pair] >>> (s_exp[pair] - p_exp[2 * pair]))
                     + (p_re[2 * pair + 1] >>> (s_exp[pair] - p_exp[2 * pair + 1]));
        s_im[pair] = (p_im[2 * pair] >>> (s_exp[pair] - p_exp[2 * pair]))
                     + (p_im[2 * pair + 1] >>> (s_exp[pair] - p_exp[2 * pair + 1]));
      end
      m_exp[k] = (s_exp[0] > s_exp[1]) ? s_exp[0] : s_exp[1];
      m_re[k] = (s_re[0] >>> (m_exp[k] - s_exp[0])) + (s_re[1] >>> (m_exp[k] - s_exp[1]));
      m_im[k] = (s_im[0] >>> (m_exp[k] - s_exp[0])) + (s_im[1] >>> (m_exp[k] - s_exp[1]));
    end
    block_exp = 0;
    for (int k = 0; k < 16; k++) begin
      n_exp = output_exponent(m_re[k], m_im[k], m_exp[k]);
      if (n_exp > block_exp) block_exp = n_exp;
    end
    payload = '0;
    for (int k = 0; k < 16; k++) begin
      mr = pack_mantissa(m_re[k], m_exp[k], block_exp);
      mq = pack_mantissa(m_im[k], m_exp[k], block_exp);
      payload[18 * k +: 18] = {mq[8:0], mr[8:0]};
    end
    expect_words[0] = {16'(seq), 8'd0, disc, 3'(beam), 4'(block_exp)};
    for (int j = 1; j < 10; j++) begin
      expect_words[j] = payload[32 * (j - 1) +: 32];
    end
  endtask

  // MODEL CROSS-CHECK
  // Blocks that the reference model wrote into the case file, recomputed.
  bit [31:0] case_mem [0:4095];

  task automatic cross_check_model();
    int count;
    int base;
    int fails;
    int weight_profile;
    bit [31:0] weight_seed;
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
    /*verilator unroll_disable*/
    for (int c = 0; c < count; c++) begin
      base = 2 + c * CASE_WORDS;
      profile = int'(case_mem[base]);
      sample_seed = case_mem[base + 1];
      weight_profile = int'(case_mem[base + 4]);
      weight_seed = case_mem[base + 5];
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int bank = 0; bank < BANKS; bank++) begin
          /*verilator unroll_disable*/
          for (int index = 0; index < 256; index++) begin
            wmem[lane][bank][index] = weight_word(weight_profile, weight_seed, lane, bank, index);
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
      ctx_half[0] = int'(case_mem[base + 6]);
      ctx_set[0] = int'(case_mem[base + 7]);
      ctx_half[1] = int'(case_mem[base + 11]);
      ctx_set[1] = int'(case_mem[base + 12]);
      ctx_from = longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]) + longint'(case_mem[base + 10]);
      prepare_block(longint'(case_mem[base + 2]), int'(case_mem[base + 3]));
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS && beam < 4; beam++) begin
        beam_words(beam, int'(case_mem[base + 8]), case_mem[base + 9][0]);
        /*verilator unroll_disable*/
        for (int j = 0; j < 10; j++) begin
          if (expect_words[j] != case_mem[base + 25 + 10 * beam + j]) begin
            fails++;
            $display("ERROR model case %0d: beam %0d word %0d is %h, reference %h", c, beam, j, expect_words[j],
                     case_mem[base + 25 + 10 * beam + j]);
          end
        end
      end
    end
    if (fails != 0) begin
      `TB_ERROR(("ERROR model cross-check: %0d words differ from the reference model", fails))
    end
    $display("model cross-check: %0d blocks of the reference model recomputed", count);
    profile = PROFILE_MIXED;
    sample_seed = 32'(seed_value);
    ctx_half = '{0, 0};
    ctx_set = '{0, 0};
    ctx_from = NEVER;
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
  bit stall_pending = 1'b0;
  bit [31:0] stall_data = 32'd0;
  bit stall_last = 1'b0;
  bit aligned = 1'b0;
  longint base_marker = 0;
  int base_seq = 0;
  int last_seq = 0;
  int blocks_checked = 0;
  real last_group_time = 0.0;
  bit stream_expected = 1'b0;

  // Headers: the newest block whose header the bench has seen, and when. A
  // header carries its block's exponent, so it leaves only after every
  // partial sum of the block's 16th instant, which the partitions send from
  // 24 cycles after its go, later than every weight read of that instant.
  int headers_seen = 0;
  longint header_first = -1;
  real header_time = 0.0;
  longint header_cycle = 0;
  longint header_gap = 0;
  real group_header_time = 0.0;

  // Figures of the checks
  int writes_logged = 0;
  int writes_resolved = 0;
  int active_writes = 0;
  int bit2_changes = 0;
  longint window_min = NEVER;
  longint window_max = 0;
  longint switch_after_lo_max = 0;
  longint switch_before_hi_min = NEVER;
  real lag_min = 1.0e9;
  real lag_max = 0.0;

  function automatic bit beam_matches(int beam);
    for (int j = 0; j < 10; j++) begin
      if (grp[beam][j] != expect_words[j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_beam(int beam);
    int shown;
    shown = 0;
    for (int j = 0; j < 10; j++) begin
      if (grp[beam][j] != expect_words[j] && shown < 4) begin
        $display("  block at instant %0d beam %0d word %0d: expected %h, seen %h", block_first, beam, j,
                 expect_words[j], grp[beam][j]);
        shown++;
      end
    end
  endtask

  // The first switch instant s from lo to hi at which the beam's packet
  // matches. A switch past the block narrows the window to the next block.
  task automatic resolve_beam(int beam, int e, int seq, bit disc, bit report, output bit ok);
    longint last;
    longint low;
    longint high;
    longint s;
    last = block_first + 15;
    low = (ch_lo[e] > block_first) ? ch_lo[e] : block_first;
    high = (ch_hi[e] < last + 1) ? ch_hi[e] : last + 1;
    if (low > high) low = high;
    ok = 1'b0;
    s = low;
    /*verilator unroll_disable*/
    while (!ok && s <= high) begin
      apply_switch(e, s, ch_new[e]);
      beam_words(beam, seq, disc);
      if (beam_matches(beam)) begin
        ok = 1'b1;
      end else begin
        s++;
      end
    end
    if (!ok) begin
      if (report) begin
        $display("  write to lane %0d bank %0d word %0d (%h to %h) may switch from instant %0d to %0d; none matches",
                 ch_lane[e], ch_bank[e], ch_index[e], ch_old[e], ch_new[e], ch_lo[e], ch_hi[e]);
        apply_switch(e, ch_hi[e], ch_new[e]);
        beam_words(beam, seq, disc);
        report_beam(beam);
      end
      ch_lo[e] = ch_hi[e];
      writes_resolved++;
      return;
    end
    if (s > last) begin
      ch_lo[e] = last + 1;
    end else begin
      if (s - ch_lo[e] > switch_after_lo_max) switch_after_lo_max = s - ch_lo[e];
      if (ch_hi[e] - s < switch_before_hi_min) switch_before_hi_min = ch_hi[e] - s;
      ch_lo[e] = s;
      ch_hi[e] = s;
    end
    if (ch_lo[e] == ch_hi[e]) writes_resolved++;
  endtask

  // Whether the packets of this block tell the newest word of each active
  // word position from its old word, and from itself with bit 2 inverted,
  // which is how a held word that lost bit 2 of a write would show.
  task automatic note_seen(int beam, int seq);
    int e;
    longint last;
    bit need_bit2;
    last = block_first + 15;
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++) begin
      e = latest[j / 4][beam / 2][(beam % 2) * 4 + j % 4];
      if (e < 0 || ch_lo[e] != ch_hi[e] || ch_lo[e] > last) continue;
      need_bit2 = ch_new[e][2] != ch_old[e][2] && !ch_seen_bit2[e];
      if (ch_seen[e] && !need_bit2) continue;
      if (!ch_seen[e]) begin
        apply_switch(e, last + 1, ch_new[e]);
        beam_words(beam, seq, 1'b0);
        if (!beam_matches(beam)) ch_seen[e] = 1'b1;
      end
      if (need_bit2) begin
        apply_switch(e, ch_lo[e], ch_new[e] ^ 32'h4);
        beam_words(beam, seq, 1'b0);
        if (!beam_matches(beam)) ch_seen_bit2[e] = 1'b1;
      end
      apply_switch(e, ch_lo[e], ch_new[e]);
    end
  endtask

  task automatic check_block(longint marker, int block, int seq, bit disc, bit report, output bit ok);
    bit beam_ok;
    prepare_block(marker, block);
    ok = 1'b1;
    /*verilator unroll_disable*/
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (pending[beam] >= 0) begin
        resolve_beam(beam, pending[beam], seq, disc, report, beam_ok);
      end else begin
        beam_words(beam, seq, disc);
        beam_ok = beam_matches(beam);
        if (!beam_ok && report) report_beam(beam);
      end
      if (!beam_ok) ok = 1'b0;
      if (beam_ok && report) note_seen(beam, seq);
    end
  endtask

  task automatic check_group();
    int seq;
    bit disc;
    int block;
    longint top;
    longint marker;
    bit ok;
    real sent;
    seq = int'(grp[0][0][31:16]);
    disc = grp[0][0][7];
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (grp[beam][0][6:4] != 3'(beam) || grp[beam][0][15:8] != 8'd0 || grp[beam][0][31:16] != 16'(seq)
          || grp[beam][0][7] != disc) begin
        `TB_ERROR(("%0.1f ns ERROR stream: header %h of packet %0d in block seq %0d", $realtime, grp[beam][0], beam,
                   seq))
      end
    end
    if (disc) begin
      if (aligned) begin
        `TB_ERROR(("%0.1f ns ERROR stream: discontinuity at seq %0d in steady traffic", $realtime, seq))
      end
      if (seq != 0) begin
        `TB_ERROR(("%0.1f ns ERROR stream: first block after core reset has seq %0d, expected 0", $realtime, seq))
      end
      top = ((newest_all_lanes() - 15) / MARKER_PERIOD) * MARKER_PERIOD;
      ok = 1'b0;
      marker = top;
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 4 && !ok && top - MARKER_PERIOD * attempt >= 0; attempt++) begin
        marker = top - MARKER_PERIOD * attempt;
        check_block(marker, 0, seq, 1'b1, 1'b0, ok);
      end
      if (!ok) begin
        `TB_ERROR(("%0.1f ns ERROR stream: first block (seq %0d) matches no marker from %0d to %0d", $realtime, seq,
                   top - 3 * MARKER_PERIOD, top))
      end else begin
        $display("%0.1f ns: block seq %0d starts at marker %0d", $realtime, seq, marker);
        base_marker = marker;
        base_seq = seq;
        aligned = 1'b1;
      end
    end else if (!aligned) begin
      `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d without discontinuity before any alignment", $realtime, seq))
    end else begin
      if (((seq - last_seq) & 16'hFFFF) != 1) begin
        `TB_ERROR(("%0.1f ns ERROR stream: seq %0d after %0d with the consumer ready", $realtime, seq, last_seq))
      end
      block = (seq - base_seq) & 16'hFFFF;
      check_block(base_marker, block, seq, 1'b0, 1'b1, ok);
      if (!ok) begin
        `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d (instants %0d to %0d) differs from the model", $realtime,
                   seq, block_first, block_first + 15))
      end
      sent = instant_sent(block_first + 15);
      if (logging && sent >= 0.0) begin
        if (group_header_time - sent < lag_min) lag_min = group_header_time - sent;
        if (group_header_time - sent > lag_max) lag_max = group_header_time - sent;
      end
    end
    if (model_fault) begin
      `TB_ERROR(("%0.1f ns ERROR bench: model used an unloaded weight or left its ranges", $realtime))
      model_fault = 1'b0;
    end
    last_seq = seq;
    blocks_checked++;
    last_group_time = $realtime;
  endtask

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
        if (stall_pending && (tvalid_s !== 1'b1 || tdata_s !== stall_data || tlast_s !== stall_last)) begin
          `TB_ERROR(("%0.1f ns ERROR stream: word changed or withdrawn while m_axis_tready was low", $realtime))
        end
        stall_pending = (tvalid_s === 1'b1) && !m_axis_tready;
        stall_data = tdata_s;
        stall_last = tlast_s;
        if (tvalid_s === 1'b1 && m_axis_tready) begin
          if (pkt_count == 0 && grp_count == 0) begin
            group_header_time = $realtime;
            if (aligned && tdata_s[7] == 1'b0) begin
              header_first = base_marker + 16 * longint'((int'(tdata_s[31:16]) - base_seq) & 16'hFFFF);
              header_time = $realtime;
              header_gap = (headers_seen > 0) ? cycle - header_cycle : 0;
              header_cycle = cycle;
              headers_seen++;
            end
          end
          pkt[pkt_count] = tdata_s;
          if (tlast_s !== (pkt_count == 9)) begin
            `TB_ERROR(("%0.1f ns ERROR stream: tlast %b on word %0d of a packet", $realtime, tlast_s, pkt_count))
            pkt_count = 0;
            grp_count = 0;
          end else if (pkt_count == 9) begin
            for (int j = 0; j < 10; j++) grp[grp_count][j] = pkt[j];
            pkt_count = 0;
            if (pkt[0][6:4] != 3'(grp_count)) begin
              `TB_ERROR(("%0.1f ns ERROR stream: packet of beam %0d where beam %0d was due", $realtime, pkt[0][6:4],
                         grp_count))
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
  // Always ready, so that no block is dropped and the releases follow the
  // lanes.
  always @(posedge core_clk) begin
    m_axis_tready <= #(DRIVE_NS) 1'b1;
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

  // AXI4-LITE MASTER
  // Returns just after a rising core_clk edge that opened a cfg_clk period.
  // The slave's outputs as they were before that edge are in the sampled
  // copies.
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

  // One write or read, with bready or rready after a random delay. presented
  // is the time from which the request stands at the ports, answered the
  // first cfg_clk edge at which the bench saw the response valid.
  task automatic axi_access(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strb, output bit [31:0] read_data,
                            output real presented, output real answered);
    bit addr_done;
    bit data_done;
    bit response_done;
    bit response_seen;
    int response_wait;
    int waited;
    bit [31:0] held;
    read_data = 32'd0;
    answered = -1.0;
    held = 32'd0;
    response_wait = (rnd() % 4 == 0) ? rnd_range(1, 2) : 0;
    wait_cfg_edge();
    if (write) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = 1'b1;
      s_axil_bready = response_wait == 0;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = response_wait == 0;
    end
    presented = $realtime;
    addr_done = 1'b0;
    data_done = !write;
    response_done = 1'b0;
    response_seen = 1'b0;
    waited = 0;
    while (!(addr_done && data_done && response_done) && waited <= AXI_TIMEOUT) begin
      wait_cfg_edge();
      waited++;
      if (write) begin
        if (!addr_done && awready_s === 1'b1) begin
          addr_done = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (!data_done && wready_s === 1'b1) begin
          data_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (bvalid_s === 1'b1) begin
          if (!response_seen) answered = $realtime;
          response_seen = 1'b1;
          if (s_axil_bready) begin
            response_done = 1'b1;
            s_axil_bready = 1'b0;
            if (!addr_done || !data_done) begin
              `TB_ERROR(("%0.1f ns ERROR axi: write response before address and data were taken", $realtime))
            end
          end else if (response_wait > 0) begin
            response_wait--;
          end else begin
            s_axil_bready = 1'b1;
          end
        end else if (response_seen) begin
          `TB_ERROR(("%0.1f ns ERROR axi: bvalid fell before bready", $realtime))
        end
      end else begin
        if (!addr_done && arready_s === 1'b1) begin
          addr_done = 1'b1;
          s_axil_arvalid = 1'b0;
        end
        if (rvalid_s === 1'b1) begin
          if (response_seen && rdata_s !== held) begin
            `TB_ERROR(("%0.1f ns ERROR axi: rdata changed while rready was low", $realtime))
          end
          if (!response_seen) answered = $realtime;
          response_seen = 1'b1;
          held = rdata_s;
          if (s_axil_rready) begin
            response_done = 1'b1;
            s_axil_rready = 1'b0;
            read_data = rdata_s;
            if (!addr_done) begin
              `TB_ERROR(("%0.1f ns ERROR axi: read data before the address was taken", $realtime))
            end
          end else if (response_wait > 0) begin
            response_wait--;
          end else begin
            s_axil_rready = 1'b1;
          end
        end else if (response_seen) begin
          `TB_ERROR(("%0.1f ns ERROR axi: rvalid fell before rready", $realtime))
        end
      end
    end
    if (!response_done) begin
      `TB_ERROR(("%0.1f ns ERROR axi: access to %h not completed", $realtime, addr))
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  task automatic axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] unused;
    real presented;
    real answered;
    axi_access(1'b1, addr, data, strb, unused, presented, answered);
  endtask

  task automatic axi_read(bit [15:0] addr, output bit [31:0] data);
    real presented;
    real answered;
    axi_access(1'b0, addr, 32'd0, 4'd0, data, presented, answered);
  endtask

  // A weight write. While traffic runs it is logged with its window. lo is
  // the first instant after the newest block whose header the bench had seen
  // when the write was presented, so every earlier instant finished its
  // weight reads before the write existed. hi is the first instant whose
  // last word some lane sent after the response was seen, so its go came
  // after the response, and it must use the new word: the held word takes
  // the write in the cycle of its grant, and the slave answers only after the
  // partition has acknowledged the access. The instants sent before the
  // response and released after it, up to about 4 in steady traffic, are the
  // margin that the bench allows, since it cannot see their gos.
  task automatic weight_write(int lane, int bank, int index, bit [31:0] data, bit [3:0] strb);
    bit [31:0] unused;
    bit [31:0] old;
    longint lo;
    real presented;
    real answered;
    int e;
    old = wmem[lane][bank][index];
    lo = header_first + 16;
    axi_access(1'b1, weight_address(lane, bank, index), data, strb, unused, presented, answered);
    wmem[lane][bank][index] = merge_bytes(old, data, strb);
    if (strb == 4'hF) wloaded[lane][bank][index] = 1'b1;
    if (!logging) return;
    if (header_first < 0 || answered < 0.0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: write to lane %0d bank %0d word %0d has no window", $realtime, lane, bank,
                 index))
    end
    e = ch_count % CHANGES;
    ch_lane[e] = lane;
    ch_bank[e] = bank;
    ch_index[e] = index;
    ch_old[e] = old;
    ch_new[e] = wmem[lane][bank][index];
    ch_lo[e] = lo;
    ch_hi[e] = sent_before(answered) + 1;
    if (ch_hi[e] < ch_lo[e]) begin
      `TB_ERROR(("%0.1f ns ERROR bench: write window from instant %0d to %0d", $realtime, ch_lo[e], ch_hi[e]))
      ch_hi[e] = ch_lo[e];
    end
    ch_count++;
    writes_logged++;
    // A word of another context never reaches the stream.
    if (!word_active(index, ch_lo[e])) begin
      ch_hi[e] = ch_lo[e];
      writes_resolved++;
      return;
    end
    latest[lane][bank][index & 7] = e;
    ch_seen[e] = 1'b0;
    ch_seen_bit2[e] = 1'b0;
    active_writes++;
    ch_window[e] = ch_hi[e] - ch_lo[e];
    if (ch_window[e] < window_min) window_min = ch_window[e];
    if (ch_window[e] > window_max) window_max = ch_window[e];
    if (ch_new[e][2] != ch_old[e][2]) bit2_changes++;
  endtask

  int read_checks = 0;

  task automatic check_weight(int lane, int bank, int index);
    bit [31:0] data;
    axi_read(weight_address(lane, bank, index), data);
    read_checks++;
    if (data !== wmem[lane][bank][index]) begin
      `TB_ERROR(("%0.1f ns ERROR weight read lane %0d bank %0d word %0d: %h, expected %h", $realtime, lane, bank,
                 index, data, wmem[lane][bank][index]))
    end
  endtask

  // WEIGHT VALUES
  // Weights of the active context stay within 16 of zero, with exponent codes
  // 0 to 3, so that a change of bit 2 of one weight moves its beam by a
  // visible part of the block's range.
  function automatic bit small_weight(bit [31:0] word);
    return (word[11:4] == 8'h00 || word[11:4] == 8'hFF) && (word[23:16] == 8'h00 || word[23:16] == 8'hFF)
           && word[27:26] == 2'b00;
  endfunction

  function automatic bit [31:0] random_small();
    bit [31:0] r;
    r = rnd();
    return {r[31:28], 2'b00, r[25:24], {8{r[15]}}, r[14:11], {8{r[10]}}, r[9:6]};
  endfunction

  // Initial words: bit 2 clear and exponent code 0 or 1.
  function automatic bit [31:0] first_word();
    bit [31:0] word;
    word = random_small();
    word[2] = 1'b0;
    word[25] = 1'b0;
    return word;
  endfunction

  function automatic bit bytes_change(bit [31:0] old, bit [31:0] merged, bit [3:0] strb);
    for (int b = 0; b < 4; b++) begin
      if (strb[b] && old[8 * b +: 8] == merged[8 * b +: 8]) return 1'b0;
    end
    return !strb[3] || old[27:24] != merged[27:24];
  endfunction

  // Data for a write that changes every byte that it enables within the held
  // bits, sets bit 2 to rise (pass 0) or fall (pass 1) when byte 0 is
  // enabled, and leaves the weight small. The bytes that are not enabled
  // carry other values, which the design must ignore.
  task automatic changing_data(int pass, bit [31:0] old, bit [3:0] strb, output bit [31:0] data);
    bit [31:0] target;
    bit [31:0] merged;
    bit found;
    found = 1'b0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
      target = random_small();
      if (pass == 0) target[25] = 1'b1;
      target[2] = (pass == 0);
      merged = merge_bytes(old, target, strb);
      found = small_weight(merged) && bytes_change(old, merged, strb) && (!strb[0] || merged[2] == (pass == 0));
    end
    if (!found) begin
      `TB_ERROR(("%0.1f ns ERROR bench: no changing word for %h under strobe %b", $realtime, old, strb))
    end
    data = target;
    for (int b = 0; b < 4; b++) begin
      if (!strb[b]) data[8 * b +: 8] = ~old[8 * b +: 8];
    end
  endtask

  // LOADS
  // The active context of every lane's banks, and two decoy contexts at the
  // same word positions: the other half with the same beam set, and the same
  // half with another beam set, with large words that would swamp the beams.
  int active_half = 0;
  int active_set = 0;
  int decoy_set = 0;

  function automatic int decoy_index(int pick, int slot);
    if (pick == 0) return weight_index(1 - active_half, active_set, slot >> 2, slot & 3);
    return weight_index(active_half, decoy_set, slot >> 2, slot & 3);
  endfunction

  task automatic load_banks();
    /*verilator unroll_disable*/
    for (int j = 0; j < 4 * BANKS * 8; j++) begin
      weight_write(j / (8 * BANKS), (j / 8) % BANKS, weight_index(active_half, active_set, (j >> 2) & 1, j & 3),
                   first_word(), 4'hF);
      weight_write(j / (8 * BANKS), (j / 8) % BANKS, decoy_index(0, j % 8), rnd(), 4'hF);
      weight_write(j / (8 * BANKS), (j / 8) % BANKS, decoy_index(1, j % 8), rnd(), 4'hF);
    end
  endtask

  // SLOT STROBE
  task automatic strobe(int beam_set);
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b1;
    slot_beam_set = 4'(beam_set);
    @(posedge core_clk);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    slot_beam_set = 4'(rnd());
  endtask

  // WATCHDOG
  always begin
    #(500.0);
    if (monitor_on) begin
      if ($realtime > run_limit_ns) begin
        `TB_ERROR(("%0.1f ns ERROR watchdog: run limit reached", $realtime))
        finish_bench();
      end
      if (stream_expected && aligned && $realtime > last_group_time + 4000.0) begin
        `TB_ERROR(("%0.1f ns ERROR stream: no block for 4 us", $realtime))
        last_group_time = $realtime;
      end
    end
  end

  // WAITING
  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = blocks_checked + count;
    while (blocks_checked < target) @(posedge core_clk);
  endtask

  task automatic wait_header();
    int target;
    target = headers_seen + 1;
    while (headers_seen < target) @(posedge core_clk);
  endtask

  task automatic wait_aligned();
    real start;
    start = $realtime;
    while (!aligned && $realtime < start + 30000.0) @(posedge core_clk);
    if (!aligned) begin
      `TB_ERROR(("%0.1f ns ERROR stream: no alignment within 30 us", $realtime))
    end
  endtask

  // Steady state: two block headers in a row more than 128 cycles apart, so
  // that each release waited for the lanes and no backlog is left.
  task automatic wait_steady();
    int in_row;
    in_row = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 24 && in_row < 2; j++) begin
      wait_header();
      in_row = (header_gap > BLOCK_CYCLES) ? in_row + 1 : 0;
    end
    if (in_row < 2) begin
      `TB_ERROR(("%0.1f ns ERROR stream: releases not lane-limited after 24 blocks (header gap %0d cycles)", $realtime,
                 header_gap))
    end else begin
      $display("%0.1f ns: steady state, block headers %0d cycles apart", $realtime, header_gap);
    end
  endtask

  function automatic bit unresolved_beam(int beam);
    int e;
    for (int n = ch_count - 1; n >= 0 && n >= ch_count - CHANGES; n--) begin
      e = n % CHANGES;
      if (ch_lo[e] != ch_hi[e] && 2 * ch_bank[e] + ((ch_index[e] >> 2) & 1) == beam) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unresolved_count();
    int count;
    count = 0;
    for (int n = ch_count - 1; n >= 0 && n >= ch_count - CHANGES; n--) begin
      if (ch_lo[n % CHANGES] != ch_hi[n % CHANGES]) count++;
    end
    return count;
  endfunction

  task automatic wait_resolved();
    int blocks;
    blocks = blocks_checked;
    while (unresolved_count() > 0 && blocks_checked < blocks + 6) @(posedge core_clk);
    if (unresolved_count() > 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: %0d writes unresolved 6 blocks later", $realtime, unresolved_count()))
    end
  endtask

  // STATUS
  task automatic check_status();
    bit [31:0] data;
    axi_read(REG_STATUS, data);
    if (data[0] != 1'(active_half) || data[1] !== 1'b1 || data[7:4] != 4'd0 || data[11:8] != 4'(active_set)
        || data[15:12] != 4'hF || data[3:2] != 2'd0 || data[31:16] != 16'd0) begin
      `TB_ERROR(("%0.1f ns ERROR STATUS is %h: expected HALF %0d, LOCKSTEP 1, no faults, BEAM_SET %0d, aligned 1111",
                 $realtime, data, active_half, active_set))
    end
  endtask

  task automatic check_lane_status();
    bit [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
      if (data[3:0] != 4'b0100 || data[31:12] != 20'd0) begin
        `TB_ERROR(("%0.1f ns ERROR LANE_STATUS_%0d is %h: expected aligned, no overflow, underflow or fault",
                   $realtime, lane, data))
      end
    end
  endtask

  // START
  // Reset is applied twice from a random start. A simulator with two-state
  // registers sees no falling edge on a synchronized reset that starts at 0,
  // so the registers behind it only reset on the second pulse.
  task automatic power_up();
    bit [31:0] data;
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
    monitor_on = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      wait_ns(13.0);
      lane_rst_n[lane] = 1'b1;
    end
    wait_ns(40.0);
    core_rst_n = 1'b1;
    wait_cfg_edges(4);
    axi_read(REG_ID, data);
    if (data != ID_VALUE) begin
      `TB_ERROR(("%0.1f ns ERROR ID is %h, expected %h", $realtime, data, ID_VALUE))
    end
  endtask

  task automatic start_lanes(longint first);
    first_instant = first;
    t_origin = $realtime + 100.0;
    for (int lane = 0; lane < 4; lane++) begin
      next_word[lane] = 3 * first;
    end
    src_run = 1'b1;
  endtask

  // HELD WORDS IN TRAFFIC
  // In steady traffic, every word of the active half and beam set of every
  // lane and bank is written twice: once whole, every byte changing and bit 2
  // rising, then under byte enables, each enabled byte changing and bit 2
  // falling. Each write follows a block header after a random delay, to land
  // in different cycles of the instant in progress, and goes to another beam
  // than the write before it. After each write the word is read back, and
  // after every fourth a decoy word of another context is written and read.
  task automatic test_held_words();
    int lane;
    int antenna;
    int bank;
    int index;
    int pick;
    bit [3:0] strb;
    bit [31:0] data;
    if (seed_value % 2 == 1) begin
      active_half = 1;
      skew_words = '{0.0, 16.0, 33.0, 48.0};
    end else begin
      active_half = 0;
      skew_words = '{48.0, 0.0, 31.0, 12.0};
    end
    active_set = rnd_range(1, 15);
    decoy_set = (active_set + rnd_range(1, 14)) % 16;
    ctx_half[0] = active_half;
    ctx_set[0] = active_set;
    ctx_from = NEVER;
    power_up();
    load_banks();
    $display("%0.1f ns: banks loaded, active half %0d, beam set %0d", $realtime, active_half, active_set);
    if (active_half == 1) axi_write(REG_CTRL, 32'd1, 4'hF);
    strobe(active_set);
    start_lanes(3 * MARKER_PERIOD - 24);
    stream_expected = 1'b1;
    wait_aligned();
    wait_steady();
    check_status();
    logging = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int round = 0; round < ROUNDS; round++) begin
        /*verilator unroll_disable*/
        for (int beam = 0; beam < BEAMS; beam++) begin
          lane = round % 4;
          antenna = (round / 4 + beam) % 4;
          bank = beam / 2;
          index = weight_index(active_half, active_set, beam % 2, antenna);
          strb = (pass == 0) ? 4'hF : 4'((round + beam) % 14 + 1);
          changing_data(pass, wmem[lane][bank][index], strb, data);
          while (unresolved_beam(beam)) @(posedge core_clk);
          wait_header();
          repeat (rnd_range(0, 40)) @(posedge core_clk);
          weight_write(lane, bank, index, data, strb);
          check_weight(lane, bank, index);
          if (beam == BEAMS - 1) begin
            pick = rnd_range(0, 1);
            index = decoy_index(pick, rnd_range(0, 7));
            bank = rnd_range(0, BANKS - 1);
            weight_write(lane, bank, index, rnd(), 4'(rnd_range(1, 15)));
            check_weight(lane, bank, index);
          end
        end
      end
      $display("%0.1f ns: pass %0d done, %0d blocks checked", $realtime, pass, blocks_checked);
    end
    wait_resolved();
    wait_blocks(4);
    logging = 1'b0;

    // READ BACK
    /*verilator unroll_disable*/
    for (int j = 0; j < 4 * BANKS * 8; j++) begin
      check_weight(j / (8 * BANKS), (j / 8) % BANKS, weight_index(active_half, active_set, (j >> 2) & 1, j & 3));
      check_weight(j / (8 * BANKS), (j / 8) % BANKS, decoy_index(j % 2, j % 8));
    end
    check_status();
    check_lane_status();
    wait_blocks(1);
  endtask

  // SUMMARY
  // Every write must be resolved, and the stream must have shown most new
  // words and the change of bit 2 in most writes that changed it; a bench
  // that sees no weight change would pass any design.
  task automatic summary();
    int writes_seen;
    int bit2_seen;
    writes_seen = 0;
    bit2_seen = 0;
    for (int n = 0; n < ch_count && n < CHANGES; n++) begin
      if (ch_seen[n]) writes_seen++;
      if (ch_seen_bit2[n]) bit2_seen++;
    end
    stream_expected = 1'b0;
    $display("%0.1f ns: %0d blocks checked, %0d weight writes in traffic, %0d resolved, %0d reads checked", $realtime,
             blocks_checked, writes_logged, writes_resolved, read_checks);
    $display("write windows %0d to %0d instants; switch at most %0d instants after lo and at least %0d before hi",
             window_min, window_max, switch_after_lo_max, switch_before_hi_min);
    $display("new word seen in the stream for %0d of %0d writes to active words; bit 2 seen for %0d of %0d writes that changed it",
             writes_seen, active_writes, bit2_seen, bit2_changes);
    $display("block header %0.1f to %0.1f ns after the last lane sent its 16th instant", lag_min, lag_max);
    // After a failure the counts below mean nothing.
    if (errors > 0) return;
    if (writes_logged != 2 * ROUNDS * (BEAMS + 1) || writes_resolved != writes_logged) begin
      `TB_ERROR(("%0.1f ns ERROR bench: %0d writes logged, %0d resolved, expected %0d", $realtime, writes_logged,
                 writes_resolved, 2 * ROUNDS * (BEAMS + 1)))
    end
    if (writes_seen < active_writes * 9 / 10 || bit2_seen < bit2_changes * 9 / 10 || bit2_changes < ROUNDS * BEAMS
        || blocks_checked < 2 * ROUNDS * BEAMS) begin
      `TB_ERROR(("%0.1f ns ERROR bench: too few writes seen in the stream", $realtime))
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    sample_seed = 32'(seed_value);
    rng_state = hash32(32'(seed_value) ^ 32'h5EED_0B1D);
    for (int j = 0; j < 4 * BANKS * 8; j++) begin
      latest[j / (8 * BANKS)][(j / 8) % BANKS][j % 8] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_rng[lane] = hash32(32'(seed_value) + 32'(lane) * 32'h1000193);
      for (int j = 0; j < RING; j++) begin
        done_time[lane][j] = -1.0;
        done_instant[lane][j] = -1;
      end
      for (int j = 0; j < MARKS; j++) begin
        mark_time[lane][j] = -1.0;
        mark_instant[lane][j] = -1;
      end
    end
    $display("larch_bf_hold_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
    cross_check_model();
    clocks_on = 1'b1;
    case (test_name)
      "held_words": begin
        test_held_words();
        summary();
      end
      default: begin
        `TB_ERROR(("ERROR unknown test %s", test_name))
      end
    endcase
    finish_bench();
  end

endmodule
