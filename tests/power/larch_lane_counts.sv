// Counters bound into every lane partition: SRAM accesses, releases and the free-running register groups.
`timescale 1ns/1ps
// An undeclared name must fail the build, not become an implicit net.
`default_nettype none

// SRAM ACCESSES
bind larch_sram_bank larch_event_count u_count_read (.clk(clk), .event_high(en && !we));
bind larch_sram_bank larch_event_count u_count_write (.clk(clk), .event_high(en && we));
bind larch_sram_2p_256x32 larch_event_count u_count_write (.clk(a_clk), .event_high(a_we));
bind larch_sram_2p_256x32 larch_event_count u_count_read (.clk(b_clk), .event_high(b_re));

// RELEASES
bind lane_sequencer larch_event_count u_count_go (.clk(clk), .event_high(go));
bind lane_sequencer larch_event_count u_count_hunt (.clk(clk), .event_high(hunt));

// MAC STAGES
bind lane_mac larch_change_count #(.WIDTH(92)) u_change_product (.clk(clk), .value({product_rr, product_ii, product_ri, product_ir, product_shift}));
bind lane_mac larch_change_count #(.WIDTH(50)) u_change_sum (.clk(clk), .value({sum_re, sum_im, sum_shift}));
bind lane_mac larch_change_count #(.WIDTH(76)) u_change_aligned (.clk(clk), .value({aligned_re, aligned_im}));
bind lane_mac larch_change_count #(.WIDTH(12)) u_change_step (.clk(clk), .value({step_valid, step}));
bind lane_mac larch_change_count #(.WIDTH(10)) u_change_bank_access (.clk(clk), .value({bank_en, bank_we, bank_addr}));
bind lane_mac larch_change_count #(.WIDTH(9)) u_change_normalize (.clk(clk), .value({done_valid, done_beam, norm_valid, norm_beam, norm_shift}));
bind lane_mac larch_event_count u_count_operand_valid (.clk(clk), .event_high(operand_valid));
bind lane_mac larch_event_count u_count_product_valid (.clk(clk), .event_high(product_valid));
bind lane_mac larch_event_count u_count_sum_valid (.clk(clk), .event_high(sum_valid));

// OTHER UNITS
bind lane_agc larch_change_count #(.WIDTH(15)) u_change_control (.clk(clk), .value({block_count, block_end, power_valid, square_valid, shift}));
bind lane_reader larch_change_count #(.WIDTH(50)) u_change_pointers (.clk(clk), .value({head, read_pointer, read_pointer_gray, write_pointer, sram_re, sram_addr, words_left, dout_valid, dout_index}));
bind lane_reader larch_change_count #(.WIDTH(8)) u_change_control (.clk(clk), .value({state, marker_pending, toggle_seen, ready_seen, dsk_ready, dsk_marker, dsk_fault}));
bind lane_sequencer larch_change_count #(.WIDTH(29)) u_change_lines (.clk(clk), .value({go, hunt, go_line, release_line}));
bind lane_slot larch_change_count #(.WIDTH(6)) u_change_inputs (.clk(clk), .value({strobe_q, swap_q, beam_set_q}));
bind lane_status larch_change_count #(.WIDTH(12)) u_change_outputs (.clk(clk), .value({ready_seen, stat_aligned, stat_overflow, stat_underflow, stat_agc_shift}));
bind lane_weight_port larch_change_count #(.WIDTH(6)) u_change_control (.clk(clk), .value({request, state, wait_count, wgt_ack}));
bind lane_psum_out larch_change_count #(.WIDTH(4)) u_change_outputs (.clk(clk), .value({psum_valid, psum_beam}));
bind larch_sync larch_change_count #(.WIDTH(2 * WIDTH)) u_change_stages (.clk(clk), .value({stage1, stage2}));

`default_nettype wire
