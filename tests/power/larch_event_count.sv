// Counts the clock edges at which a condition holds, for the power analysis.
`timescale 1ns/1ps

module larch_event_count (
  input logic clk,
  input logic event_high
);

  longint unsigned edges;
  longint unsigned events;
  longint unsigned from_ns;
  longint unsigned to_ns;

  initial begin
    edges = 0;
    events = 0;
    if (!$value$plusargs("count_from_ns=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("count_to_ns=%d", to_ns)) to_ns = 64'hFFFF_FFFF_FFFF_FFFF;
  end

  always @(posedge clk) begin
    if ($realtime >= real'(from_ns) && $realtime <= real'(to_ns)) begin
      edges <= edges + 1;
      if (event_high === 1'b1) events <= events + 1;
    end
  end

  final $display("COUNT %m edges %0d events %0d from %0d ns to %0.1f ns", edges, events, from_ns, real'(to_ns) < $realtime ? real'(to_ns) : $realtime);

endmodule
