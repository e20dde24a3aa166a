# Yamba-IDC: CCSDS 122 image decoder block

`idc` is an image decoder for the ground processor of an Earth-observation
payload. It takes images coded with the CCSDS 122.0-B-2 Image Data
Compression standard (integer 9/7 DWT, bit-plane encoder) as coded segments on
a 128-bit AXI4-Stream, decodes them in parallel lanes, runs the three-level
inverse transform and sends raster rows of 16-bit pixels on a 64-bit
AXI4-Stream. A byte-wide register ring on its own clock carries
configuration, status and counters. The block is one flat level, top module
`idc_top`, laid out on ASAP7 with a seven-layer stack (M1 to M7) at 1.05 GHz,
with its SRAM macros, full scan in 16 chains and clock gating.

<img src="doc/layout.png" alt="Routed idc block, north at the top" width="120">

The routed block with four lanes: segment buffers and lane stores at the
north, band and line stores in the two walls, the transform in the spine and
the output at the south edge.

**Release 1.4 (commit c4992d1) is signed off with the release bars.** It mends three faults of
release 1.3's RTL: an image closed after its first strip came out wrong in
rows 1 to 7, because the transform's top pass in a level of one row pair took
a line store slot that the image never wrote; STATUS.BUSY read 0 while the
first segments of an open image waited in the band store for the rest of
their strip; and `ring_in_ready` could open one `ring_clk` edge before the
ring node left reset, so a frame offered at the release was lost. Each mend
has a test that fails on release 1.3's RTL and passes now. The block was laid
out anew, with the route stage's hold repair moved ahead of its setup repair.
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it printed
`SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels,
faults` with the report's `release` true (run R13, record "Sign-off of
release 1.4"). Its design is that of commit 2d9203f, on which `make signoff`
passed from a clean checkout (run R12); c4992d1 adds the testbench's read of
STATUS.BUSY during an image's first segment. Release 1.3 (commit 97ad060), release 1.2 (commit a15462f),
release 1.1.1 (commit 6dabe20) and release 1.0 (commit de1fc5f) still build
from their own commits.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock, setup at SS | 0.952 ns, 30 ps uncertainty, 5% OCV | +38.9 ps (lane 2's `u_window.skip_bits[4]` to `window[14]`) | R13, c4992d1 |
| hold at SS and FF | 8 ps uncertainty | +23.6 ps at SS, +4.6 ps at FF (func and shift; segment buffer 0's read data to lane 0's window) | R13, c4992d1 |
| shift mode, both clocks 10 ns | met | +5.19 ns setup; hold as in func | R13, c4992d1 |
| power | at most 250 mW at TT in the throughput window | 215.7 mW with the SRAMs at their specified power (estimate) | R13, c4992d1 |
| standard-cell area | at most 14,500 um2 (no fill, decap or tap) | 13,478.8 um2 (13,607.3 in release 1.3) | R13, c4992d1 |
| static IR drop | at most 3% a rail | 1.17% on VDD, 1.44% on VSS (estimate: SRAM power as specified) | R13, c4992d1 |
| router violations | 0 | 0 after routing and after the hold ECO | R13, c4992d1 |
| DRC | no class beyond a stock block's | 0 markers beyond the 17 stock rules in the default draw (271,027 in them); 368 of the 1,840 windows read | R13, c4992d1 |
| LVS | clean | clean: 0 shorts, 0 of 96,786 nets open, 300 of 300 port labels on their pins (the kit has no LVS deck; the metal is traced to the cells' pins) | R13, c4992d1 |
| sustained throughput | at least 819 pixels a 1,000 cycles | 962 (4 lanes) | R13, c4992d1 |
| worst segment decode | at most 10,000 cycles | 9,070 | R13, c4992d1 |
| state word, read to write-back | at most 4 cycles | 4 (own bench, every run) | R13, c4992d1 |
| size | about 80,000 instances | 83,988 synthesized cells, 93,311 logic instances placed (3,000 of them hold buffers; 93,519 and 2,245 in release 1.3) | R13, c4992d1; hold buffers counted in H4's `final.def` |
| die area | at most 183,713 um2 | 183,713 um2 (231.1 x 794.9 um) | R13, c4992d1 |
| SLVT share | at most 25% of instances | 12.3% (11.8% in release 1.3) | H4's `final.def`, cells named `*_SL` of the 93,311 |
| outline | about 3.5:1, 62% starting utilization | core 3.49:1, 61.7% at start, 63.0% placed | R13, c4992d1 |
| pins | stream and ring input north, outputs south, none east or west | met | R13, c4992d1 |
| layers | signals on M2 to M7, supply pins on M7 | met | R13, c4992d1 |
| coverage | 90% of lines and branches | 99.51% of lines, 98.29% of branches by the testbench alone (98.38% of branches with the extra bench, R12) | R13, c4992d1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 by the testbench alone (survivors 0, 1, 23 and 26, as in every release; 11 caught by the `ring` run), 20 of 20 in control | R13, c4992d1 |
| scan | 16 chains, every flop but the reset synchronizers' | 16 chains (11 of 1,003, 4 of 1,004, and 86 on ring_clk), stitched clock gate by clock gate and shifted through in simulation | R13, c4992d1 |
| clock gating | throughout | 11 register gates and one gate for each of the 30 SRAMs | R13, c4992d1 |

R13 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit c4992d1, which is release 1.4, beside the project folder, with
`build/` linked to an empty folder; every recorded figure equals R12's. R12
is `make signoff` on a clean checkout of commit 2d9203f, the same design
with the testbench before its read of STATUS.BUSY. R11 is `signoff run signoff/idc.toml --record` on the checks that
give the recorded figures (bench, placement, size, routing, power, ir, slack,
electrical, clocks, exceptions, constrained, sdc, corners, parasitics,
structure, macros, grid and goals) in the project folder at commit 82dbd12,
on the same layout (H4), which wrote the `runs/signoff.csv` of 2d9203f.
R9, the first clean run, at commit b8c2d61, failed only on the record, since
the new layout has 3.9% less wire and 364 excepted endpoints against 372,
and on mutant 11, which the extra bench of commit ea423f8 and the
testbench's `ring` run of commit c4992d1 now catch. The
layout-based figures of R9, R11, R12 and R13 are equal. The SLVT share and the
hold buffer count are counted from the `final.def` of H4, which R12 and R13 rebuilt
with the same sha256. Release 1.3's figures are in `runs/release_1_3.rst`,
release 1.4's runs in `runs/release_1_4.rst`.

## Area recovery (release 1.3)

The hold buffers of release 1.2's layout by the stage that inserted them and
the class of the endpoint they pad (`make hold-census`), against release
1.3's:

| class | release 1.2 | release 1.3 | release 1.3 by stage (tree, fast, route, ECO) |
|---|---|---|---|
| SRAM address | 1,814 | 309 | 244, 0, 53, 12 |
| SRAM data | 14,565 | 1,210 | 1,009, 0, 17, 184 |
| SRAM enable | 439 | 82 | 73, 0, 0, 9 |
| scan inputs | 13,631 | 199 | 34, 0, 34, 131 |
| register data | 2,105 | 445 | 305, 0, 97, 43 |
| output ports | 2 | 0 | |
| all | 32,556 (2,603 um2) | 2,245 (184 um2) | 1,665, 0, 201, 379 |

Release 1.2's column is the census of its build (record "Hold buffers of
release 1.2 by stage and class"), release 1.3's the census of the layout of
R6 and R7 (record "Area recovery of release 1.3"). Placed instances fell from
123,763 to 93,519 and the standard-cell area from 15,986.6 to 13,607.3 um2.
Each measure, taken one at a time on trial layouts (counts at the clock tree
stage, where the measures came in one by one; release 1.2 had 16,410 hold
buffers and 14,667 um2 there):

| measure | hold buffers at the clock tree stage | cell area there | record |
|---|---|---|---|
| margin as hold uncertainty in every stage, alone (M1) | 18,772 (+2,362: the fast-corner session still padded) | 14,879 um2 | "Area recovery of release 1.3" |
| the kit's hold buffers HB1xp67 to HB4xp67 (M2) | 9,876 (-8,896) | 14,048 um2 (-831) | same |
| gated SRAMs on the tree, balanced with their writers (M3) | 5,833 (-4,043) | 13,702 um2 (-346) | same; "SRAM clock arrival against the writing registers" |
| repair keeps nothing in hand at endpoints that meet (M4) | 4,345 (-1,488) | 13,588 um2 (-114) | same |
| margins from the census by class (M5) | 3,783 (-562) | 13,563 um2 (-25) | same |
| dispatcher's four register gates (F1) | 3,058 | 13,643 um2 (+80, the gates' logic and its repair) | same |
| scan chains stitched clock gate by clock gate (F4) | 1,665 (-1,393) | 13,524 um2 (-119) | "Scan chain order and the hold buffers at scan inputs" |

The route stage, which added 16,146 hold buffers in release 1.2 (10,698 at
scan inputs), added 201, and the ECO 379. The SLVT share of 11.8% comes
mostly from synthesis (8,753 of its 82,210 cells, 6,019 of them swapped to
SLVT later by the repair) and the clock tree stage's repair (1,052 of 2,247);
the hold buffers add 35.

## Power recovery (release 1.2)

Power by group at TT in the throughput window, from sign-off's activity of
each layout (`make power-groups`, mW):

| group | release 1.1.1 (6dabe20) | release 1.2 (a15462f) | release 1.3 (97ad060) |
|---|---|---|---|
| clock network | 9.010 | 8.821 | 8.150 |
| registers | 17.575 | 17.355 | 16.703 |
| combinational logic | 7.192 | 6.951 | 5.658 |
| SRAMs, from their Liberty | 90.487 | 23.356 | 23.377 |
| SRAMs, as specified | 162.000 | 162.000 | 162.000 |
| sign-off's total | 286.264 | 218.483 | 215.889 |

The baseline is release 1.1.1's unchanged layout with the window applied
(record "Power baseline on release 1.1.1 in the throughput window"), and
release 1.2's column is R4's activity on its layout, release 1.3's R6's
power check (sign-off's figures by group). In release 1.3 the register
gates of the dispatcher and 30,000 fewer hold buffers took another 2.6 mW.
Each measure of release 1.2, with the run that judged it:

| measure | saving | run, record |
|---|---|---|
| SRAM clock gates, enabled by each macro's access enable | 67.8 mW (layout A1 read 218.49 mW with the old ECO) | A1 power check at b4d44de, "SRAM clock gates on the layout" |
| register clock gates in the dispatcher (four banks, 617 bits) | not made in release 1.2: the layout overflowed the global route beside lane 0's store; about 0.9 mW estimated; made in release 1.3 | layout B at 32f0846, "Register clock gating for release 1.2" |
| clock tree rebuilt over the gates, settings unchanged | 0.19 mW in the clock network, inside the first row | "Clock network power with the SRAM clock gates" |
| hold ECO without its own padding | 0 cells on release 1.2's routed layout against 190 with the old ECO, 0.007 mW | R4, "Hold ECO without padding" |

The SRAM macros are accessed in 22% of the window's cycles (lane stores 63%,
line store 31%, segment buffers 17%, band store 8%), and each clock edge that
reaches a macro now carries an access (`make sram-duty`). The specified
162 mW is still added to the SRAMs' Liberty power, so the SRAMs count twice in
the total (layout document, "Power by group").

## Closed and open

Closed: the specification, reference model and encoder, RTL and testbench
(all twelve runs pass, with the watches on internal signals in our own
bench), the lane's state word path (every word written back within four
cycles of its read, with the design review's cases S7 to S10), the three
mends of release 1.4 with their tests (the transform unit bench's one-strip
images, the top-level cases of `tests/unit/top` and the ring unit bench's
late release, all run in CI by `make unit-benches`, and the port-only extra
bench that sign-off runs for coverage and mutants), constraints for both
modes, synthesis, floorplan, power grid, scan swap and stitching, placement,
clock tree, routing with no global route overflow, the hold ECO, the GDS,
the hand-off views with stand-alone SDC and the timing model compared
against the block at SS, TT and FF, the power goal with the SRAM clock
gates, each checked by a watch in our own bench, and the area goal. The
abstract, the three timing models and the six stand-alone SDC files of
release 1.4 are committed in `views/`, and every sign-off run compares them
with the views just built (`[[rebuilt]]`). On release 1.4's layout the
flow's final report reads setup at SS 11.9 ps below sign-off (+27.0 against
+38.9 ps) and hold at FF above it (+8.0 against +4.6 ps), which the ECO's
margins cover (see below).

Open:

- Mutant survivors in the all-modules draw (verification document): the
  same four as in release 1.0 (0, 1, 23 and 26). The equivalence tool
  proved 1. For 0, 23 and 26 our own bench asserts the key claim of each
  argument on every lane in every run, and each assertion was seen to fail
  on a broken copy. The claims of 0 and 23 were proved by induction, that
  of 26 stayed undecided within 600 s, and the step from each claim to the
  mutant rests on the argument in prose, so the three stay "argued and
  asserted".
- Control mutants 90 (a dispatcher booking pointer bit inverted) and 100
  (the parser's flag of fresh bits written at a checkpoint, inverted), which
  survived release 1.1's draw, are caught in R13, as in R12 and R7, by
  `lossless` and `mixed`, 20 of 20 in control logic, as in release 1.1.1. No mutant of the
  draw falls in the new gates, whose enables are the macros' own access
  enables. The catch of 100 rests on one picture of
  `mixed`, found by a search, whose stage-4 visit meets the case only by the
  lane's timing; a change to that timing can lose it, as 90 was lost
  between releases 1.0 and 1.1 (verification document).
- The deck reads a sample of the die. On release 1.4's layout only the
  default draw of 368 windows was read (in R12 and again in R13), and seeded
  draws were not run. On
  release 1.3's layout the default
  draw and seeds 1 and 2 read 655 distinct windows of 1,840, 403 of them
  with M2, and found no marker beyond the stock classes; the other 1,185
  windows were not read (record "Sign-off of release 1.3"). On release
  1.2's layout the same three draws read 648 windows and found none either
  (record `runs/release_1_2.rst`). On release 1.1's layout the default draw and seeds
  1 to 4 read 874 distinct windows of 1,840 and found no marker beyond the
  stock classes (run record "Deck draws on release 1.1").
- The SRAMs have typical timing views only and the specification's power, so
  paths through them, the power and the drop are estimates. Sign-off's power
  adds the specified SRAM power to the SRAMs' own Liberty power, so the
  SRAMs count twice in its total: release 1.4's 215.7 mW is 53.7 mW from
  Liberty (23.4 mW of it the SRAMs') plus 162 mW as specified.
- The gated SRAMs stay on the tree. On release 1.4's final layout and its
  hand-off SPEF they stand -36.4 to +24.3 ps from their writers' mean at SS
  and -12.1 to +7.4 ps at FF, and `make sram-clock-alignment` fails for two
  band store macros (12 at -36.4 ps and 4 at -34.3 ps at SS) against its
  30 ps window, as it did on release 1.3's (down to -50.2 ps). An early
  macro eases hold at its inputs and costs setup; the setup of the paths
  into those macros was not traced, and the clock tree stage's estimate was
  not measured on release 1.4 (record "Area recovery of release 1.3").
- Sign-off reads the worst hold at FF 3.4 ps below the router's own
  extraction on release 1.4's layout (+4.6 against +8.0 ps), and up to
  10.5 ps below it by endpoint class on release 1.3's. The ECO covers the
  gap with margins of 8 and 12 ps over the 8 ps uncertainty. The cause of
  the gap was not broken down.
- Release 1.4's layout holds 3,000 hold buffers against release 1.3's 2,245,
  since the route stage now repairs hold once more, ahead of setup. The
  census by stage and class (`make hold-census`) was not run on it.
- The integration notes' figures, other than the pin table, are release
  1.3's (runs H3 and R6) and were not measured again on release 1.4.
- Register gating is at eleven gates. 69 ungated banks of eight bits or more
  remained in release 1.2's report, less the dispatcher's four now gated
  (`make register-gating`). The four lane gates are open through the whole
  window, so the tree behind them gates nothing there (record "Clock network
  power with the SRAM clock gates").
- In scan shift the SRAM gates follow the access enables, which the shifting
  flops drive, so a macro can be clocked and written with any data. The
  XPROP check sends no stream and accesses no macro, so it no longer sees the
  read data go unknown after an idle cycle (verification document).
- Our bench and the open simulator put the workload's throughput window at
  other clk cycles than sign-off's run does (102,073 to 306,405 in ours and
  102,101 to 306,436 in the open simulator, against 102,073 to 306,416),
  with the same pixels. The bench draws `m_axis_tready` at random, and each
  simulator and seed gives it other numbers. With the draws fixed, both
  simulators put the window at 102,060 to 306,416, so the design is not the
  cause, and the open simulator reads sign-off's window when given sign-off's
  seed (`+verilator+seed+1`). The power window follows sign-off's own run,
  whose activity the power check counts. The draws stay, as the bench is
  locked, and so does a race in its ring receiver that can take a response
  one ring cycle late; both are the project's own rows in `signoff/pending`
  (record "Throughput window across simulators").
- The timing models drop the scan outputs' setup false path, which the top
  must declare again (see the integration notes).
- The new state word path costs throughput: 962 pixels per 1,000 cycles
  against 1,006 in release 1.0, and a visit whose last element is a
  transition word still takes one cycle more (lane specification).
- The model's reading of the standard has not been checked against streams
  from another encoder.

## Releases

Release 1.4 is commit c4992d1. It mends the transform's top pass in a level
of one row pair (an image closed after one strip), counts the gather's band
store slots in STATUS.BUSY, and has the ring node gate `ring_in_ready` and
`ring_out_valid` with its own reset in place of a second synchronizer of
`ring_rst_n`; the route stage repairs hold before setup on the global
routes, and the layout, views and `runs/signoff.csv` are new. The
testbench's `ring` run reads STATUS.BUSY during an image's first segment.
Its standard-cell area is 13,478.8 um2, with 3,000 hold buffers. `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of it printed `SIGNOFF
PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults` with
the report's `release` true (run R13, record `runs/release_1_4.rst`), and
`make signoff` passed on a clean checkout of commit 2d9203f, the same design
before that read (run R12). No ECO script or metal change of release 1.3's
layout was carried over, since the block was laid out anew.

Release 1.3 is commit 97ad060. It repairs hold in every layout stage with
the margin as hold uncertainty, by endpoint class from the census of release
1.2, and no padding of endpoints that meet it; frees the kit's hold buffers
for that repair except in the ECO; keeps the gated SRAMs on the clock tree;
gives M6 all its tracks in the global route; stitches the scan chains clock
gate by clock gate; puts the dispatcher's four register gates back; and
grows the ECO's margins to 8 and 12 ps to cover sign-off's reading of hold.
Its standard-cell area is 13,607.3 um2 against 15,986.6 in release 1.2, with
2,245 hold buffers against 32,556. `make signoff` on a clean checkout of it
printed `SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna,
levels, faults` (run R7, record `runs/release_1_3.rst`), and `make signoff
SIGNOFF_FLAGS=--release` on the same checkout printed the same verdict with
the report's `release` true (run R8).

Release 1.2 is commit a15462f. It gates each SRAM macro's clock with its
access enable through a clock gate in the SRAM wrapper, takes sign-off's
power over the workload's throughput window (97,174 to 291,708 ns, the rows
48 to 144 of the first image), and gives the hold ECO its margin as hold
uncertainty, so that the repair pads no endpoint that meets it. Its power is
218.5 mW at TT in that window, against 286.3 mW for release 1.1.1's layout.
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it printed
`SIGNOFF PASS idc: 30 passed` with the release bars (run R5, record
`runs/release_1_2.rst`).

Release 1.1.1 is commit 6dabe20. It is release 1.1's RTL and layout (the
same `final.def`) with the hand-off completed: the views committed in
`views/` and compared by every sign-off run, the integration notes on
release 1.1's views, the claim watches of mutants 0, 23 and 26, the bench
cases that catch control mutants 90 and 100, a shorter bench, and the power
by group and the hold ECO's cells recorded. `make signoff` on a clean
checkout of it printed `SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults` (run R2, record `runs/release_1_1_1.rst`), and the release bars on its build
printed the same (run R3).

Release 1.1 is commit b28c9ca. It changes the lane's state word path so that
every state word goes back within four cycles of its read, places at a
target density of 0.75, and empties `signoff/pending`. `make signoff` on a
clean checkout of it printed `SIGNOFF PASS idc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (record `runs/release_1_1.rst`).

Release 1.0 is commit de1fc5f. It holds the frozen four-lane RTL with the
state word held for a whole visit, listed then as `state_word_cycles`, and
still builds from its own checkout with `make signoff` (record
`runs/release.rst`, SIGNOFF PASS with 28 checks passed).

## RTL freeze

The RTL was frozen at commit 2ea6668: four lanes, 84,296 cells and 15,123
registers in synthesis (84,266 cells in the sign-off run's count), 30 macros,
a die of 231.1 x 794.9 um and a core of 226.8 x 790.6 um from 62% starting
utilization at about 3.5:1. An RTL change needs a reason from a report, a
review or a failing test, written in its commit. The one change since, in
release 1.1, is the lane's state word path, for the four cycles from read to
write-back that the requirements fix (84,578 cells and 15,143 registers in
synthesis). Release 1.3 puts back the dispatcher's four register clock
gates, which release 1.2's register gating report had asked for and which
its layout had left out only for a global route overflow (85,243 cells in the
sign-off run's count). Release 1.4 mends three faults, each shown by a
failing test: the transform column's outer tap in a level of one row pair,
the gather's slots missing from STATUS.BUSY, and the ring port gate that
could open before the ring node left reset (83,988 cells in the sign-off
run's count).

## Using the repository

The project needs the `signoff` command, the ASAP7 platform of the open flow
(`$FLOW_HOME/platforms/asap7`), Verilator, Yosys, OpenROAD, KLayout, Python 3
with numpy, and the team's synthesis, layout, simulation and equivalence
tools. `tools/` holds everything that names those tools, with their versions
and which one runs each step.

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, our own bench with its watches, the unit benches and top-level
cases (`make unit-benches`), the model's self-tests, the flow at
full size through detailed routing and the hold ECO, the equivalence of the
placed netlist with the RTL, the early sign-off checks on the placed layout,
and the project's own checks of the layout, the final timing reports, the
scan chains and the reset state. It takes about half an hour. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis into `build/synth` |
| `make tech floorplan scan place cts route eco` | the layout stages into `build/layout`, the last one the hold ECO on the routed database |
| `make gds`, `make picture` | the GDS and pictures of the floorplan, placement and routed block |
| `make handoff` | the hand-off views: database, DEF, GDS, abstract LEF, Liberty at SS, TT and FF, netlist with scan chains, SPEF, the seven-layer technology, and stand-alone SDC for each mode and corner, each read back alone without a warning and timed as its source; the models are compared with the block port by port |
| `make bench` | the testbench's twelve runs in our own simulator, with the state word, record, request, plane, cut and SRAM gate watches |
| `make unit-benches` | the top-level cases (`make top-cases`: BUSY with a strip partly gathered, late releases of `ring_rst_n` and `rst_n`, an image closed after one strip), the transform unit bench's vector sets and the ring unit bench; `make top-cases TOP_CASES_REV=COMMIT` builds the cases on an older commit's RTL |
| `make equiv`, `make early` | equivalence and the early sign-off checks |
| `make scan-sim`, `make xprop`, `make check-targets` | scan shift through every chain, reset state in four states, block targets |
| `make signoff` | from a clean checkout: synthesis, every layout stage, the ECO, the GDS and hand-off views, then `signoff run signoff/idc.toml` (`SIGNOFF_FLAGS=--release` for the release bars) and our own scan, reset, floorplan, target and bench checks, failing when a state word takes more than four cycles from read to write-back; about two hours with 8 cores |
| `tests/watch_selfcheck.sh` | shows each bench watch failing on a broken copy of the RTL or of its bind |
| `tests/mutant_proofs.sh` | tries to prove release 1.0's four mutant survivors equal to the unmutated RTL (about 10 minutes on 4 cores) |
| `tests/mutant_proofs_claims.sh` | tries the claims behind mutants 0, 23 and 26 by induction with an open model checker (600 s a claim) |
| `make views` | copies the hand-off views that sign-off compares into `views/` |
| `make hold-census` | the hold buffers of a layout folder by the stage that inserted them and the class of the endpoints they pad, their endpoints' slack without and with them in each mode and corner, the estimates' error by class, the SLVT share by inserter and a picture of the buffers (`CENSUS_LAYOUT`, `CENSUS_OUT`) |
| `make tready-gap` | the worst setup path of `m_axis_tready` at SS from the hand-off session's reading to sign-off's, one difference at a time (port driver, reference pin, extraction, timer), on a final database, its SPEF and a sign-off run folder named on the command line |
| `make sram-clock-alignment` | each SRAM macro's clock arrival at SS and FF against the mean of the registers that write it, by group, with the clock tree's levels to the macros and the reset synchronizers; fails when a macro lies more than `ALIGN_WINDOW_PS` (30 ps) from its writers, on a database (`ALIGN_DB`) and SPEF (`ALIGN_SPEF`, or one a corner) named on the command line |
| `make register-gating` | the share of registers behind a clock gate in the synthesized netlist, and the ungated register banks with their enables' duty in the workload's throughput window |
| `make power-groups`, `make hold-eco-split` | power at TT by group, kind and flavour, and the hold ECO's cells by their endpoints' slack, on a final layout and a sign-off run |
| `make sram-duty`, `make clock-power` | each SRAM group's access duty and clock power, and the clock network's power by tree level and cell, from the same inputs |
| `tests/mutant_kills.py` | writes control mutants 90 and 100 of release 1.1's draw into scratch copies of the RTL and runs the sign-off bench on each, without our watches, expecting every mutant to fail and the clean copy to pass (a build of about 7 minutes on 4 cores for each copy) |

`build/` is a link to a folder under `/var/cache` made by hand.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers, error rules and resets
- `doc/design_review.rst`: the review cases and what covers them
- `doc/integration.rst`: notes for the chip's top level
- unit documents: `doc/dispatcher.rst`, `doc/lane.rst`, `doc/gather.rst`,
  `doc/transform.rst`, `doc/ring.rst`, `doc/model.rst`
- `doc/verification.rst`, `doc/dft.rst`, `doc/floorplan.rst`,
  `doc/layout.rst`, `doc/throughput.rst`
- `runs/runs.rst`: the table of layout runs and their records
