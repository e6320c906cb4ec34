12 Decap cells in the fill (150 MHz grade)
==========================================

The fill stage of release 1.1 places plain fill cells only, and its comment
gave rule M1.b as the reason, with no record behind it. At 150 MHz the
switching current rises by about an eighth, so we ran the DRC on a
decap-filled partition before deciding. Every run below is of the 133 MHz
partition's routed database (``9_route.odb``, 17,597 cells and 3 SRAMs, before
fill), in the functional mode, with the flow of commit a80b5c7.

Rule and cause
--------------

M1.b is the Metal1 space or notch rule (0.18 um, SG13G2 Layout Rules,
section 5.16). The kit's decap cells cover most of their area with Metal1
fingers of VDD and VSS. The router lays Metal1 wires and Via1 pads over empty
sites, so a decap that is put on such a site later lands on or next to a
signal wire.

We could reproduce the failure only where the decaps are placed blind to the
wires. For that run (A2) we took the decap places that filler placement picks
on the unrouted database and put them into the routed one:

- the router's check found 21,189 Metal1 violations (15,988 shorts and
  5,201 spacing), every one between a signal or clock net and VDD or VSS;
- 6,551 of the 29,521 decaps touch a violation;
- DRC gave 5,778 M1.b and 56 M1.a markers, the M1.a ones being slivers where
  a wire overlaps a finger in part;
- the 14,211 overlaps of a wire with a finger merge into one shape, so DRC
  does not report them as shorts at all. Only LVS would.

A few of the markers::

  M1.b (361.927,882.920;362.543,882.945)  sg13g2_decap_8  Metal Spacing VDD / net621
  M1.b (233.425,965.660;233.540,965.823)  sg13g2_decap_8  Short u_agc.square_re[27] / VDD
  M1.b (511.565,414.225;512.005,414.230)  sg13g2_decap_8  Metal Spacing VDD / clknet_leaf_87_core_clk
  M1.b (339.325,394.680;339.885,394.720)  sg13g2_decap_4  Short _03643_ / VDD
  M1.a (469.775,129.979;469.885,130.211)  sg13g2_decap_8  Short g_mac[0].u_mac.weight[3] / VDD

The router's own filler placement does not do this. Given the decap masters
after routing (run A, the fill stage with ``sg13g2_decap_8 sg13g2_decap_4
sg13g2_fill_2 sg13g2_fill_1``), it put a decap only where it clears the
routed Metal1. It placed 24,068 decaps against 29,521 on the same gaps before
routing, and 21,433 ``sg13g2_fill_2`` in the rest. Run A passed the router's
check, showed no overlap of a finger with a wire outside the rails, and gave
no Metal1 marker in DRC. The comment in the fill stage therefore holds for a
fill that ignores the wires, and not for the flow as it stands.

Decaps before routing
---------------------

In run B, a trial step in the route stage, ahead of ``detailed_route``,
fills the empty sites with ``sg13g2_decap_8`` and
``sg13g2_decap_4``, using ``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the gaps
that no decap fits, since filler placement must close every gap. It then
removes the plain fill cells again, so that the fill stage closes those gaps
after routing. The router sees the fingers as pin shapes and routes around
them.

- 29,521 decaps (26,422 ``sg13g2_decap_8`` and 3,099 ``sg13g2_decap_4``),
  358,072 um2, against 292,614 um2 in run A.
- Detailed routing ended with 0 violations and 0 antenna nets, in 7.3 s
  against 5.4 s. Metal1 wire fell from 33,290 um to 16,608 um. Total wire
  rose from 798,798 um to 799,622 um, and vias from 127,049 to 129,216.
- The fill stage added 7,400 plain fill cells, and its check found 0
  violations.
- DRC gave no Metal1 marker. The decaps' Metal1 and Activ lift M1.j and
  AFil.g above their minimum density.
- Worst setup slack went from 0.046 ns to 0.044 ns and worst hold slack from
  0.057 ns to 0.040 ns, both on extracted parasitics in the route stage. The
  worst hold path is the same (``u_writer.data_q[2]`` to the elastic buffer's
  SRAM at the fast corner). Both stay above the ECO stage's 20 ps guard, and
  the ECO stage ran no round and kept every decap.
- The core_clk tree at the slow corner moved from 1.083 ns mean and 0.267 ns
  skew to 1.088 ns and 0.270 ns.

Results
-------

Runs: P is plain fill (``build/larch_lane/final.gds``, whose DEF equals the
fill stage's), A is decap fill after routing, A2 is decaps at the unrouted
places over the routed wires, and B is decaps before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - P
     - A
     - A2
     - B
   * - Decap cells
     - 0
     - 24,068
     - 29,521
     - 29,521
   * - Decap area (um2)
     - 0
     - 292,614
     - 358,072
     - 358,072
   * - Router check violations
     - 0
     - 0
     - 21,189
     - 0
   * - M1.b
     - 0
     - 0
     - 5,778
     - 0
   * - M1.a
     - 0
     - 0
     - 56
     - 0
   * - M1.j (Metal1 density, min 35%)
     - 1 (26.99%)
     - 0 (38.02%)
     - 0 (40.37%)
     - 0 (40.19%)
   * - AFil.g (Activ density, min 35%)
     - 1 (33.89%)
     - 0 (37.76%)
     - 0 (39.26%)
     - 0 (39.26%)
   * - M2.j to M5.j, TM1.c, TM2.c
     - 1 each
     - 1 each
     - 1 each
     - 1 each
   * - metal1_pin_Offgrid
     - 512
     - 512
     - 512
     - 512
   * - Setup worst slack (ns)
     - 0.046
     - not run
     - not run
     - 0.044
   * - Hold worst slack (ns)
     - 0.057
     - not run
     - not run
     - 0.040

The density markers of Metal2 to TopMetal2 belong to a partition without
metal fill and are the same in every run. The 512 off-grid markers lie on
Metal1 pins of the single-port SRAM at the south edge, at y = 33.6 um and
34.2 um, and are also the same in every run.

Decision
--------

Run A shows that the router's filler placement, given the decap masters
after routing, keeps them clear of the routed Metal1, and that only a fill
blind to the wires breaks M1.b. The 150 MHz grade therefore fills with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` where they fit and with plain fill
in the narrower gaps, at the fill stage and again after each ECO round, which
takes every fill cell out first (``fill_masters`` in ``flow/lib/util.tcl``).
Run B (decaps before routing) was also clean, with 22% more decap area, but it
changed the routing and cost 17 ps of hold, so it was not taken. The 133 MHz
grade keeps plain fill, so that release 1.1 builds unchanged.

In the grade's layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Sign-off drc
     - Sign-off lvs
   * - ``larch_lane_150``
     - 24,162
     - PASS
     - PASS
   * - ``larch_bf_150``
     - 19,474
     - see run 13
     - see run 13

The stage reports count decaps apart from logic, like plain fill, so
utilization stays comparable between the grades.

Commands
--------

Layout steps ran as the ``lay_out`` step of ``tools/tools.mk`` runs a stage,
pinned with ``taskset -c 0-5`` and with 6 threads, from the repository's top
folder, with ``SCRATCH`` as a scratch build folder::

  LEVEL=larch_lane FLOW_DIR=flow BUILD_DIR=$SCRATCH/RUN THREADS=6 \
    SDC=constraints/larch_lane.func.sdc FLOW_HOME=/opt/orfs/flow \
    INPUT_DB=DATABASE VIEWS_DIR=build/larch_lane/views NETLIST=build/larch_lane/synth.v

- A: a copy of the fill stage with the decap masters above, on
  ``9_route.odb``.
- A2: filler placement of the same masters on ``8_global_route.odb``, whose
  decap places were then created in ``9_route.odb``, followed by plain fill.
- B: the route stage with the trial step before ``detailed_route``
  (``filler_placement`` of the decap masters with ``sg13g2_fill_2`` and
  ``sg13g2_fill_1``, the plain fill cells then deleted, ``global_connect``),
  on ``8_global_route.odb``, then the fill stage and the ECO stage unchanged.
  The trial step is not kept in the flow.

GDS and DRC, for each run::

  FLOW_HOME=/opt/orfs/flow INPUT_DEF=$SCRATCH/RUN/10_finish.def OUTPUT_GDS=$SCRATCH/RUN/RUN.gds \
    taskset -c 0-5 klayout -zz -r flow/lib/gds.py
  taskset -c 0-5 python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
    --path=$SCRATCH/RUN/RUN.gds --mp=6 --density_thr=6 --disable_extra_rules \
    --run_dir=$SCRATCH/drc_RUN

Each DRC run took between 5.1 and 6.4 minutes.

Not checked
-----------

- LVS was not run on the trial layouts A, A2 and B; the shorts of run A2 are
  what it would find. For runs A and B we rely on the router's check and on
  our own overlap count of fingers and wires. The grade's layouts pass
  sign-off's LVS.
- Antenna rules and the deck's extra rules were not run on the trials.
  Timing of runs A and A2 was not reported; run A changes no wire.
- The trials were of the partition only; the top's decaps are judged by its
  sign-off run.
