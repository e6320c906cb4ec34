// Counters bound into the top's own SRAM wrappers.
`timescale 1ns/1ps
`default_nettype none

bind larch_sram_block larch_event_count u_count_read (.clk(clk), .event_high(en && !we));
bind larch_sram_block larch_event_count u_count_write (.clk(clk), .event_high(en && we));
bind larch_sram_history larch_event_count u_count_read (.clk(clk), .event_high(en && !we));
bind larch_sram_history larch_event_count u_count_write (.clk(clk), .event_high(en && we));

`default_nettype wire
