`timescale 1ns/1ps
`define TB_ERROR(args) begin $display args; note_error(); end

module larch_bf_hunt_tb;
  import larch_tb_model::*;

  // CONSTANTS
  localparam real WORD_NS = 1000.0 / 46.08;
  localparam int MARKER_PERIOD = 128;
  localparam int BEAMS = larch_config_pkg::BEAMS;
  localparam int BANKS = (BEAMS + 1) / 2;
  localparam bit [31:0] ID_VALUE = {16'h4C42, 8'h02, 8'(BEAMS)};
  localparam bit [31:0] CASE_MAGIC = 32'h4C42_CA5E;
  localparam int CASE_WORDS = 80;
  localparam int AXI_TIMEOUT = 2000;
  // Inputs change shortly after the clock edge, as at the pins.
  localparam real DRIVE_NS = 1.0;
  localparam real LANE_DRIVE_NS = 2.0;
  localparam real RESET_NS = 200.0;  // shortest lane reset
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int HUNT_LANE = 1;
  localparam real STALL_MIN_NS = 3500.0;
  localparam real STALL_MAX_NS = 5000.0;
  // Margin around the predicted end of a block, within which the bench does
  // not place a hunt.
  localparam real GUARD_NS = 60.0;
  // Cycles from the hunt to the top's own view of a block's end: the fault's
  // register and the combine's delay, and the packer's start.
  localparam int HUNT_CYCLES = 20;
  // The two stored blocks must leave within this many cycles of m_axis_tready
  // rising.
  localparam int STORED_CYCLES = 300;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_DROPS = 16'h000C;
  localparam bit [15:0] REG_HUNTS = 16'h0010;

  // RUN SETTINGS
  string test_name = "stall_hunt";
  string case_path = "tests/cases/model_cases.hex";
  int seed_value = 1;
  int trials = 6;
  real core_period = 7.518;
  int profile = PROFILE_MIXED;
  bit [31:0] sample_seed = 32'd1;
  real lane_period [4] = '{20.0, 20.001, 19.999, 20.002};
  real lane_phase [4] = '{0.0, 5.3, 11.7, 16.1};
  real skew_words [4] = '{0.0, 16.0, 33.0, 48.0};
  real run_limit_ns = 200000.0;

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

  function automatic real rnd_real(real low, real high);
    return low + (high - low) * real'(rnd() % 32'd65536) / 65536.0;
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
  // t_origin plus the lane's skew. The sources keep running through a lane
  // reset, so the words of the lane in reset are lost, as from a PHY.
  bit src_run = 1'b0;
  real t_origin = 0.0;
  longint first_instant = 0;
  longint next_word [4] = '{0, 0, 0, 0};
  longint marker_sent_for [4] = '{-1, -1, -1, -1};
  longint newest_done [4] = '{-1, -1, -1, -1};

  function automatic real word_due(int lane, longint word);
    return t_origin + skew_words[lane] * WORD_NS + real'(word - 3 * first_instant) * WORD_NS;
  endfunction

  // When the last lane's last word of instant n is due.
  function automatic real instant_due(longint n);
    real t;
    t = word_due(0, 3 * n + 2);
    for (int lane = 1; lane < 4; lane++) begin
      if (word_due(lane, 3 * n + 2) > t) t = word_due(lane, 3 * n + 2);
    end
    return t;
  endfunction

  // When the first lane's marker word of instant n is due.
  function automatic real marker_due(longint n);
    real t;
    t = word_due(0, 3 * n);
    for (int lane = 1; lane < 4; lane++) begin
      if (word_due(lane, 3 * n) < t) t = word_due(lane, 3 * n);
    end
    return t;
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
      return;
    end
    lane_data[lane] <= #(LANE_DRIVE_NS) lane_word(profile, sample_seed, n, lane, w);
    lane_k[lane] <= #(LANE_DRIVE_NS) 4'b0000;
    if (w == 2) newest_done[lane] = n;
    next_word[lane] = k + 1;
  endtask

  always @(posedge lane_clk[0]) lane_step(0);
  always @(posedge lane_clk[1]) lane_step(1);
  always @(posedge lane_clk[2]) lane_step(2);
  always @(posedge lane_clk[3]) lane_step(3);

  function automatic longint newest_all_lanes();
    longint result;
    result = newest_done[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (newest_done[lane] < result) result = newest_done[lane];
    end
    return result;
  endfunction

  // WEIGHTS
  // wmem mirrors every bank word. The model uses context 0, and context 1
  // from instant ctx_from on; only the model cross-check switches.
  bit [31:0] wmem [4][BANKS][256];
  int ctx_half [2] = '{0, 0};
  int ctx_set [2] = '{0, 0};
  longint ctx_from = NEVER;

  function automatic int weight_index(int half, int beam_set, int beam_in_mac, int antenna);
    return (half << 7) | (beam_set << 3) | (beam_in_mac << 2) | antenna;
  endfunction

  function automatic bit [15:0] weight_address(int lane, int bank, int index);
    return 16'(32'h8000 + lane * 32'h1000 + bank * 32'h400 + index * 4);
  endfunction

  function automatic int context_of(longint n);
    return (n >= ctx_from) ? 1 : 0;
  endfunction

  // BLOCK MODEL
  int shifts [16];
  int xi [16][16];
  int xq [16][16];
  bit [31:0] expect_words [10];
  bit model_fault = 1'b0;
  longint block_first = 0;

  task automatic compute_shifts(longint marker, longint block);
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

  task automatic prepare_block(longint marker, longint block);
    int i;
    int q;
    block_first = marker + 16 * block;
    compute_shifts(marker, block);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      /*verilator unroll_disable*/
      for (int a = 0; a < 16; a++) begin
        raw_sample(profile, sample_seed, block_first + k, a, i, q);
        xi[k][a] = window(i, shifts[a]);
        xq[k][a] = window(q, shifts[a]);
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
    int c;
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
      c = context_of(block_first + k);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        acc_re = 0;
        acc_im = 0;
        /*verilator unroll_disable*/
        for (int a = 0; a < 4; a++) begin
          word = wmem[lane][beam / 2][weight_index(ctx_half[c], ctx_set[c], beam % 2, a)];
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
    $readmemh(case_path, case_mem);
    if (case_mem[0] != CASE_MAGIC || case_mem[1] == 32'd0) begin
      `TB_ERROR(("ERROR bench: model cases %s missing or unreadable", case_path))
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
          end
        end
        /*verilator unroll_disable*/
        for (int w = 0; w < 3; w++) begin
          word = lane_word(profile, sample_seed, longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]), lane, w);
          if (word != case_mem[base + 13 + 3 * lane + w]) fails++;
        end
      end
      ctx_half[0] = int'(case_mem[base + 6]);
      ctx_set[0] = int'(case_mem[base + 7]);
      ctx_half[1] = int'(case_mem[base + 11]);
      ctx_set[1] = int'(case_mem[base + 12]);
      ctx_from = longint'(case_mem[base + 2]) + 16 * longint'(case_mem[base + 3]) + longint'(case_mem[base + 10]);
      prepare_block(longint'(case_mem[base + 2]), longint'(case_mem[base + 3]));
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_words(beam, int'(case_mem[base + 8]), case_mem[base + 9][0]);
        /*verilator unroll_disable*/
        for (int j = 0; j < 10; j++) begin
          if (expect_words[j] != case_mem[base + 25 + 10 * beam + j]) fails++;
        end
      end
    end
    if (fails != 0) begin
      `TB_ERROR(("ERROR bench: %0d words of the model cases differ from the bench's own arithmetic", fails))
    end
    $display("model cross-check: %0d blocks of the reference model recomputed", count);
    profile = PROFILE_MIXED;
    sample_seed = 32'(seed_value);
    ctx_half = '{0, 0};
    ctx_set = '{0, 0};
    ctx_from = NEVER;
    model_fault = 1'b0;
  endtask

  // STREAM CHECKER
  // Groups of BEAMS packets are checked as they complete. Each is expected to
  // be block exp_block of the alignment at instant exp_marker, with sequence
  // number exp_seq; the following group is the next block, unless a switch
  // is set up: after the group with sequence number switch_after, the stream
  // goes on with the new alignment's first stored block.
  bit monitor_on = 1'b0;
  bit [31:0] pkt [10];
  int pkt_count = 0;
  bit [31:0] grp [BEAMS][10];
  int grp_count = 0;
  bit stall_pending = 1'b0;
  bit [31:0] stall_data = 32'd0;
  bit stall_last = 1'b0;
  real group_header_time = 0.0;
  int groups_checked = 0;

  bit aligned = 1'b0;
  int exp_seq = 0;
  bit exp_disc = 1'b0;
  longint exp_marker = 0;
  longint exp_block = 0;
  int last_seq = 0;
  longint last_marker = 0;
  longint last_block = 0;
  bit switch_pending = 1'b0;
  int switch_after = 0;
  int switch_seq = 0;
  longint switch_marker = 0;
  longint switch_block = 0;

  // Lag from the last lane's 16th instant being due to the block's header.
  bit lag_tracking = 1'b0;
  int lag_samples = 0;
  real lag_min = 1.0e9;
  real lag_max = 0.0;

  function automatic bit [15:0] seq_of(int value);
    return 16'(value);
  endfunction

  task automatic first_alignment(int seq, bit disc);
    longint top;
    longint marker;
    bit ok;
    if (!disc || seq != 0) begin
      `TB_ERROR(("%0.1f ns ERROR stream: first block after core reset has seq %0d, discontinuity %0d; expected seq 0 with the bit set",
                 $realtime, seq, disc))
    end
    top = ((newest_all_lanes() - 15) / MARKER_PERIOD) * MARKER_PERIOD;
    ok = 1'b0;
    marker = top;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4 && !ok && top - MARKER_PERIOD * attempt >= 0; attempt++) begin
      marker = top - MARKER_PERIOD * attempt;
      prepare_block(marker, 0);
      ok = 1'b1;
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_words(beam, seq, disc);
        for (int j = 0; j < 10; j++) begin
          if (grp[beam][j] != expect_words[j]) ok = 1'b0;
        end
      end
    end
    if (!ok) begin
      `TB_ERROR(("%0.1f ns ERROR stream: first block (seq %0d) matches no marker from %0d to %0d", $realtime, seq,
                 top - 3 * MARKER_PERIOD, top))
      return;
    end
    $display("%0.1f ns: aligned, block seq %0d starts at instant %0d", $realtime, seq, marker);
    aligned = 1'b1;
    last_seq = seq;
    last_marker = marker;
    last_block = 0;
    exp_seq = seq + 1;
    exp_disc = 1'b0;
    exp_marker = marker;
    exp_block = 1;
  endtask

  task automatic check_group();
    int seq;
    bit disc;
    int offset;
    longint block;
    int shown;
    real lag;
    seq = int'(grp[0][0][31:16]);
    disc = grp[0][0][7];
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (grp[beam][0][6:4] != 3'(beam) || grp[beam][0][15:8] != 8'd0 || grp[beam][0][31:16] != 16'(seq)
          || grp[beam][0][7] != disc) begin
        `TB_ERROR(("%0.1f ns ERROR stream: header %h of packet %0d in block seq %0d", $realtime, grp[beam][0], beam,
                   seq))
      end
    end
    groups_checked++;
    if (!aligned) begin
      first_alignment(seq, disc);
      return;
    end

    // SEQUENCE AND DISCONTINUITY
    if (seq_of(seq) != seq_of(exp_seq) || disc != exp_disc) begin
      `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d with discontinuity %0d, expected seq %0d with discontinuity %0d (block %0d from instant %0d)",
                 $realtime, seq, disc, seq_of(exp_seq), exp_disc, exp_block, exp_marker))
    end

    // PAYLOAD
    // After a wrong sequence number the block that the number names is
    // compared, so that one fault gives one error.
    offset = int'(signed'(16'(seq - exp_seq)));
    block = exp_block + offset;
    if (offset >= -4 && offset <= 16 && block >= 0) begin
      prepare_block(exp_marker, block);
      shown = 0;
      /*verilator unroll_disable*/
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_words(beam, seq, disc);
        for (int j = 0; j < 10; j++) begin
          if (grp[beam][j] != expect_words[j] && shown < 4) begin
            $display("  block seq %0d beam %0d word %0d: expected %h, seen %h", seq, beam, j, expect_words[j],
                     grp[beam][j]);
            shown++;
          end
        end
      end
      if (shown > 0) begin
        `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d (block %0d from instant %0d) differs from the model", $realtime,
                   seq, block, exp_marker))
      end
      if (model_fault) begin
        `TB_ERROR(("%0.1f ns ERROR bench: the model left its ranges", $realtime))
        model_fault = 1'b0;
      end
    end
    if (lag_tracking && offset == 0) begin
      lag = group_header_time - instant_due(exp_marker + 16 * block + 15);
      if (lag < lag_min) lag_min = lag;
      if (lag > lag_max) lag_max = lag;
      lag_samples++;
    end
    last_seq = seq;
    last_marker = exp_marker;
    last_block = block;

    // NEXT BLOCK
    if (switch_pending && seq_of(seq) == seq_of(switch_after)) begin
      switch_pending = 1'b0;
      exp_seq = switch_seq;
      exp_disc = 1'b1;
      exp_marker = switch_marker;
      exp_block = switch_block;
    end else begin
      exp_seq = seq + 1;
      exp_disc = 1'b0;
      exp_block = block + 1;
    end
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
          if (pkt_count == 0 && grp_count == 0) group_header_time = $realtime;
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

  task automatic axi_access(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strb, output bit [31:0] read_data);
    bit addr_done;
    bit data_done;
    bit response_done;
    int waited;
    read_data = 32'd0;
    wait_cfg_edge();
    if (write) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end
    addr_done = 1'b0;
    data_done = !write;
    response_done = 1'b0;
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
          response_done = 1'b1;
          s_axil_bready = 1'b0;
          if (!addr_done || !data_done) begin
            `TB_ERROR(("%0.1f ns ERROR axi: write response before address and data were taken", $realtime))
          end
        end
      end else begin
        if (!addr_done && arready_s === 1'b1) begin
          addr_done = 1'b1;
          s_axil_arvalid = 1'b0;
        end
        if (rvalid_s === 1'b1) begin
          response_done = 1'b1;
          s_axil_rready = 1'b0;
          read_data = rdata_s;
          if (!addr_done) begin
            `TB_ERROR(("%0.1f ns ERROR axi: read data before the address was taken", $realtime))
          end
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
    axi_access(1'b1, addr, data, strb, unused);
  endtask

  task automatic axi_read(bit [15:0] addr, output bit [31:0] data);
    axi_access(1'b0, addr, 32'd0, 4'd0, data);
  endtask

  task automatic expect_read(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      `TB_ERROR(("%0.1f ns ERROR %s reads %h, expected %h under mask %h", $realtime, what, data, value, mask))
    end
  endtask

  // WATCHDOG
  always begin
    #(500.0);
    if ($realtime > run_limit_ns) begin
      `TB_ERROR(("%0.1f ns ERROR watchdog: run limit reached", $realtime))
      finish_bench();
    end
  end

  // WAITING
  task automatic wait_ns(real t);
    #(t);
  endtask

  // Just after the first core_clk edge at or after time t.
  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // Waits until count groups have been checked, or until time limit; true
  // if they came.
  task automatic wait_groups(int count, real limit, output bit came);
    while (groups_checked < count && $realtime < limit) @(posedge core_clk);
    came = groups_checked >= count;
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

  // The active half 0 and one beam set of every bank, from the reference
  // model's weight generator.
  task automatic load_weights(int beam_set);
    int index;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4 * BANKS * 8; j++) begin
      index = weight_index(0, beam_set, (j >> 2) & 1, j & 3);
      wmem[j / (8 * BANKS)][(j / 8) % BANKS][index] = weight_word(WEIGHTS_RANDOM, 32'(seed_value) ^ 32'h3C6E_F372,
                                                                   j / (8 * BANKS), (j / 8) % BANKS, index);
      axi_write(weight_address(j / (8 * BANKS), (j / 8) % BANKS, index),
                wmem[j / (8 * BANKS)][(j / 8) % BANKS][index], 4'hF);
    end
    ctx_half = '{0, 0};
    ctx_set = '{beam_set, beam_set};
    ctx_from = NEVER;
  endtask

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

  task automatic start_lanes(longint first);
    first_instant = first;
    t_origin = $realtime + 100.0;
    for (int lane = 0; lane < 4; lane++) begin
      next_word[lane] = 3 * first;
    end
    src_run = 1'b1;
  endtask

  // Lane skews up to the specified 48 words, with one lane at each end.
  task automatic pick_skews();
    int early;
    int late;
    early = rnd_range(0, 3);
    late = (early + rnd_range(1, 3)) % 4;
    for (int lane = 0; lane < 4; lane++) begin
      skew_words[lane] = real'(rnd_range(0, 48));
    end
    skew_words[early] = 0.0;
    skew_words[late] = 48.0;
    $display("lane skews %0.0f %0.0f %0.0f %0.0f words", skew_words[0], skew_words[1], skew_words[2],
             skew_words[3]);
  endtask

  // HUNT TIME
  // A block counts as complete at the hunt when its last samples have reached
  // the block buffers; its header follows within a few cycles. The end of
  // block b is predicted from the steady lag between the last lane's 16th
  // instant and the header, and the hunt is kept clear of every such end, so
  // that the count of blocks before the hunt is known exactly.
  function automatic real end_low(longint marker, longint block);
    return instant_due(marker + 16 * block + 15) + lag_min - GUARD_NS - real'(HUNT_CYCLES) * core_period;
  endfunction

  function automatic real end_high(longint marker, longint block);
    return instant_due(marker + 16 * block + 15) + lag_max + GUARD_NS;
  endfunction

  function automatic real clear_hunt_time(real target, real stall, longint marker, longint from_block);
    real t;
    t = target;
    for (int pass = 0; pass < 2; pass++) begin
      for (longint block = from_block; block < from_block + 12; block++) begin
        if (t >= end_low(marker, block) && t <= end_high(marker, block)) begin
          t = (end_high(marker, block) + 1.0 <= stall + STALL_MAX_NS) ? end_high(marker, block) + 1.0
                                                                       : end_low(marker, block) - 1.0;
        end
      end
    end
    return t;
  endfunction

  // STALL AND HUNT
  // One trial. The consumer stalls between two blocks; the stored blocks are
  // the two after the last one received, and later blocks are dropped. Lane 1's reset then makes the top hunt, and the lanes
  // realign on the following marker. With across = 0, m_axis_tready rises
  // with the lane reset, so both buffers are free long before the new
  // alignment's block 0 starts, and it must be stored. With across = 1 it
  // stays low until block 0 has started, so block 0 must be dropped and
  // block 1 is the first stored.
  real hunt_offsets [$];

  task automatic run_trial(int trial, bit across);
    longint marker;
    longint new_marker;
    longint completed;
    int last_received;
    int stored_last;
    int new_seq;
    int drops;
    bit came;
    real tp;
    real stall;
    real target;
    real hunt;
    real ready_time;
    real rise;
    real limit;
    longint old_marker;
    int stall_group;
    string outcome;

    // COUNTERS CLEARED
    axi_write(REG_DROPS, 32'd0, 4'h1);
    axi_write(REG_HUNTS, 32'd0, 4'h1);
    expect_read(REG_DROPS, 32'hFFFF, 32'd0, "DROPS after clear");
    expect_read(REG_HUNTS, 32'hFFFF, 32'd0, "HUNTS after clear");

    // STALL
    // The stall starts in the stream's first idle gap from 0.3 to 0.6 us
    // after the earliest lane's marker, so that the lanes are back from the
    // hunt well before the next marker. In the gap no block is partly sent,
    // so the two blocks that fill the buffers are whole.
    marker = ((newest_all_lanes() / MARKER_PERIOD) + 1) * MARKER_PERIOD;
    while (marker_due(marker) < $realtime + 200.0) marker += MARKER_PERIOD;
    tp = marker_due(marker);
    wait_until(tp + rnd_real(300.0, 600.0));
    wait_groups(groups_checked + 1, $realtime + 3000.0, came);
    if (!came) begin
      `TB_ERROR(("%0.1f ns ERROR stream: no block for 3 us in steady traffic", $realtime))
    end
    repeat (rnd_range(2, 16)) @(posedge core_clk);
    #(DRIVE_NS);
    if (pkt_count != 0 || grp_count != 0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: the stall does not start between blocks", $realtime))
    end
    lag_tracking = 1'b0;
    m_axis_tready = 1'b0;
    stall = $realtime;
    stall_group = groups_checked;
    last_received = last_seq;
    old_marker = last_marker;
    if (lag_samples < 4 || lag_max - lag_min > 300.0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: block lag not settled (%0d samples, %0.1f to %0.1f ns)", $realtime, lag_samples,
                 lag_min, lag_max))
    end

    // HUNT TIME
    target = stall + STALL_MIN_NS + (STALL_MAX_NS - STALL_MIN_NS) * (real'(trial) + rnd_real(0.05, 0.95)) / real'(trials);
    hunt = clear_hunt_time(target, stall, old_marker, last_block);
    completed = last_block;
    while (end_high(old_marker, completed + 1) < hunt) completed++;
    new_marker = marker + MARKER_PERIOD;
    stored_last = last_received + 2;
    // Blocks that took a sequence number before the hunt, after the two stored.
    drops = int'(completed - last_block) - 2;
    new_seq = last_received + int'(completed - last_block) + 1;
    if (hunt < stall + STALL_MIN_NS || hunt > stall + STALL_MAX_NS || drops < 1
        || marker_due(new_marker) < hunt + RESET_NS + 1000.0) begin
      `TB_ERROR(("%0.1f ns ERROR bench: hunt at %0.1f ns does not fit the stall from %0.1f ns", $realtime, hunt, stall))
    end
    hunt_offsets.push_back(hunt - stall);

    // Block 0 of the new alignment is stored unless the stall spans its start.
    switch_after = stored_last;
    switch_seq = across ? new_seq + 1 : new_seq;
    switch_marker = new_marker;
    switch_block = across ? 1 : 0;
    switch_pending = 1'b1;
    if (across) drops++;
    outcome = across ? "dropped" : "stored";
    $display("%0.1f ns: trial %0d, stall after block seq %0d, hunt %0.3f us later; blocks %0d and %0d stored, %0d dropped; block 0 from instant %0d has seq %0d and is %s",
             $realtime, trial, last_received, (hunt - stall) / 1000.0, last_received + 1, stored_last,
             across ? drops - 1 : drops, new_marker, new_seq, outcome);

    // LANE RESET
    wait_until(hunt);
    lane_rst_n[HUNT_LANE] = 1'b0;
    if (!across) m_axis_tready = 1'b1;
    hunt = $realtime;
    if (groups_checked != stall_group) begin
      `TB_ERROR(("%0.1f ns ERROR stream: %0d blocks sent while m_axis_tready was low", $realtime,
                 groups_checked - stall_group))
    end
    wait_ns(RESET_NS);
    lane_rst_n[HUNT_LANE] = 1'b1;

    // READY AGAIN
    // In the second case the consumer returns two instants into block 0 of
    // the new alignment, so that the older stored block has left before
    // block 0 ends and block 1 is stored.
    if (across) begin
      rise = instant_due(new_marker + 2) + 0.5 * (lag_min + lag_max);
      wait_until(rise);
      if (groups_checked != stall_group) begin
        `TB_ERROR(("%0.1f ns ERROR stream: %0d blocks sent while m_axis_tready was low", $realtime,
                   groups_checked - stall_group))
      end
      m_axis_tready = 1'b1;
    end
    ready_time = $realtime;
    wait_groups(stall_group + 2, ready_time + STORED_CYCLES * core_period, came);
    if (!came) begin
      `TB_ERROR(("%0.1f ns ERROR stream: the two stored blocks have not left %0d cycles after m_axis_tready rose",
                 $realtime, STORED_CYCLES))
    end else begin
      $display("%0.1f ns: stored blocks sent %0d cycles after m_axis_tready rose", $realtime,
               int'(($realtime - ready_time) / core_period));
    end

    // NEW ALIGNMENT
    limit = end_high(new_marker, switch_block + 2) + 3000.0;
    wait_groups(stall_group + 5, limit, came);
    if (!came) begin
      `TB_ERROR(("%0.1f ns ERROR stream: %0d of the first 3 stored blocks of the new alignment seen by %0.1f ns",
                 $realtime, groups_checked - stall_group - 2, limit))
    end
    if (switch_pending) begin
      `TB_ERROR(("%0.1f ns ERROR stream: block seq %0d, the second stored in the stall, never seen", $realtime,
                 stored_last))
      switch_pending = 1'b0;
    end
    expect_read(REG_DROPS, 32'hFFFF_FFFF, 32'(drops), "DROPS");
    expect_read(REG_HUNTS, 32'hFFFF_FFFF, 32'd1, "HUNTS");
    expect_read(REG_STATUS, 32'h0000_F0F2, 32'h0000_F002, "STATUS (lockstep, no lane faults, all aligned)");
    lag_tracking = 1'b1;
  endtask

  task automatic run_test(bit across);
    bit came;
    int beam_set;
    pick_skews();
    beam_set = rnd_range(0, 15);
    power_up();
    load_weights(beam_set);
    strobe(beam_set);
    $display("%0.1f ns: weights loaded, beam set %0d", $realtime, beam_set);
    m_axis_tready = 1'b1;
    start_lanes(3 * MARKER_PERIOD - 24);
    wait_groups(1, $realtime + 30000.0, came);
    if (!came || !aligned) begin
      `TB_ERROR(("%0.1f ns ERROR stream: no aligned block within 30 us of the lanes starting", $realtime))
      return;
    end
    wait_groups(2, $realtime + 3000.0, came);
    lag_tracking = 1'b1;
    wait_groups(7, $realtime + 8000.0, came);
    if (!came) begin
      `TB_ERROR(("%0.1f ns ERROR stream: fewer than 7 blocks within 8 us of alignment", $realtime))
      return;
    end
    $display("%0.1f ns: steady, header %0.1f to %0.1f ns after the last lane's 16th instant was due", $realtime,
             lag_min, lag_max);
    for (int trial = 0; trial < trials; trial++) begin
      run_trial(trial, across);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("cases=%s", case_path));
    sample_seed = 32'(seed_value);
    rng_state = hash32(32'(seed_value) ^ 32'h5EED_0B1D);
    for (int lane = 0; lane < 4; lane++) begin
      lane_rng[lane] = hash32(32'(seed_value) + 32'(lane) * 32'h1000193);
    end
    run_limit_ns = 60000.0 + 25000.0 * real'(trials);
    $display("larch_bf_hunt_tb: test %s, seed %0d, %0d trials, core period %0.3f ns, %0d beams", test_name,
             seed_value, trials, core_period, BEAMS);
    cross_check_model();
    clocks_on = 1'b1;
    case (test_name)
      "stall_hunt": run_test(1'b0);
      "stall_across": run_test(1'b1);
      default: begin
        `TB_ERROR(("ERROR bench: unknown test %s", test_name))
      end
    endcase
    $display("%0.1f ns: %0d blocks checked; hunts at %0d offsets into the stall:", $realtime, groups_checked,
             hunt_offsets.size());
    foreach (hunt_offsets[j]) $display("  %0.3f us", hunt_offsets[j] / 1000.0);
    finish_bench();
  end

endmodule
