// Four-state reset check: no control output of either level is unknown after reset.
`timescale 1ns / 1ps

module larch_xcheck_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real LANE_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;  // the specification's minimum
  localparam int CHECK_CYCLES = 500;

  // CLOCKS
  // Lane clocks run at four phases to the core clock and to one another.
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(3.1 * lane + 1.3);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = !lane_clk[lane];
    end
  end

  // RESETS
  // Every reset is low from time zero for the minimum length. With
  // +float_core_reset the core reset pins are left undriven instead.
  logic       core_rst_n;
  logic       lone_core_rst_n;
  logic [3:0] lane_rst_n = 4'b0;
  logic       released = 1'b0;
  bit         float_core_reset;

  initial begin
    float_core_reset = $test$plusargs("float_core_reset");
    core_rst_n = float_core_reset ? 1'bz : 1'b0;
    lone_core_rst_n = float_core_reset ? 1'bz : 1'b0;
    #RESET_LENGTH;
    lane_rst_n = 4'hF;
    if (!float_core_reset) begin
      core_rst_n = 1'b1;
    end
    released = 1'b1;
  end

  // The partition's core reset comes synchronized from the top.
  always @(posedge core_clk) begin
    if (released && !float_core_reset) begin
      lone_core_rst_n <= 1'b1;
    end
  end

  // LANE STREAMS
  // Idle fill, then one marker and sample instants of three data words with an
  // idle word now and then. Each lane starts a few words after the others.
  logic [3:0][31:0] lane_data;
  logic [3:0][3:0]  lane_k;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_stream
    int unsigned words = 0;
    int unsigned data_words = 0;

    always @(posedge lane_clk[lane]) begin
      if (!lane_rst_n[lane]) begin
        lane_data[lane] <= 32'h0000_00BC;
        lane_k[lane] <= 4'b0001;
      end else begin
        words <= words + 1;
        if (words < 8 + 5 * lane || words % 13 == 12) begin
          lane_data[lane] <= 32'h0000_00BC;
          lane_k[lane] <= 4'b0001;
        end else if (words == 8 + 5 * lane) begin
          lane_data[lane] <= 32'h0000_007C;
          lane_k[lane] <= 4'b0001;
        end else begin
          data_words <= data_words + 1;
          lane_data[lane] <= data_words * 32'h9E37_79B1 + 32'(lane);
          lane_k[lane] <= 4'b0000;
        end
      end
    end
  end

  // TOP
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        cfg_phase;
  logic [13:0] scan_out;

  larch_bf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane0_data     (lane_data[0]),
    .lane0_k        (lane_k[0]),
    .lane1_data     (lane_data[1]),
    .lane1_k        (lane_k[1]),
    .lane2_data     (lane_data[2]),
    .lane2_k        (lane_k[2]),
    .lane3_data     (lane_data[3]),
    .lane3_k        (lane_k[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .slot_strobe    (1'b0),
    .slot_beam_set  (4'd0),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .cfg_phase      (cfg_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (14'd0),
    .scan_out       (scan_out)
  );

  // PARTITION ALONE
  // Lane 0's stream, with releases driven here as the top would: on the first
  // marked instant, then on every ready instant at most every 8 cycles.
  logic        dsk_ready;
  logic        dsk_marker;
  logic        dsk_fault;
  logic        dsk_go = 1'b0;
  logic        wgt_ack;
  logic [31:0] wgt_rdata;
  logic        psum_valid;
  logic [2:0]  psum_beam;
  logic [23:0] psum_re;
  logic [23:0] psum_im;
  logic [3:0]  psum_exp;
  logic        stat_overflow;
  logic        stat_underflow;
  logic        stat_aligned;
  logic [7:0]  stat_agc_shift;
  logic [2:0]  lone_scan_out;
  logic        lockstep = 1'b0;
  int unsigned since_go = 0;

  larch_lane lone (
    .core_clk       (core_clk),
    .lane_clk       (lane_clk[0]),
    .core_rst_n     (lone_core_rst_n),
    .lane_rst_n     (lane_rst_n[0]),
    .lane_data      (lane_data[0]),
    .lane_k         (lane_k[0]),
    .dsk_ready      (dsk_ready),
    .dsk_marker     (dsk_marker),
    .dsk_fault      (dsk_fault),
    .dsk_go         (dsk_go),
    .dsk_hunt       (1'b0),
    .slot_strobe    (1'b0),
    .slot_beam_set  (4'd0),
    .slot_swap      (1'b0),
    .wgt_req        (1'b0),
    .wgt_we         (1'b0),
    .wgt_bank       (2'd0),
    .wgt_addr       (8'd0),
    .wgt_wdata      (32'd0),
    .wgt_strb       (4'd0),
    .wgt_ack        (wgt_ack),
    .wgt_rdata      (wgt_rdata),
    .psum_valid     (psum_valid),
    .psum_beam      (psum_beam),
    .psum_re        (psum_re),
    .psum_im        (psum_im),
    .psum_exp       (psum_exp),
    .stat_overflow  (stat_overflow),
    .stat_underflow (stat_underflow),
    .stat_aligned   (stat_aligned),
    .stat_agc_shift (stat_agc_shift),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (3'd0),
    .scan_out       (lone_scan_out)
  );

  always @(posedge core_clk) begin
    dsk_go <= 1'b0;
    since_go <= since_go + 1;
    if (dsk_ready === 1'b1 && since_go >= 7 && (lockstep || dsk_marker === 1'b1)) begin
      dsk_go <= 1'b1;
      lockstep <= 1'b1;
      since_go <= 0;
    end
  end

  // CHECK
  // Every control output is sampled in the middle of each core cycle from the
  // release of the resets on. The first unknown of each output is reported.
  int unsigned cycles = 0;
  int unsigned tvalid_cycles = 0;
  int unsigned psum_cycles = 0;
  int unsigned go_count = 0;
  string       unknown [$];

  function automatic void sample(string name, logic [13:0] value);
    if ($isunknown(value)) begin
      foreach (unknown[index]) begin
        if (unknown[index] == name) begin
          return;
        end
      end
      unknown.push_back(name);
      $display("FAIL %s is unknown (%b) at %0.3f ns, core cycle %0d after release", name, value, $realtime, cycles);
    end
  endfunction

  always @(negedge core_clk) begin
    if (released && cycles < CHECK_CYCLES) begin
      cycles <= cycles + 1;
      sample("larch_bf.m_axis_tvalid", m_axis_tvalid);
      sample("larch_bf.m_axis_tlast", m_axis_tlast);
      sample("larch_bf.s_axil_awready", s_axil_awready);
      sample("larch_bf.s_axil_wready", s_axil_wready);
      sample("larch_bf.s_axil_bvalid", s_axil_bvalid);
      sample("larch_bf.s_axil_bresp", s_axil_bresp);
      sample("larch_bf.s_axil_arready", s_axil_arready);
      sample("larch_bf.s_axil_rvalid", s_axil_rvalid);
      sample("larch_bf.s_axil_rresp", s_axil_rresp);
      sample("larch_bf.cfg_phase", cfg_phase);
      sample("larch_bf.scan_out", scan_out);
      sample("larch_lane.dsk_ready", dsk_ready);
      sample("larch_lane.dsk_marker", dsk_marker);
      sample("larch_lane.dsk_fault", dsk_fault);
      sample("larch_lane.psum_valid", psum_valid);
      sample("larch_lane.wgt_ack", wgt_ack);
      sample("larch_lane.stat_overflow", stat_overflow);
      sample("larch_lane.stat_underflow", stat_underflow);
      sample("larch_lane.stat_aligned", stat_aligned);
      sample("larch_lane.stat_agc_shift", stat_agc_shift);
      sample("larch_lane.scan_out", lone_scan_out);
      tvalid_cycles <= tvalid_cycles + (m_axis_tvalid === 1'b1);
      psum_cycles <= psum_cycles + (psum_valid === 1'b1);
      go_count <= go_count + (dsk_go === 1'b1);
    end
  end

  initial begin
    wait (released);
    wait (cycles == CHECK_CYCLES);
    $display("activity: larch_bf m_axis_tvalid high %0d cycles; larch_lane %0d releases, psum_valid high %0d cycles",
             tvalid_cycles, go_count, psum_cycles);
    if (unknown.size() != 0) begin
      $error("XCHECK FAIL: %0d control outputs unknown within %0d core cycles after a %0.0f ns reset",
             unknown.size(), CHECK_CYCLES, RESET_LENGTH);
    end else begin
      $display("XCHECK PASS: every control output known for %0d core cycles after a %0.0f ns reset", CHECK_CYCLES, RESET_LENGTH);
    end
    $finish;
  end

endmodule
