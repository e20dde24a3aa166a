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

**Release 1.2 (commit a15462f) is signed off.** It gates the clock of each
of the 30 SRAM macros with its access enable, takes sign-off's power over the
workload's throughput window, and lets the hold ECO repair only what hold
needs. Sign-off reads 218.5 mW at TT in that window, against 286.3 mW for
release 1.1.1's layout, within the specification's goal of at most 250 mW.
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it beside the
project folder rebuilt the layout of the recording run R4 (the same
`final.def`) and printed `SIGNOFF PASS idc: 30 passed; not applicable:
frozen, antenna, levels, faults` with the report's `release` true, the lock,
the committed views (`[[rebuilt]]`) and `runs/signoff.csv` judged and an
empty `signoff/pending`, and our own scan, reset, floorplan, target and bench
checks passed (run R5, record `runs/release_1_2.rst`). Release 1.1.1
(commit 6dabe20) and release 1.0 (commit de1fc5f) still build from their own
commits.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock, setup at SS | 0.952 ns, 30 ps uncertainty, 5% OCV | +20.0 ps (lane 1's parser to its store's address, through the SRAM's clock gate) | R5, a15462f |
| hold at SS and FF | 8 ps uncertainty | +26.3 ps at SS, +9.7 ps at FF (func and shift) | R5, a15462f |
| shift mode, both clocks 10 ns | met | +5.31 ns setup; hold as in func | R5, a15462f |
| power | at most 250 mW at TT in the throughput window | 218.5 mW with the SRAMs at their specified power (estimate) | R5, a15462f |
| static IR drop | at most 3% a rail | 1.34% on VDD, 1.17% on VSS (estimate: SRAM power as specified) | R5, a15462f |
| router violations | 0 | 0 after routing and after the hold ECO | R5, a15462f |
| DRC | no class beyond a stock block's | no marker beyond the stock classes in the default draw of 368 of 1,840 windows, nor in seeds 1 and 2 (648 distinct windows with it) | R5, a15462f; seeds on R4's build, the same final.def |
| LVS | clean | clean (7 of 7; metal traced to the cell pins, no device extraction for the kit) | R5, a15462f |
| sustained throughput | at least 819 pixels a 1,000 cycles | 962 (4 lanes) | R5, a15462f |
| worst segment decode | at most 10,000 cycles | 9,070 | R5, a15462f |
| state word, read to write-back | at most 4 cycles | 4 (own bench, every run) | R5, a15462f |
| size | about 80,000 instances | 84,111 synthesized cells, 123,763 logic instances placed (32,556 of them hold buffers) | R5, a15462f |
| die area | at most 183,713 um2 | 183,713 um2 (231.1 x 794.9 um) | R5, a15462f |
| SLVT share | at most 25% of instances | 10.4% | R5, a15462f |
| outline | about 3.5:1, 62% starting utilization | core 3.49:1, 61.7% at start, 64.4% placed | R5, a15462f |
| pins | stream and ring input north, outputs south, none east or west | met | R5, a15462f |
| layers | signals on M2 to M7, supply pins on M7 | met | R5, a15462f |
| coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | R5, a15462f |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | R5, a15462f |
| scan | 16 chains, every flop but the reset synchronizers' | 16 chains (11 of 1,003, 4 of 1,004, and 86 on ring_clk), shifted through in simulation | R5, a15462f |
| clock gating | throughout | 7 register gates (82.2% of the registers behind one in synthesis) and one gate for each of the 30 SRAMs | R5, a15462f |

R5 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
a15462f, which is release 1.2, beside the project folder. R4 is `make
signoff SIGNOFF_FLAGS=--record` in the project folder at commit bf61b69,
with the same RTL, flow and views, which wrote the `runs/signoff.csv` of
a15462f. Both read the same figures, and R5's lie within that file's bounds
(17 of 17 items). The setup slack fell from +41.6 ps
in release 1.1.1: the gated SRAMs are clocked later, and the worst path now
ends at a lane store's address with eight hold buffers on it. Release
1.1.1's figures are in `runs/release_1_1_1.rst`.

## Power recovery

Power by group at TT in the throughput window, from sign-off's activity of
each layout (`make power-groups`, mW):

| group | release 1.1.1 (6dabe20) | release 1.2 (a15462f) | change |
|---|---|---|---|
| clock network | 9.010 | 8.821 | -0.189 |
| registers | 17.575 | 17.355 | -0.220 |
| combinational logic | 7.192 | 6.951 | -0.241 |
| SRAMs, from their Liberty | 90.487 | 23.356 | -67.131 |
| SRAMs, as specified | 162.000 | 162.000 | 0 |
| sign-off's total | 286.264 | 218.483 | -67.781 |

The baseline is release 1.1.1's unchanged layout with the window applied
(record "Power baseline on release 1.1.1 in the throughput window"), and
release 1.2's column is R4's activity on its layout. Each
measure of the release, with the run that judged it:

| measure | saving | run, record |
|---|---|---|
| SRAM clock gates, enabled by each macro's access enable | 67.8 mW (layout A1 read 218.49 mW with the old ECO) | A1 power check at b4d44de, "SRAM clock gates on the layout" |
| register clock gates in the dispatcher (four banks, 617 bits) | not made: the layout overflowed the global route beside lane 0's store; about 0.9 mW estimated | layout B at 32f0846, "Register clock gating for release 1.2" |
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
cycles of its read, with the design review's cases S7 to S10),
constraints for both modes, synthesis, floorplan, power grid, scan swap and
stitching, placement, clock tree, routing with no global route overflow,
the hold ECO, the GDS, the hand-off views with stand-alone SDC and the
timing model compared against the block at SS, TT and FF, the integration
notes, whose tables are taken from release 1.2's layout, and the power goal
with the SRAM clock gates, each checked by a watch in our own bench. The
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
  survived release 1.1's draw, are caught in R4 and R5 by `lossless` and
  `mixed`, 20 of 20 in control logic, as in release 1.1.1. No mutant of the
  draw falls in the new gates, whose enables are the macros' own access
  enables. The catch of 100 rests on one picture of
  `mixed`, found by a search, whose stage-4 visit meets the case only by the
  lane's timing; a change to that timing can lose it, as 90 was lost
  between releases 1.0 and 1.1 (verification document).
- The deck reads a sample of the die. On release 1.2's layout the default
  draw and seeds 1 and 2 read 648 distinct windows of 1,840, 408 of them
  with M2, and found no marker beyond the stock classes; the other 1,192
  windows were not read (record `runs/release_1_2.rst`). On release 1.1's layout the default draw and seeds
  1 to 4 read 874 distinct windows of 1,840 and found no marker beyond the
  stock classes (run record "Deck draws on release 1.1").
- The SRAMs have typical timing views only and the specification's power, so
  paths through them, the power and the drop are estimates. Sign-off's power
  adds the specified SRAM power to the SRAMs' own Liberty power, so the
  SRAMs count twice in its total: release 1.2's 218.5 mW is 56.5 mW from
  Liberty (23.4 mW of it the SRAMs') plus 162 mW as specified.
- The gated SRAMs are clocked 35 to 90 ps after the registers that write them
  at FF and 76 to 142 ps at SS, so the hold repair pads their inputs: the
  layout holds 32,556 hold buffers against 20,645 in release 1.1.1. A trial
  that clocked the gates earlier cut a fifth of them at the clock tree but
  overflowed the global route beside a lane store and was dropped (record
  "SRAM clock gates on the layout"). The crowding of those buffers beside
  lane 0's store is also what overflowed the layout with the dispatcher's
  register gates, which release 1.2 leaves out.
- Register gating stays at the seven gates: 82.2% of the registers are
  behind one in synthesis, and 69 ungated banks of eight bits or more
  remain, listed with their enables' duty (`make register-gating`). The four
  lane gates are open through the whole window, so the 5.25 mW of the tree
  behind them gates nothing there (record "Clock network power with the
  SRAM clock gates").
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
  seed (`+verilator+seed+1`). The draws stay, as the bench is locked, and so
  does a race in its ring receiver that can take a response one ring cycle
  late (record "Throughput window across simulators").
- The bench's twelve runs take more than the 40 s that sign-off suggests:
  56 s in R5. The workload binds, with its window of 204,343 cycles in
  387,455.
- The timing models drop the scan outputs' setup false path, which the top
  must declare again (see the integration notes).
- The new state word path costs throughput: 962 pixels per 1,000 cycles
  against 1,006 in release 1.0, and a visit whose last element is a
  transition word still takes one cycle more (lane specification).
- The model's reading of the standard has not been checked against streams
  from another encoder.

## Releases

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
