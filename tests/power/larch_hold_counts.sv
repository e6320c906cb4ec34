// Counters bound into the MACs with weight hold registers: fills, held-word captures and updates.
`timescale 1ns/1ps
`default_nettype none

// MAC STAGE FLAGS
// As in the MACs without held words, with the weight register's enable.
bind lane_mac larch_change_count #(.WIDTH(17)) u_change_control (.clk(clk), .value({register_read, operand_valid, operand_beam, operand_first, operand_last, product_valid, product_beam, product_first, product_last, sum_valid, sum_beam, sum_first, sum_last, aligned_valid, aligned_beam, aligned_first, aligned_last}));

// FILLS AND HELD WORDS
bind lane_mac larch_event_count u_count_fill (.clk(clk), .event_high(fill_first));
bind lane_mac larch_event_count u_count_fill_read (.clk(clk), .event_high(mac_read));
bind lane_mac larch_event_count u_count_capture (.clk(clk), .event_high(fill_line[2]));
bind lane_mac larch_event_count u_count_update (.clk(clk), .event_high(write_hit));
bind lane_mac larch_event_count u_count_register_read (.clk(clk), .event_high(register_read));
bind lane_mac larch_change_count #(.WIDTH(9)) u_change_fill (.clk(clk), .value({fill_rest, fill_line, held_valid, held_half, held_set}));
bind lane_mac larch_change_count #(.WIDTH(224)) u_change_held (.clk(clk), .value(held));

`default_nettype wire
