Run 23: 5-beam closure, first steps
===================================

This run froze both 5-beam outlines, added the floorplan check for them,
built the view check in the routed top, mended the partition's clock pins
and output buffers, and made the strip's sixth floorplan attempt. Layout of commit
c3a95ed (flow reports below). Sign-off of this layout, the hand-off views,
the integration notes and the release run of nine configurations are not
done yet.

Outlines
--------

Both floorplans now take their outline as numbers: partition core 1,696
sites by 366 rows, strip 64 rows. With run 21's netlists they rebuild run
21's DEFs byte for byte (partition ed5ed17f, top a4e43413). Starting
utilization measured in the frozen outlines is 52.0% (partition) and 51.9%
(strip). The locked limits carry the die_area_um2 goals (1,142,000 and
5,801,000 um2).

``scripts/check_floorplan.py --outline b5`` holds a DEF to these outlines;
``--stage final`` reads a routed DEF (placed utilization shown, not judged,
every multi-pin net routed). On run 21's DEFs every item passes at both
levels and stages (partition placed 53.2%, top placed 51.3%). Its test fails
on an outline one site narrower, a die one site east, settings one row or
site off and a 4-beam DEF under the 5-beam outline (79 cases, none wrong).
CI places the 5-beam partition for the check; ``make signoff-b5`` runs it on
both final DEFs.

Views in the routed top
-----------------------

``scripts/view_slews.sh --context 1`` times the routed top twice at each
corner, with the partition's views and flat, and compares the worst path
through every partition pin, signed (positive where the view is
optimistic), and the clock arrival at each clock pin's driver. On run 21's
routed top, with the views as the view sessions write them (no mend):

=====================================  ==========  ==========
Worst difference (ps, view less flat)  slow        fast
=====================================  ==========  ==========
Input setup, optimism / pessimism      20.3 / 155  8.8 / 63.7
Input hold, optimism                   60.9        19.1
Output setup, pessimism                169         55.3
Output hold, optimism                  45.9        17.3
Clock tap arrival, late                19.5        11.3
=====================================  ==========  ==========

The large pessimism is at the deskew loop ports (``dsk_marker``,
``dsk_hunt``), where the flat design takes credit for the clock path shared
inside the partition and a view cannot. Reset and scan pins are shown, not
judged: the reset ports are held by both levels' bounds, which only the
flat design joins, and the scan ports count in shift mode, which this check
does not time. The unmended views failing on hold is the check's failing
case (``tests/checks/test_view_context.sh``).

The mend, in the derivative's flow alone: each clock pin carries the load
that the top's driver meets there (``sg13g2_buf_8`` tap at ``core_clk``,
107.0 to 73.7 fF at the slow corner; ``sg13g2_buf_4`` at ``lane_clk``), and
every output port buffer of the partition is ``sg13g2_buf_4`` by rule (106
buffers), since the error of the view's lumped wire behind an output grows
with the resistance of the cell that drives it (``sg13g2_buf_1`` at
``wgt_rdata[19]`` read 35 ps slow beyond the clock pin's 19 ps). The figures
after the mend come from the sign-off of this layout, which did not finish
in this run.

Strip, sixth attempt
--------------------

The nets over run 21's 41 hot gcells were read (``u_block_memory`` buffer 1
data, the weight bus and slot ports to lanes 2 and 3, lane 3's outputs,
lane 2's capture logic, repair buffers on those nets). The hot gcells lie
above block buffer 1 around x = 2,480 to 2,610 um, where the cut between
lanes 2 and 3 carries the most nets (0.72 of its tracks at run 20's first
placement), and on the columns of the TopMetal1 straps' via stacks. A spare
group stood at x = 2,544 um there.

Attempt: a partial placement blockage at 85% over the rows above block
buffer 1 (the global placer honours its density; it is removed before
detailed placement, which would take it as a full blockage), which also
keeps the spare groups off those rows; far pitch 105 um, 28 groups.

=====================================  =============  ==============
Global-route overflow (tracks)         Run 21         Run 23
=====================================  =============  ==============
Flow's own draw                        43             33
Draws 11, 22, 33, 44                   85, 97, 68, 67 45, 44, 38, 35
=====================================  =============  ==============

Trials on run 21's views: density 50% moved the crowding west of the
buffer (58); no density change with the groups moved gave 16 to 38; a
TopMetal1 strap pitch of 151.2 um did not help (42). The target of no
overflow at the flow's draw is missed again; ``signoff/pending`` keeps the
row with 33 tracks. This was the strip's sixth attempt.

Partition margin
----------------

Run 21's partition had +0.319 ns after placement and +0.087 ns at sign-off.
The flow's reports place the loss in the clock tree and the wires. The
deskew inputs ``dsk_go`` and ``dsk_hunt`` fell from +0.378 to +0.025 ns at
the tree: their port budget follows the mean clock arrival (1.175 ns), and
their capture flops sit 113 ps earlier, with setup times of 0.333 ns at the
real clock edge. On the AGC path (``u_agc.block_count[0]`` to
``u_agc.energy[27]``, 37 cells) launch and capture differ by 166 ps, and
detailed routing took 137 ps from global routing (+0.089 to -0.048 ns),
which the ECO round won back to +0.042 ns. No hold buffer stands on either
path.

Mutant survivors
----------------

Unchanged from run 21 and listed there with their reasoning. For top 17 and
top control 99, both on block buffer 1's enable, the sign-off command's
set-aside analysis for changes seen only at a RAM's pins did not finish at
this size (its proof runs stop at frame 15 and 13).

Not done in this run
--------------------

Sign-off of this layout, the view figures after the mend, committed 5-beam
hand-off views and the integration notes' section, the README's product
table, the release run of nine configurations, and CI timed after the
change.
