Run 29: area analysis of the low-power revision before the area recovery
=========================================================================

The low-power revision starts at 57.2% in release 1.1's partition outline
against the requirements' 52%. Before any RTL change of the area-recovered
revision we split the partition's cell area by unit and by kind, for
release 1.1's partition and for the low-power revision, as synthesized
(floorplan DEF, every flop counted as its scan twin) and at the end of the
flow (final DEF). The inputs are the build folders of release 1.6's release
run (run 28): partition DEFs 8fb82855 (release 1.1) and 717dcc0e (the
revision). No layout or sign-off run was made here.

``scripts/area_units.py`` reads a DEF and the kit's LEF sizes. Registers,
clock gates and tie cells go to their own unit by name, and cells that
layout inserts go to their step by the name prefix that the step gives
(clock tree, repair, hold fixing, port buffers, antenna diodes). Each flat
logic or synthesis buffer cell is shared equally among the register groups
that its fan-out cone reaches. A cone that ends on a multiplier, squarer,
adder or accumulator register counts as arithmetic, one that ends on an
operand, window or held-word register as selection. The split of a final DEF
must add up to sign-off's ``cell_area_um2``, or the script fails::

   make area-reports AREA_LEVELS="larch_lane larch_lane_lp"
   PASS: the split adds up to 286,167.2 um2, as expected (286,167.2)
   PASS: the split adds up to 337,168.1 um2, as expected (337,168.1)

The reports are ``runs/reports/area_units_*.txt`` (generated). The
synthesized figures are the ones that the floorplan logs give for the
starting utilization (265,788 and 312,766 um2 of cells beside 195,244 um2 of
SRAMs in the 887,590 um2 core).

By kind
-------

=====================================  =========  =========  =========  =========
Kind (um2)                             1.1 synth  1.1 final  LP synth   LP final
=====================================  =========  =========  =========  =========
Scan flops                             140,888    140,888    170,472    170,472
Arithmetic (multipliers, squarers,     89,485     89,306     89,209     88,981
adders)
Selection (operands, windows, held     3,904      3,904      12,107     12,107
words)
Other logic                            18,398     18,412     19,900     19,911
Clock gates                            1,049      1,049      5,059      5,059
Buffers and inverters of synthesis     12,049     5,450      16,005     6,356
Repair                                 0          13,534     0          17,627
Clock tree                             0          5,969      0          8,305
Hold fixing                            0          2,680      0          2,509
Port buffers by rule                   0          1,925      0          2,765
Tie cells and antenna diodes           15         3,050      15         3,077
Total                                  265,788    286,167    312,766    337,168
=====================================  =========  =========  =========  =========

By unit, as synthesized, in the low-power revision: each MAC 102,400 um2
(53,670 of flops, 30,950 arithmetic, 4,790 selection), the AGC 64,026
(31,442 of flops, 27,309 arithmetic), the reader 13,361, and the rest under
6,400 each. The AGC's largest groups with their cones: the squares 15,084
and 15,056, the energies 13,365 and the powers 10,460. Each MAC's four
products take 5,834 to 5,954 each, its four accumulators 5,052 to 5,074,
its aligned terms 4,239 and 4,256, and each held word 2,116 to 2,128 (1,778
of them the 28 scan flops).

The revision added 46,978 um2 as synthesized: 29,584 of scan flops (448
held-word flops and the fill tags), 8,203 of selection, 4,010 of clock gates
and 3,956 of synthesis buffers. The flow then added 24,402 um2, against
20,379 in release 1.1: 4,093 more repair, 2,336 more clock tree and 840
more port buffers.

The top's own cells are 225,535 um2 and draw 14.54 mW in the revision (run
27), against 222,088 um2 and 14.14 mW in release 1.4 (ECO 2, run 19). The area
recovery changes only the partition, so the top's own cells must not grow
past these.

Expected saving of each measure
-------------------------------

The bound is 266,303 um2 as synthesized (52.0% in this outline), so the
revision must lose at least 46,463 um2 there, and 50,168 um2 at the end of
the flow for the goal of 287,000. The measures, in the order the split ranks
them, with the saving expected from it before each was written:

=========================================================  =============  ======================================================
Measure                                                    Expected       From
=========================================================  =============  ======================================================
AGC on one shared datapath                                 about 31,000   squares 30,140 to about 7,500 (two squarers, 46
                                                                          flops), powers 10,460 to about 2,600, energies'
                                                                          adders 4 to 1 (about 2,300), less about 1,500 for
                                                                          the antenna select and its control
MAC stages: multiply and add in one stage, shift and       about 15,000   per MAC 88 product and 76 aligned flops go, 46 sum
accumulate in one, the sum registered twice                               flops come (about 7,500 a MAC)
Three-multiplier complex product                           about 3,000    four multipliers of about 4,500 um2 become three of
                                                                          about 5,000 with three pre-adders
Held words: one clock gate per byte, D shared by the       about 4,000    each word's own merge logic (about 340 um2) goes,
eight words                                                               three more gates a word come (93 um2)
Synthesis mapping of logic with slack                      3,000 to 5,000 2 to 4% of 120,000 um2 of logic
Flow: repair, hold and tree buffers beyond need            3,000 to 5,000 repair grew by 4,093 um2 over release 1.1; final only
=========================================================  =============  ======================================================

The RTL measures add up to about 53,000 um2 as synthesized, which would
start the revision near 51%; the flow measure counts only against the
``cell_area_um2`` goal. Port buffers by rule stay, since the partition's
views need them.
