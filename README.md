# Larch-BF

Larch-BF is the uplink beam combiner of a 16-antenna, 10 MHz radio unit, in
IHP SG13G2. Four lanes bring each four antennas' 12-bit I/Q at 15.36 Msps on
their PHYs' recovered 50 MHz clocks. Each lane partition (`larch_lane`,
hardened once and placed four times) buffers and deskews its lane, applies a
per-antenna AGC and forms partial beams with two complex multiply-accumulators.
The top (`larch_bf`) adds the partial sums, normalizes the four beams and sends
16-sample block-floating-point packets on AXI4-Stream at 133 MHz, or at
150 MHz in the faster speed grade. Weights are loaded over AXI4-Lite. A second
product, the same combiner at five beams (`larch_lane_b5`, `larch_bf_b5`), is
released in 1.5.

![Routed partition](runs/larch_lane_routed.png)

## Status

| Product | Configurations | Release | Commit | Verdict (release 1.5 run, run 25) | Open rows in `signoff/pending` |
|---|---|---|---|---|---|
| 133 MHz, release 1.1 (and release 1.0's top) | `larch_lane`, `larch_bf`, `larch_bf_eco1` | 1.1 | 43f3c00 | SIGNOFF PASS at all three; own scripts pass | none |
| 150 MHz grade | `larch_lane_150`, `larch_bf_150` | 1.3 | d8b8d4e | SIGNOFF PASS at both; own scripts pass | none |
| 133 MHz spared base | `larch_bf_spare` | 1.4 | bf714ba | SIGNOFF PASS; model comparison fails (listed) | `model_larch_bf_spare` |
| 133 MHz ECO 2 | `larch_bf_eco2` | 1.4 | bf714ba | SIGNOFF PASS; model comparison fails (listed) | `model_larch_bf_eco2` |
| 5-beam product | `larch_lane_b5`, `larch_bf_b5` | 1.5 | ce302ac | SIGNOFF PASS at both; view check in the routed top fails (listed) | `view_context_larch_bf_b5`, `overflow_larch_bf_b5` |

Each verdict comes from release 1.5's run (run 25): one `make signoff
SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release` on a clean clone of
ce302ac with an empty build folder, 1 h 39 min 55 s, the 5-beam product's part on its own cores beside release 1.4's. All nine configurations have SIGNOFF PASS, every record check passed 16 of 16 and every committed view rebuilt; make exits 2 only on the own checks of the listed rows (the base's and ECO 2's model comparison at 59.9 ps, the 5-beam view check). The strip's overflow row is a plan target that no check judges. In the clone the lock check is not applicable, since the locked limits lie outside it; the same files pass it at all nine configurations in the working folder. The
5-beam product's figures below come from run 24, on the layout of commit
c3a95ed, which the release run rebuilt unchanged (partition 39e9a37e, top c96164f4; releases 1.0 to 1.4 also rebuilt with their DEFs); the other
products' figures come from the runs named in their columns.

### 5-beam product (release 1.5)

Closed: both outlines frozen as numbers (partition core 1,696 sites by 366
rows, strip 64 rows; die_area_um2 goals 1,142,000 and 5,801,000 um2 in the
limits), held by the floorplan check on both final DEFs (run 23); sign-off
of both levels with `--record` (run 24) and `--release` (run 25); hand-off
views of both levels in `views/b5`, compared with each rebuild; the model
comparison within 10.1 ps; the partition's clock pins carry their driver's
load at the top (clock taps within 1.4 ps of flat, from 19.5 ps) and its
outputs are driven by `sg13g2_buf_4`; the integration notes' section
(Release 1.5: 5-beam product). Open, listed in `signoff/pending`:

- The view check in the routed top fails its signed limits (run 24): the
  partition's views are up to 40.3 ps optimistic on output setup, all at
  lane 3's weight read outputs, whose nets run up to 1.6 mm unbuffered in
  the top, 17.0 ps on input hold at `wgt_addr` and `wgt_wdata`, and 94.8 ps
  pessimistic at the deskew loop port `dsk_hunt`, against 10 ps and 50 ps.
  Every pin beyond the limits has flat slack of at least 1.742 ns (setup)
  and 0.908 ns (hold), and flat timing passes. The next mend would buffer
  each partition output in the top beside its pin.
- The strip's global-route overflow at the flow's own placer draw is 33
  tracks against the target of none after the sixth floorplan attempt
  (run 23; 35 to 45 at four other draws, within 416); detailed routing
  leaves no violation. The target stands as a listed miss.

Listed, not failing a check: seven mutant survivors (partition 23 and
control 90; top 11, 17, 31 and control 90 and 99), judged equivalent by
reasoning, not by proof; for top 17 and top control 99 the sign-off
command's analysis of changes seen only at a RAM's pins did not finish at
this size (run 23). The south edge's pin order inside each interface
differs from release 1.1's (`runs/reports/pin_map_larch_bf_b5.txt`). The
CI's synthesis-stage views of the partition come from its floorplan and
carry none of the view mend (`tools/README.rst`). The partition is one
master placed four times, so a metal-only change of its spares changes all
four lanes alike. The top's IR figures with its partitions are estimates.

![5-beam top, routed (run 24, layout of c3a95ed)](runs/larch_bf_b5_routed.png)

### Release 1.4: spared base and ECO 2

Closed: both tops signed off and drop-ins for release 1.1 (run 19, and
again in run 25). Open:

- `signoff/pending`: the base's and ECO 2's timing models differ from flat
  timing by 59.9 ps (setup) and 54.3 ps (hold) at `lane2_data[5]`, over the
  50 ps of `scripts/compare_model.sh`. The base's placer draw left that
  input's port buffer at `sg13g2_buf_1` (release 1.1 has `sg13g2_buf_2`), and
  the partition's view departs further from its netlist at the slower edge.
  The released views stay as committed (review item D2).
- The base's global-route overflow follows the placer's draw: 254 to 3,302
  tracks over six draws, release 1.1's being 416. The base takes the draw with
  254 (run 17); it is a choice among draws, not a cure.
- No simulation takes one lane out of alignment while the others stay
  aligned, so the order of the flags in `STATUS[15:12]` rests on the
  equivalence proof alone (run 18).
- The partition has no spares: a metal-only change inside a lane needs a new
  partition base.
- One new mutant survives in the base and ECO 2: the unused tie net of the
  revision's bit 7 stuck at its own value, which no test can show.

### 150 MHz grade

Closed: both levels signed off (run 16, and again in run 25). Open, none
failing a check:

- Global routing of the grade's top still ends with 490 tracks of overflow,
  all in the logic strip over the block buffers and at the stream
  registers, where the frozen outline leaves the strip near its horizontal
  capacity; detailed routing resolves them with no violation. Their size
  follows the placer's draw (159 to 838 over six draws, run 15).
- The partition's power (20.8 mW at both grades) comes from the partition
  bench's `protocol` run, whose work per microsecond differs with the period
  (9.70 against 10.50 instants a microsecond); at equal work the grade's
  partition would draw about 22 mW, an estimate (run 14).
- The open items of release 1.1 below hold for the same logic in the grade.

### Release 1.1

Closed: the partition, the released top and the ECO'd top signed off (run
09, and again in run 25). Open, none failing a check:

- Five mutants survive in the top and one in the partition, each with the
  reason that no input within the specification shows it (runs 08 and 09).
- The top's timing model differs from flat timing by up to 41 ps on lane and
  scan ports, and its hold there is up to 31.6 ps optimistic at the slow
  corner. Ports within the top agree within 7.4 ps.
- The partition's RTL check in sign-off rests 167 of 7,373 compare points on
  random simulation rather than a proof; the flow's equivalence proof of the
  same netlist is complete.
- The go-spacing probe at the partitions' `dsk_go` runs in CI's test of it
  with all 12 bench runs, not in sign-off's own bench runs, whose design
  check forbids a bench that reaches into the design.
- The ECO moved short pieces of the wires of 96 standing nets besides the
  171 nets that it changed; routing only the changed nets left violations.
- The top's IR figures with the partitions are estimates: the workload
  power is measured, but its spread over each level's area is estimated.

### Figures

| Target (requirements) | Limit | 133 MHz, release 1.1 (run 09; power run 14) | 150 MHz grade (run 16, release 1.3) | 133 MHz 1.4 base (run 19) | 133 MHz 1.4 ECO 2 (run 19) | 5-beam product (run 24, release 1.5) |
|---|---|---|---|---|---|---|
| Instant spacing, throughput (`FIGURE instant_cycles`) | 8 cycles, 15.36 Msps | 8 cycles, 16.6 Msps | 8 cycles at 6.62 ns, 18.75 Msps | 8 cycles | 8 cycles | 8 cycles at both levels |
| Lane skew aligned in simulation | 48 lane words | 48 words, bench run `deskew` | 48 words, bench run `deskew` at 6.62 ns | 48 words | 48 words | 48 words, bench run `deskew` |
| core_clk setup, slow, func | 7.518 / 6.666 ns | partition +0.088 ns, top +0.510 ns, flat +0.317 ns | partition +0.309 ns, top +0.215 ns, flat +0.185 ns | top +0.393 ns, flat +0.246 ns | top +0.393 ns, flat +0.246 ns | partition +0.076 ns, top +0.284 ns, flat +0.143 ns |
| cfg_clk setup, slow (15.036 / 13.332 ns) | 0 ns | AXI4-Lite ports +4.114 ns in, +4.451 ns out (flat) | +2.524 ns in, +2.891 ns out (flat) | +3.979 ns in, +4.202 ns out (flat) | +3.982 ns in, +4.197 ns out (flat) | +4.514 ns in, +5.710 ns out (flat) |
| Hold, fast, func | 0 ns | partition +0.059 ns, top +0.071 ns, flat +0.053 ns | partition +0.095 ns, top +0.102 ns, flat +0.088 ns | top +0.093 ns, flat +0.053 ns | top +0.093 ns, flat +0.053 ns | partition +0.102 ns, top +0.097 ns, flat +0.078 ns |
| Shift mode (20 MHz) setup / hold | 0 ns | flat +3.992 / +0.053 ns | flat +4.175 / +0.088 ns | flat +3.992 / +0.053 ns | flat +3.992 / +0.053 ns | flat +3.781 / +0.078 ns |
| Deskew loop u_lane3 to u_lane0 (flat) | one core cycle | +2.175 ns setup | +0.800 ns setup | +2.106 ns setup | +2.106 ns setup | +1.845 ns setup |
| Lane data and K at the pins | valid 1.0 to 8.0 ns after lane_clk | setup +10.938 ns, hold +0.859 ns (flat) | setup +10.972 ns, hold +0.795 ns (flat) | setup +10.819 ns, hold +0.870 ns (flat) | the same | setup +11.323 ns, hold +0.617 ns (flat) |
| m_axis_tdata/tvalid/tlast output delay | 3.4 ns | setup +1.757 ns, hold +0.168 ns (flat) | setup +1.981 ns, hold +0.233 ns (flat) | setup +1.695 ns, hold +0.197 ns (flat) | the same | setup +2.997 ns, hold +0.132 ns (flat) |
| m_axis_tready input delay | 4.1 ns | setup +0.317 ns, hold +0.190 ns (flat) | setup +0.185 ns, hold +0.145 ns (flat) | setup +0.246 ns, hold +0.249 ns (flat) | the same | setup +0.143 ns, hold +0.148 ns (flat) |
| slot_strobe, slot_beam_set input delay | 3.8 ns | setup +2.070 ns, hold +0.204 ns (flat) | setup +1.241 ns, hold +0.197 ns (flat) | setup +2.168 ns, hold +0.158 ns (flat) | the same | setup +2.104 ns, hold +0.173 ns (flat) |
| s_axil_* input / output delay | 8.3 ns | +4.114 / +4.451 ns setup, +0.168 / +0.185 ns hold (flat) | +2.524 / +2.891 ns setup, +0.193 / +0.160 ns hold (flat) | +3.979 / +4.202 ns setup, +0.187 / +0.189 ns hold (flat) | +3.982 / +4.197 ns setup, the same hold | +4.514 / +5.710 ns setup, +0.183 / +0.159 ns hold (flat) |
| Uncertainty core_clk, lane_clk | 0.25 / 0.05 ns, 0.6 / 0.05 ns | as specified in both modes' constraints | as specified in both modes' constraints | as release 1.1 | as release 1.1 | as release 1.1 |
| core_clk insertion, skew (flat, slow) | 5.1 ns, 0.8 ns | 2.507 ns, 0.448 ns | 2.490 ns, 0.402 ns | 2.486 ns, 0.445 ns | 2.486 ns, 0.445 ns | 2.574 ns, 0.325 ns |
| lane_clk insertion, skew (flat, slow) | 4.6 ns, 0.5 ns | 0.678 ns, 0.203 ns | 0.728 ns, 0.206 ns | 0.676 ns, 0.203 ns | 0.676 ns, 0.203 ns | 0.873 ns, 0.159 ns |
| Gray buses, every bit, spread (own script) | 5.0 ns, 1.0 ns | 2.841 ns, 0.061 ns (slow) | 2.829 ns, 0.052 ns (slow) | 2.820 ns, 0.061 ns (slow) | the same | 2.910 ns, 0.068 ns (slow) |
| Static IR, partition (sign-off) | 2.0% of the 3% | 0.075% / 0.072% | 0.103% | release 1.1's partition | release 1.1's partition | sign-off passes; 0.058% / 0.068% (own) |
| Static IR, top with partitions, VDD / VSS (own, estimate) | 1.0% of the 3% | 0.302% / 0.307% (0.319% / 0.324% with run 14's power) | 0.341% / 0.370% | 0.388% / 0.394% | 0.388% / 0.394% | 0.330% / 0.326% |
| Static IR, both levels, VDD / VSS (own, estimate) | 3.0% per rail | 0.402% / 0.377% (0.419% / 0.394%) | 0.506% / 0.433% | 0.487% / 0.464% | 0.487% / 0.464% | 0.389% / 0.394% |
| Starting utilization, partition / top strip | 52% | 51.9% / 51.1% (release 1.0's outline, scan twins counted) | 51.6% / 51.0% in the same outline | 51.0% of the strip with the spares (1.8% of the cell area) | the base's placement | 52.0% / 51.9%, measured in the frozen outlines (run 23) |
| Channels between partitions | 40 um at most | 39.84 um | 39.84 um | 39.84 um | 39.84 um | 39.84 um |
| Die, outline | about 2 : 1 | 3,059.04 x 1,499.40 um (goal 4,590,000 um2) | the same; pins, pin order and TopMetal2 straps frozen against release 1.1 | frozen against release 1.1 | frozen against release 1.1 and the base | 3,443.04 x 1,684.62 um, 2.04 : 1, frozen as numbers (goal 5,801,000 um2) |
| Partition outline | goal 902,000 um2 | 724.80 x 1,243.62 um, 901,376 um2 | the same | release 1.1's partition | release 1.1's partition | 820.80 x 1,391.04 um, 1,141,764 um2 (goal 1,142,000 um2) |
| Cells, partition / top (synthesized, buffers aside) | about 17,000 / 11,000 | 14,506 / 6,895 | 14,217 / 6,899 (logic) | 14,506 / 7,405 (synthesized, revision cells included) | the base's cells, none added | 18,692 / 6,985 (logic, run 21) |
| SRAMs | 15 | 15 | 15 | 15 | 15 | 19 |
| Routing layers | Metal1 to Metal5 | Metal1 to Metal5; grids on Metal5, TopMetal1, TopMetal2 | the same | Metal1 to Metal5 | new pieces on Metal2 and Metal3 only | Metal1 to Metal5; grids as release 1.1 |
| DRC, LVS, router, antenna | 0 | 0 at both levels and on the ECO'd top | 0 at both levels | 0 | 0 | 0 at both levels |
| Line, branch coverage | 90% | partition 99.6%, 96.1%; top 99.5%, 98.8% | partition 99.6%, 96.1%; top 99.5%, 98.8% | top 99.5%, 98.8% | top 99.5%, 98.8% | partition 99.6%, 96.1%; top 99.5%, 98.8% |
| Mutants caught, all / control | 85%, 70% | partition 30/30, 19/20; top 27/30, 18/20 | partition 30/30, 19/20; top 27/30, 18/20 | top 26/30, 18/20 | top 26/30, 18/20 | partition 29/30, 19/20; top 27/30, 18/20 |
| Power, typical, workload | none | 20.8 mW a partition, 96.4 mW the block (97.2 mW with run 14's workload) | 20.8 mW a partition at 6.62 ns; 96.8 mW the block | 97.35 mW | 97.35 mW | 26.4 mW a partition, 122.1 mW the block |
| Reset minimum, core and lane | chain with margin | 200 ns: 5 lane cycles at 40 MHz and 3 more | the same | the same | the same | the same |
| ECO: cells moved / added / nets rerouted | 0 / 80 / 317 (from the patch) | 0 / 72 / 267 | not an ECO | not an ECO | 0 / 0 / 30 (goals 0 / 0 / 30 from the patch) | not an ECO |

Flat figures come from the project's own scripts (`scripts/`) on both levels'
sign-off netlists and parasitics. Level figures come from the whole sign-off
runs. Figures marked as estimates rest on an estimated distribution of a
partition's power. The top is timed by the partition's timing view in
sign-off, and the fast-corner SRAM models are characterized at -55 C against
the cells' -40 C (see `doc/integration.rst`).

RTL freeze: the RTL was frozen at commit 852deff. One change followed, with
its reason from lint (`doc/spec.rst`, section RTL freeze): the packer's
per-beam tables padded to the beam counter's range (04ab13b). The logic at
BEAMS = 4 is unchanged. Release 1.1's change is a patch in `eco/`, and the
150 MHz grade's top adds a patch in `grade/` after it, named with its report
in the specification's RTL freeze section; both apply to copies in the build
folder, so `rtl/` stays as frozen. Release 1.4's base and ECO 2 add
patches in `eco/larch_bf_spare` and `eco/larch_bf_eco2` after ECO 1's, in
the same way. The 5-beam derivative's RTL is `rtl/` with ECO 1's, the
base's and ECO 2's patches and its own `b5/rtl.patch`, which sets BEAMS = 5;
it is frozen at 2b75639 (run 21).

`.ci/run` (`make ci`) from a clean clone of ce302ac with an empty HOME passed
63 of 63 steps in 22 min 50 s on 7 cores (0 to 6), beside the last 40
minutes of release 1.5's run (run 25); the new steps place the 5-beam
partition and hold it to the frozen outline, with the floorplan check's
failing case.

Earlier CI timings: `make ci` from a clean clone of cd7cff2 with an empty build folder and an
empty HOME passed 44 of 45 steps in 17 min 20 s on 7 cores: ECO 2's early
sign-off ran before the netlist that it reads was built. fab8c73 moves that
step after ECO 2's synthesis, and `make ci` from a clean clone of fab8c73,
with an empty build folder and an empty HOME, passed 45 of 45 steps in
14 min 54 s on 8 cores.

With the 5-beam derivative's steps, `make ci` from a clean clone of bcf5e31
(empty build folder, empty HOME) passed 59 of 59 steps in 34 min 7 s. 96e3f84
runs the sign-off command's bench runs beside the other steps and mends the
spare check's failing case, and `make ci` from a clean clone of it passed 60
of 60 steps in 16 min 20 s on 15 cores (run 22).

## Release

| Release | Commit | Signed off by | Content |
|---|---|---|---|
| 1.5 | ce302ac | run 25 | the 5-beam product (`larch_lane_b5`, `larch_bf_b5`): outlines frozen, closed layout signed off (runs 23 and 24), hand-off views in `views/b5`; release 1.4's seven configurations unchanged |
| 1.4 | bf714ba | run 19 | the spared base of the 133 MHz top (run 17) and ECO 2, metal-only, on it (run 18); releases 1.0 to 1.3 unchanged |
| 1.3 | d8b8d4e | run 16 | both grades signed off: the workload's burst measurement at any grade (run 14); the grade top's strip overflow mended (run 15) |
| 1.2 | 1d3a481 | run 13 | release 1.1 unchanged and signed off again; the 150 MHz grade: partition signed off, top not signed off (bench fault) |
| 1.1 | 43f3c00 | run 09 | ECO 1 on the routed top: `HUNTS` counts losses of alignment only; reset minimum 200 ns; go-spacing probe |
| 1.0 | f352001 | run 08 | both levels at BEAMS = 4 |

Release 1.4 (commit bf714ba, run 19) signs off seven configurations: one
`make signoff` with `--release` on a clean clone gave SIGNOFF PASS for
release 1.1's partition, released top and ECO'd top, the 150 MHz grade's
partition and top, and release 1.4's two new 133 MHz tops, with every record
check passing. Every own script passed on the four tops but one: the timing
models of the new tops differ from flat timing by 59.9 ps (setup) and
54.3 ps (hold) at `lane2_data[5]`, over the script's 50 ps, which
`signoff/pending` lists (run 17).

Release 1.4 adds `larch_bf_spare`, release 1.1's top built again as a base
with 24 spare groups (1.8% of the cell area) and ID's revision byte set by
Metal1/Metal2 jumpers (run 17), and `larch_bf_eco2`, a metal-only change on
it: `STATUS[15:12]` reads the four lanes' aligned flags and the revision
reads 0x02 (run 18). ECO 2 adds, moves and resizes no cell. It is an edit of
the base's netlist in its spares, proved equal to ECO 2's RTL before layout,
and its layout keeps Metal4 and up, Via3 and up, placement and the clock tree
of the base, so it costs the masks Metal1 to Metal3, Via1 and Via2. Both are
drop-ins for release 1.1 (outline, pins, pin order and TopMetal2 straps
frozen against it). Releases 1.0 to 1.3, the partition and the 150 MHz grade
rebuild unchanged (same DEFs). The integration notes say which product
carries which function and revision.

Release 1.3 (d8b8d4e, run 16) signed off both grades: the workload's burst
measurement stops `core_clk` for 1.2 us while every lane runs (run 14), and
the grade's top has the stream FIFO's entry cells padded in placement
(run 15). The 150 MHz grade is release 1.1's logic built again with
`GRADE=150`, in release 1.1's outline and pins, with one function-neutral RTL
patch of its top (`grade/larch_bf_150`, run 11) and decap cells in the fill
(run 12).

The tag `v1.0` marks commit f352001 in the repository where it was made, and
a clone does not carry it, so the commits are named here. Release 1.1 was
signed off on a clean clone of 43f3c00 with an empty build folder: one
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for `larch_lane`,
`larch_bf` and `larch_bf_eco1`, with the record check passing against run 09,
and every own script passed with run 09's figures, in 22 min 55 s. The DEFs
were the same as run 09's (partition 8fb82855, released top fcdd8efd, ECO'd
top 3a97c90d). Later commits change only documents and reports.

Release 1.1 holds the partition of release 1.0 and its top with ECO 1
(`eco/larch_bf_eco1`, `eco.mk`, `flow/larch_bf/eco.tcl`). `make handoff`
builds its views from the ECO'd top; `views/` holds its abstracts and
timing models, and `views/1.0/` release 1.0's top. Make still rebuilds
release 1.0's databases unchanged (DEF 8fb82855 and fcdd8efd), and
`make signoff` signs off both tops.

Release 1.2 was made on a clean clone of 1d3a481 with an empty build folder:
one `make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=` rebuilt all
five configurations in 47 min 7 s and gave SIGNOFF PASS for `larch_lane`,
`larch_bf`, `larch_bf_eco1` (all three with `--release`) and `larch_lane_150`,
and SIGNOFF OPEN for `larch_bf_150`, whose open items are the bench fault's
alone. Every record check passed against runs 09 and 13, every own script
passed on both tops, and every DEF was as in the working tree (release 1.1's
8fb82855, fcdd8efd and 3a97c90d; the grade's d7de39e3 and d5af59e2). Later
commits change only documents.

Release 1.3 was made on a clean clone of d8b8d4e with an empty build folder:
one `make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`
rebuilt all five configurations in 55 min 7 s and gave SIGNOFF PASS for each,
with every record check passing (16 of 16) and every own script passing on
both tops (run 16). The DEFs were those of the working tree: release 1.1's
8fb82855, fcdd8efd and 3a97c90d, the grade's partition d7de39e3 and its top
9829e281. Later commits change only documents.

Release 1.5 was made on a clean clone of ce302ac with an empty build folder:
one `make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`
rebuilt all nine configurations in 1 h 39 min 55 s and gave SIGNOFF PASS for
each, with every record check passing (16 of 16) and every committed view
rebuilt, `views/b5` included (run 25). Its failing own checks are the base's
and ECO 2's model comparison and the 5-beam view check in the routed top,
all listed in `signoff/pending`. The DEFs were release 1.1's 8fb82855,
fcdd8efd and 3a97c90d, the grade's d7de39e3 and 9829e281, the base's
28fd3568, ECO 2's ace65e59 and the 5-beam product's 39e9a37e and c96164f4
(run 24's). Later commits change only documents.

Release 1.4 was made on a clean clone of bf714ba with an empty build folder:
one `make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`
rebuilt all seven configurations in 72 min 21 s and gave SIGNOFF PASS for
each, with every record check passing (16 of 16) (run 19). Its only failing
own script is the model comparison of the base and ECO 2, listed in
`signoff/pending`. The DEFs were release 1.1's 8fb82855, fcdd8efd and
3a97c90d, the grade's d7de39e3 and 9829e281, the base's 28fd3568 and ECO 2's
ace65e59. Later commits move ECO 2's layout scripts to `flow/eco2` (same
DEF), fix the order of CI's steps, and change documents.

History of the 5-beam product before its release:

The 5-beam derivative (runs 20 and 21, figures from commit 50327be's layout)
builds release 1.4 ECO 2's function at `BEAMS = 5` from `b5/` (RTL, bench and
model patches after ECO 2's), with 19 SRAMs, outlines sized from its own
synthesis at 52% (partition 820.80 x 1,391.04 um, die 3,443.04 x
1,684.62 um, 2.04 : 1), spare groups at both levels (2.18% and 2.04% of the
cell area), the strip's SRAMs at its ends to keep the centre free for
routing, the top's lane port buffers sized by rule and the partition's views
mended for their input pins' load (review item D2). Its first full pass
signed off both levels in both modes, SIGNOFF PASS with `--record`, and every
own script passed on its top, the model comparison within 22.7 ps. Its RTL
is frozen at 2b75639. Open: the strip's global-route overflow at the flow's
own placer draw is 43 tracks against the target of none (listed in
`signoff/pending`). Its closure, hand-off views and release 1.5 come next;
`make signoff` still signs off release 1.4's seven configurations: on a
clean clone of 9be0b8c, `make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release` gave SIGNOFF PASS for all seven in 71 min 10 s,
with the same seven DEFs as release 1.4 and, as there, only the base's and
ECO 2's model comparison failing (listed in `signoff/pending`). `make
signoff-b5` signs off the derivative.

At that first full pass the derivative had these open items; release 1.5
closes or lists each (Status):

- The strip's global-route overflow is 43 tracks at the flow's own placer
  draw, against the target of none, all over block buffer 1, whose 346 pins
  spread along 784 um; four other draws give 67 to 97, within the 416 of
  release 1.1. Five floorplans were tried (run 20); detailed routing leaves
  no violation.
- The partition's views still give their clock pins the whole net, and the
  output slew of a lumped load: through the partitions' outputs the top's
  paths read up to 56.5 ps pessimistic for setup and 49.2 ps optimistic for
  hold against flat timing (run 21). Flat timing, which passes, reads the
  netlists.
- The CI's synthesis-stage views of the partition are not mended, and CI
  places the 5-beam partition once for the spare check's failing case,
  although the plan keeps the derivative's layout out of CI.
- Seven mutant survivors, two in the partition (23, and control 90) and
  five in the top (11, 17, 31, and control 90 and 99), are judged equivalent
  by reasoning, not by proof (run 21); 31 is the revision's unused tie net
  stuck at its own value, as in release 1.4.
- Not run: `--release` on the derivative, its hand-off views, closure.
- The plan's estimate of the top's cells (12,500 placed) was 17% high: the
  top's logic barely grows with the beam count (10,344 placed).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, plan, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` partition, `top/` top |
| `model/` | bit-accurate reference model |
| `tests/` | benches, generated cases, harnesses and tests of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: floorplan, power grid, scan, placement, clock trees, routing, ECO, views |
| `tools/` | tool-specific scripts and notes (`tools/README.rst`) |
| `scripts/` | own checks: floorplan, flat timing, clocks, Gray buses, IR, scan enable, model comparison, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `eco/` | patches to the RTL, model and bench: release 1.1's ECO 1, release 1.4's spared base and its ECO 2 |
| `grade/` | the 150 MHz grade's own RTL patch of the top |
| `b5/` | the 5-beam derivative's RTL, bench and model patches (`b5.mk`); its layout settings are in `flow/b5` |
| `views/` | committed abstracts and timing models of release 1.1, release 1.0's top in `views/1.0`, the 150 MHz grade in `views/150`, release 1.4's base and ECO 2 in `views/spare` and `views/eco2`, and the 5-beam product in `views/b5` (generated by `make handoff` and `make handoff-b5`) |
| `runs/` | run table, run records, layout pictures, recorded figures |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD, KLayout, Yosys,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS at both
levels signs the design off.

## Commands

- `make ci`: the test command, run by CI. It runs the sign-off command's
  lock, design, bench, mutants and coverage checks at both levels and on the
  ECO configuration, RTL lint at BEAMS 3, 4 and 5, the reset X-check, the
  partition's flow through global placement with its flow checks, early
  sign-off and equivalence, early sign-off and equivalence of the top
  (partitions as boxes), the ECO'd top's equivalence with the patched RTL,
  the patched model's tests, the floorplan check, and the failing-input
  tests of the lint gate, the X-check, the go-spacing probe, the HUNTS
  checks, the ECO's proof, the floorplan check and the workload's throughput
  measurement (a combine held to 9 cycles fails it at both grades' periods). For the 150 MHz grade it
  runs the lock, design and bench checks of both levels (the bench at
  6.62 ns), the partition's flow checks, early sign-off, outline goal and
  floorplan check, and the top's early sign-off on its synthesized netlist.
  For release 1.4 it runs the bench checks of the base and ECO 2, ECO 2's new
  register checks failing on release 1.1's and the base's RTL, ECO 2's model
  tests, the base's layout, floorplan check, early sign-off and spare-group
  check (and its failing case), ECO 2's early sign-off, the mapping script's
  failing case, and the proof of ECO 2's edited netlist, which fails on the
  base's. For the 5-beam derivative it runs the lock, design, bench, mutants
  and coverage checks of both levels, the model's tests, the MAC 2 and
  nine-cycle probes, the early sign-off of both levels on their synthesized
  netlists (the top's with the partition's views from its floorplan), the
  proofs of both netlists and the spare check's failing case on the
  partition's first placement; and the view check's failing cases.
- `make gds LEVEL=larch_bf`: both levels from RTL to GDS.
- `make eco1`: release 1.1's ECO on the released top, to GDS
  (`make eco1-image` draws its region).
- `make handoff`: every view of release 1.1 in `build/handoff`, and of the
  150 MHz grade in `build/handoff/150`.
- `make gds LEVEL=larch_bf_150`: the 150 MHz grade of both levels to GDS
  (build folders `build/larch_lane_150` and `build/larch_bf_150`).
- `make signoff`: the nine configurations of release 1.5. It builds the
  5-beam levels and their hand-off first, then runs two parts side by side:
  `make signoff-released` on `CPUS` (both levels of both grades, the spared
  base and both ECOs to GDS, the hand-off, then the sign-off command on the
  partition, the released top, the ECO'd top, the grade's partition and
  top, the spared base and ECO 2, the project's own scripts on the ECO'd
  top, the grade's top (`LARCH_GRADE=150`), the base and ECO 2, and the
  base's spare-group check) and `make signoff-b5-checks` on `B5_CPUS`
  (default 0-6; its output in `build/signoff_b5.log`, shown at the end).
  Each sign-off keeps `THREADS`. `SIGNOFF_ARGS` go to release 1.1's runs,
  `GRADE_SIGNOFF_ARGS` to the grade's and `B5_SIGNOFF_ARGS` to the 5-beam
  product's (by default `SIGNOFF_ARGS`): `--record` renews
  `runs/signoff.csv`, `--release` holds the runs to the release bars; the
  base and ECO 2 take `SIGNOFF_ARGS`. Release 1.5 runs `make signoff
  SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`.
- `make gds LEVEL=larch_bf_spare`: release 1.4's spared base to GDS
  (`spare.mk`; build folder `build/larch_bf_spare`).
- `make eco2-patch`: ECO 2's edit of the base's netlist in its spares and its
  proof against ECO 2's RTL; `make eco2`: its metal-only layout on the base's
  final DEF, to GDS; `make spare-images`: the strip with the groups and ECO 2's
  region; `scripts/spare_draws.sh`: the base's global-route overflow over
  several placer draws.
- `make b5`: the 5-beam derivative's partition and top to GDS, with the
  partition's mended views (`b5.mk`; build folders `build/larch_lane_b5` and
  `build/larch_bf_b5`); `make signoff-b5`: both of its configurations, the own
  scripts on its top, the view check behind the top's drivers and in the
  routed top (`scripts/view_slews.sh`) with its failing case, the spare
  check on both levels and the floorplan check with the frozen outlines on
  both final DEFs, each with its failing case; `make handoff-b5`: its
  hand-off in `build/handoff/b5`; `make views-commit-b5`: copies both
  levels' abstracts and timing models to `views/b5`; `make b5-pin-maps`:
  both levels' pin maps against release 1.1 in `runs/reports`;
  `make b5-images`: its spare pictures;
  `scripts/draws.sh`: its top's global-route overflow over several placer
  draws; `scripts/strip_cuts.py`: the strip's cut table.
- `make views-commit`: copies the built abstracts and timing models to `views/`.
- `make gatesim BEAMS=3`: the top's bench on synthesized netlists of that size.
