// Counts the clock edges at which a register group takes a new value, for the power analysis.
`timescale 1ns/1ps

module larch_change_count #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint unsigned edges;
  longint unsigned changes;
  longint unsigned from_ns;
  longint unsigned to_ns;
  logic [WIDTH-1:0] previous;
  bit               started;

  initial begin
    edges = 0;
    changes = 0;
    started = 1'b0;
    if (!$value$plusargs("count_from_ns=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("count_to_ns=%d", to_ns)) to_ns = 64'hFFFF_FFFF_FFFF_FFFF;
  end

  // The value seen at an edge is the one before that edge's update, so
  // consecutive samples differ exactly when the group captured a new value.
  always @(posedge clk) begin
    if (started && $realtime >= real'(from_ns) && $realtime <= real'(to_ns)) begin
      edges <= edges + 1;
      if (value !== previous) changes <= changes + 1;
    end
    previous <= value;
    started <= 1'b1;
  end

  final $display("CHANGE %m width %0d edges %0d changes %0d from %0d ns to %0.1f ns", WIDTH, edges, changes, from_ns, real'(to_ns) < $realtime ? real'(to_ns) : $realtime);

endmodule
