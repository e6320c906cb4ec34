// Counters bound into the MACs of releases up to 1.5, whose weight register captures every bank read.
`timescale 1ns/1ps
`default_nettype none

// MAC STAGE FLAGS
bind lane_mac larch_change_count #(.WIDTH(17)) u_change_control (.clk(clk), .value({bank_read, operand_valid, operand_beam, operand_first, operand_last, product_valid, product_beam, product_first, product_last, sum_valid, sum_beam, sum_first, sum_last, aligned_valid, aligned_beam, aligned_first, aligned_last}));

`default_nettype wire
