18 ECO 2, metal-only, on the spared base
========================================

ECO 2 (``larch_bf_eco2``) makes ``STATUS[15:12]`` read the four lanes' aligned
flags and ID's revision byte read 0x02, in metal alone, on the base of run 17
(DEF 28fd3568). Its layout is DEF ace65e59. Sign-off with ``--record`` gave
SIGNOFF PASS (32 passed); run 19 repeats it with ``--release``.

The patch
---------

``flow/lib/spare_map.py`` edits the base's final netlist
(``reports/patch.rpt``). The STATUS select, (register word 2) and not
WAIT_ACK, was found by its function among the standing nets: two nets carry
it, ``_05321_`` and ``_05327_``. Each aligned flag is its register's output
or a buffered copy of it (``net3917`` for lane 2).

==========  =================  =====  ================  ==========  ============
Bit         Register D         Group  Distance (um)     Select      Flag
==========  =================  =====  ================  ==========  ============
12          s_axil_rdata[12]   g13    75.6              _05327_     aligned[0]
13          s_axil_rdata[13]   g12    35.3              _05321_     aligned[1]
14          s_axil_rdata[14]   g11    87.8              _05327_     net3917
15          s_axil_rdata[15]   g14    160.9             _05327_     aligned[3]
==========  =================  =====  ================  ==========  ============

Each bit uses its group's AOI22 (A1 select, A2 flag, B1 old D, B2 the group's
tie-high net) and its first inverter, which drives the register's D pin. The
group is the one, within 200 um of the register, nearest to the register, the
select and the flag together. The revision moves bit 0's buffer from its
tie-high to its tie-low cell and bit 1's the other way.

34 pins change: 30 nets gain or lose a pin, 8 of them new (the AOI22 outputs
and the new D nets). No cell is added, removed, moved or resized.

The edited netlist was proved equal to ECO 2's RTL before layout (``make
eco2-patch``: EQUIVALENT, scan_en held at 0, partitions as boxes), and the
same proof fails on the base's netlist
(``tests/checks/test_eco2_equivalence.sh``). The mapping stops with an error
on a copy of the base without AOI22 spares
(``tests/checks/test_spare_map.sh``).

The layout
----------

``make eco2`` works on the base's final DEF (``flow/lib/eco2_def.py``,
``flow/eco2/``):

- 64 pieces are cut: each removed pin's Via1 and the Metal1 or Metal2 over
  it. 24 more pieces that this leaves dangling go too, Via2 and Metal3
  included; a piece that a Via3 holds stays. The D nets' old wires served only
  the register, so they went back to their drivers.
- 28 piece nets are routed on Metal2 and Metal3 (Via1 down to the cells'
  pins) in a scratch design. Each ends on the new pins and on one Metal2 or
  Metal3 wire of each standing part of its net, the one nearest the new pins.
  Every other shape on Metal1 to Metal3 and their cuts within 60 um of the
  pieces (47,744 rectangles) is a blockage.
- The pieces are spliced into the patched DEF. The router's check of the
  final database found one gap between a piece and its own net's wire
  (``u_lane_status.aligned[3]``, Metal3) in an earlier draw of the base, which
  the stage fills with a patch of that net; on this base it found none. The
  final check is clean: 0 violations, 0 antenna nets.

Masks
-----

Sign-off's frozen check against the base's final layout passes 15 of 15:
base layers, placement, clock tree, ports, pins, pin order, outline, and the
layers TopMetal1, TopMetal2, TopVia1, TopVia2, Metal4, Metal5, Via3 and
Via4. The change costs the five masks Metal1, Via1, Metal2, Via2 and Metal3.
Goals: cells_added 0, cells_moved 0, nets_rerouted 30 (at most 30, the nets
that gain or lose a pin).

``runs/larch_bf_eco2_region.png`` shows the region: the changed nets'
standing wire orange, their new pieces red, the cut pieces blue.

Timing of the new paths
-----------------------

Worst slack at the changed registers' D pins (ns), base and ECO 2, from the
stage's reports on extracted parasitics (``reports/base`` and ``reports``):

=================  =============  =============  =============  =============
Register           Setup slow     Hold fast      Shift setup    Shift hold
=================  =============  =============  =============  =============
s_axil_rdata[12]   2.559 / 1.754  0.252 / 0.330  43.05 / 42.26  0.252 / 0.330
s_axil_rdata[13]   3.296 / 2.771  0.249 / 0.240  42.83 / 42.38  0.249 / 0.240
s_axil_rdata[14]   2.968 / 1.981  0.244 / 0.390  42.87 / 41.98  0.244 / 0.390
s_axil_rdata[15]   3.175 / 1.458  0.231 / 0.481  43.00 / 41.44  0.231 / 0.481
=================  =============  =============  =============  =============

The setup paths start at the partitions' ``wgt_rdata`` (``cfg_clk``) and now
pass the AOI22 and the inverter. The hold paths of three bits now start at
the aligned flags. Sign-off: setup +0.393 ns, hold +0.093 ns, as the base.

What went unchecked
-------------------

- The bench cannot take one lane out of alignment while the others stay
  aligned (a hunt sends every reader back), so no simulation shows which flag
  lands in which bit. The equivalence proof does, and the bench checks 0xF
  in lockstep and 0 with a lane in reset.
- The timing models differ from flat timing as the base's do (run 17).
