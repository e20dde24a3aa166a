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

**Release 1.1.1 (commit 6dabe20) is signed off.** It is release 1.1's
layout with its hand-off completed. `make signoff` on a clean checkout of it
beside the project folder rebuilt release 1.1's `final.def` and ended in
`SIGNOFF PASS idc: 30 passed`, with the lock and the committed views
(`[[rebuilt]]`) judged and an empty `signoff/pending`, and our own scan,
reset, floorplan, target and bench checks passed (run R2, record
`runs/release_1_1_1.rst`). The release bars (`signoff run signoff/idc.toml
--release`) on the same build printed the same verdict with the report's
`release` true (run R3). Release 1.1 writes every lane state
word back within four cycles of its read, which release 1.0 (commit
de1fc5f, still buildable from that commit) listed as a deviation.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock, setup at SS | 0.952 ns, 30 ps uncertainty, 5% OCV | +41.6 ps | R2, 6dabe20 |
| hold at SS and FF | 8 ps uncertainty | +34.4 ps at SS, +12.5 ps at FF (func and shift) | R2, 6dabe20 |
| shift mode, both clocks 10 ns | met | +5.18 ns setup; hold as in func | R2, 6dabe20 |
| static IR drop | at most 3% a rail | 2.42% on VDD, 2.21% on VSS (estimate: SRAM power as specified) | R2, 6dabe20 |
| router violations | 0 | 0 after routing and after the hold ECO | R2, 6dabe20 |
| DRC | no class beyond a stock block's | no marker beyond the stock classes in the default draw of 368 of 1,840 windows; none either in seeds 1 to 4, which with it read 874 distinct windows (record "Deck draws on release 1.1") | R2, 6dabe20; seeds on R2's build |
| LVS | clean | clean (7 of 7; metal traced to the cell pins, no device extraction for the kit) | R2, 6dabe20 |
| sustained throughput | at least 819 pixels a 1,000 cycles | 962 (4 lanes) | R2, 6dabe20 |
| worst segment decode | at most 10,000 cycles | 9,070 | R2, 6dabe20 |
| state word, read to write-back | at most 4 cycles | 4 (own bench, every run) | R2, 6dabe20 |
| size | about 80,000 instances | 84,548 synthesized cells, 111,310 logic instances placed | R2, 6dabe20 |
| die area | at most 183,713 um2 | 183,713 um2 (231.1 x 794.9 um) | R2, 6dabe20 |
| SLVT share | at most 25% of instances | 7.3% | R2, 6dabe20 |
| outline | about 3.5:1, 62% starting utilization | core 3.49:1, 61.7% at start, 63.8% placed | R2, 6dabe20 |
| pins | stream and ring input north, outputs south, none east or west | met | R2, 6dabe20 |
| layers | signals on M2 to M7, supply pins on M7 | met | R2, 6dabe20 |
| coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | R2, 6dabe20 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | R2, 6dabe20 |
| scan | 16 chains, every flop but the reset synchronizers' | 16 chains (11 of 1,003, 4 of 1,004, and 86 on ring_clk), shifted through in simulation | R2, 6dabe20 |
| power | (recorded) | 283.7 mW at TT with the SRAMs at their specified power (estimate) | R2, 6dabe20 |

R2 is `make signoff` on a clean checkout of commit 6dabe20, which is release
1.1.1, run beside the project folder (record `runs/release_1_1_1.rst`).
`runs/signoff.csv` holds the figures that sign-off's record check compares
each run with, some of them still release 1.0's, and R2's lie within its
bounds (17 of 17 items). Release 1.1's figures,
from the same layout, are in `runs/release_1_1.rst` and release 1.0's in
`runs/release.rst`.

## Closed and open

Closed: the specification, reference model and encoder, RTL and testbench
(all twelve runs pass, with the watches on internal signals in our own
bench), the lane's state word path (every word written back within four
cycles of its read, with the design review's cases S7 to S10),
constraints for both modes, synthesis, floorplan, power grid, scan swap and
stitching, placement, clock tree, routing with no global route overflow,
the hold ECO, the GDS, the hand-off views with stand-alone SDC and the
timing model compared against the block at SS, TT and FF, and the
integration notes, whose tables are taken from release 1.1's layout. The
abstract, the three timing models and the six stand-alone SDC files are
committed in `views/`, and every sign-off run compares them with the views
just built (`[[rebuilt]]`). The flow's final report reads setup at SS about
10 ps below sign-off because the router's own extraction loads short nets
more (layout document, "Final reports against sign-off").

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
  survived release 1.1's draw, are caught in R2 by `lossless` and `mixed`,
  20 of 20 in control logic. The catch of 100 rests on one picture of
  `mixed`, found by a search, whose stage-4 visit meets the case only by the
  lane's timing; a change to that timing can lose it, as 90 was lost
  between releases 1.0 and 1.1 (verification document).
- The deck reads a sample of the die. The default draw and seeds 1 to 4
  read 874 distinct windows of 1,840 on release 1.1's layout, 478 of them
  with M2, and found no marker beyond the stock classes; the other 966
  windows were not read (run record "Deck draws on release 1.1").
- The SRAMs have typical timing views only and the specification's power, so
  paths through them, the power and the drop are estimates. Sign-off's power
  adds the specified SRAM power to the SRAMs' own Liberty power, so the
  SRAMs count twice in its total: release 1.1's 283.8 mW is 121.8 mW from
  Liberty (90.3 mW of it the SRAMs') plus 162 mW as specified (layout
  document, "Power by group"); R2 reads 283.7 mW on the shorter bench's
  workload.
- The hold ECO adds 84 cells, although no endpoint missed hold before it and
  only one was under its 5 ps margin. The other 83 pad endpoints that had
  at least 9.9 ps (layout document, "The hold ECO's cells").
- The bench's twelve runs take more than the 40 s that sign-off suggests:
  53 s in R2 (59 s in release 1.1's run). The workload binds, with its
  window of 204,343 cycles in 387,455.
- The timing models drop the scan outputs' setup false path, which the top
  must declare again (see the integration notes).
- The new state word path costs throughput: 962 pixels per 1,000 cycles
  against 1,006 in release 1.0, and a visit whose last element is a
  transition word still takes one cycle more (lane specification).
- The model's reading of the standard has not been checked against streams
  from another encoder.

## Releases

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
synthesis).

## Using the repository

The project needs the `signoff` command, the ASAP7 platform of the open flow
(`$FLOW_HOME/platforms/asap7`), Verilator, Yosys, OpenROAD, KLayout, Python 3
with numpy, and the team's synthesis, layout, simulation and equivalence
tools. `tools/` holds everything that names those tools, with their versions
and which one runs each step.

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, our own bench with its watches, the model's self-tests, the flow at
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
| `make equiv`, `make early` | equivalence and the early sign-off checks |
| `make scan-sim`, `make xprop`, `make check-targets` | scan shift through every chain, reset state in four states, block targets |
| `make signoff` | from a clean checkout: synthesis, every layout stage, the ECO, the GDS and hand-off views, then `signoff run signoff/idc.toml` (`SIGNOFF_FLAGS=--release` for the release bars) and our own scan, reset, floorplan, target and bench checks, failing when a state word takes more than four cycles from read to write-back; about two hours with 8 cores |
| `tests/watch_selfcheck.sh` | shows each bench watch failing on a broken copy of the RTL or of its bind |
| `tests/mutant_proofs.sh` | tries to prove release 1.0's four mutant survivors equal to the unmutated RTL (about 10 minutes on 4 cores) |
| `tests/mutant_proofs_claims.sh` | tries the claims behind mutants 0, 23 and 26 by induction with an open model checker (600 s a claim) |
| `make views` | copies the hand-off views that sign-off compares into `views/` |
| `make register-gating` | the share of registers behind a clock gate in the synthesized netlist, and the ungated register banks with their enables' duty in the workload's throughput window |
| `make power-groups`, `make hold-eco-split` | power at TT by group, kind and flavour, and the hold ECO's cells by their endpoints' slack, on a final layout and a sign-off run |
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
