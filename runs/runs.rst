Layout runs
===========

Each row is one run of the layout stages at the slow corner (SS, 0.63 V,
100 C) with the functional constraints. Slacks are in ps and TNS in ns. Up to
``rail_ends`` the clocks are ideal, hold is at SS, and the DRC count is the
router's rule check on the grid and the placed cells, run since
``rtl_trial_grid``. From ``clock_tree`` on, the clocks are propagated, hold
is the worst of SS and FF, and a routed run gives its slack after extraction
and the detailed router's violation count. Overflow counts the global route's
gcell edges over their adjusted capacity. Area is the die area. The runs from
``clock_tree`` on use a netlist synthesized with LANES = 3.

=================== ================== ========= ========== ======== ============= ===== =================
Run                 Stage reached      WNS (ps)  TNS (ns)   Hold     Overflow      DRC   Area (um2)
=================== ================== ========= ========== ======== ============= ===== =================
standin_floorplan   placement, GR      -32       -0.061     -7.5     21 edges      n/a   217,394
rtl_trial           placement, GR      -666      -7,856     +12.5    161 edges     n/a   254,492
rtl_trial_grid      placement, GR      -668      -7,854     +12.0    161 edges     0     254,492
placed_netlist 0.6  placement, GR      -410      -979       +23.7    94 edges      0     237,500
placed_netlist 0.8  placement, GR      -227      -719       +25.0    117 edges     0     237,500
rail_ends           placement, GR      -228      -724       +24.6    156 edges     0     237,500
clock_tree          clock tree         -238      -5.2       +8.8     n/a           n/a   179,844
first_route         routed, GDS        -29.8     -0.258     +7.2     11 edges      0     179,844
port_buffers        routed, hand-off   +31.7     0          +10.4    16 edges      0     179,844
signoff_full        sign-off           +28.8     0          +11.3    16 edges      0     179,844
current_rtl         routed, hand-off   +25.6     0          +3.4     15 edges      0     179,719
four_lanes          sign-off           +42.9     0          -3.15    161 edges     0     183,713
global_route        routed             +10.5     0          +3.8     0 edges       0     183,713
hold_eco            ECO, timing        +33.9     0          +12.8    0 edges       0     183,713
release_1_1         sign-off           +41.6     0          +12.5    0 edges       0     183,713
handoff_1_1         hand-off views     +31.8     0          +12.0    0 edges       0     183,713
drc_v1s3            ECO, deck          n/a       n/a        n/a      0 edges       0     183,713
release             sign-off           +33.9     0          +12.8    0 edges       0     183,713
power_1_1           release, power     n/a       n/a        +12.0    0 edges       0     183,713
drc_draws_1_1       release, deck      n/a       n/a        n/a      0 edges       0     183,713
release_1_1_1 R2    sign-off           +41.6     0          +12.5    0 edges       0     183,713
release_1_1_1 R3    release bars       +41.6     0          +12.5    0 edges       0     183,713
power_base_1_2      release, power     n/a       n/a        n/a      0 edges       0     183,713
hold_eco_1_2        ECO, timing        +31.8     0          +9.9     n/a           0     183,713
register_gating_1_2 synthesis, bench   +12 est   n/a        n/a      n/a           n/a   n/a
clock_power_1_2     gated SRAMs, power n/a       n/a        n/a      n/a           n/a   183,713
sram_gates_1_2 A1   routed, power      +1.9      0          +16.8    0 edges       0     183,713
sram_gates_1_2 T3   clock tree, GR     -27.7     -0.031     +9.0     9 edges       n/a   183,713
register_gating B   global route       +5.2      0          +4.3     6 edges       n/a   183,713
release_1_2 R4      sign-off, record   +20.0     0          +9.7     0 edges       0     183,713
release_1_2 R5      release bars       +20.0     0          +9.7     0 edges       0     183,713
hold_census_1_3     release, census    n/a       n/a        +5.6     n/a           n/a   183,713
tready_gap_1_3      release, port path +1.2      0          n/a      n/a           n/a   183,713
sram_alignment_1_3  trial m4, SRAM clk  n/a       n/a        n/a      n/a           n/a   183,713
window_cycles_1_3   bench, simulators  n/a       n/a        n/a      n/a           n/a   n/a
scan_order_1_3      ECO, census        +37.6     0          +5.1     0 edges       0     183,713
area_recovery M4    ECO (flow)         +7.8      0          +5.2     0 edges       0     183,713
area_recovery F1    sign-off, partial  +26.9     0          -3.7     0 edges       0     183,713
area_recovery F3    sign-off, partial  +21.1     0          +3.2     0 edges       0     183,713
release_1_3 R6      sign-off, record   +38.5     0          +4.8     0 edges       0     183,713
release_1_3 first   sign-off, stopped  n/a       n/a        n/a      n/a           n/a   183,713
release_1_3 R7      sign-off           +38.5     0          +4.8     0 edges       0     183,713
release_1_3 R8      release bars       +38.5     0          +4.8     0 edges       0     183,713
release_1_3 draws   release, deck      n/a       n/a        n/a      0 edges       0     183,713
release_1_4 L1      routed, flow       -13.2     -0.051     +4.0     0 edges       0     183,713
release_1_4 L2      routed, flow       +16.1     0          +8.0     0 edges       0     183,713
release_1_4 H4      hand-off, flow     +27.0     0          +8.0     0 edges       0     183,713
release_1_4 R9      sign-off, failed   +38.9     0          +4.6     0 edges       0     183,713
release_1_4 R11     sign-off, record   +38.9     0          +4.6     0 edges       0     183,713
release_1_4 R12     sign-off           +38.9     0          +4.6     0 edges       0     183,713
release_1_4 R13     release bars       +38.9     0          +4.6     0 edges       0     183,713
=================== ================== ========= ========== ======== ============= ===== =================

Records:

- ``standin_floorplan.rst``: first floorplan, grid and placement on a
  stand-in netlist, and the move of the M6 straps off the rows.
- ``floorplan_check.rst``: the floorplan check failing on a damaged DEF.
- ``rtl_trial.rst``: the first placement of the synthesized RTL.
- ``grid_drop.rst``: the static drop of that placement, the supply
  connection of the scan flops and the macro grid's halo.
- ``placed_netlist.rst``: the synthesized netlist through placement, and the
  target density of 0.8.
- ``rail_ends.rst``: extra M7 straps where a row end overhangs its last
  stack.
- ``clock_tree.rst``: the SRAM clocks on the register tree, and the fence
  that keeps the output queue beside its pins.
- ``first_route.rst``: the layer adjustments, the first routed block, the
  port buffers that closed timing, and the fill before detailed routing.
- ``signoff_full.rst``: the whole sign-off run, the stream script that lost
  the wires, the grid's V6 pitch, and the deck and LVS on the current RTL.
- ``lane_count.rst``: the cell counts behind ``LANES`` = 4 and what the
  choice costs in throughput.
- ``synthesis_ci.rst``: synthesis, equivalence of the placed netlist and the
  first CI runs.
- ``signoff_four_lanes.rst``: the whole sign-off run with ``--record`` on
  the four-lane block, its hold miss at FF and its stale pending rows.
- ``rtl_freeze.rst``: the commit, counts and outline at RTL freeze.
- ``global_route.rst``: the overflow along the output fence's east edge, the
  fence that now takes in the queue's logic, the M2 and M3 reserve and the
  route stage's overflow check.
- ``hold_eco.rst``: the stream inputs' hold miss at FF, the SDC read after
  the wires, the fast-corner hold repair and the ECO stage on the routed
  database.
- ``drc_v1s3.rst``: the V1 corner pairs at the rail stack ends, the V1
  keep-outs of the detailed route and four draws of the deck's windows.
- ``bench_closure.rst``: the state word watch and the bench's other
  watches, and the tests that answer the mutant survivors.
- ``release.rst``: ``make signoff`` on a clean checkout of release 1.0.
- ``state_word.rst``: the two designs of the lane's state word path for
  the four cycles from read to write-back, their cycle counts and cost.
- ``release_1_1.rst``: the route stage's overflow at lane 2's store channel
  with the new lane, the three changes tried and the density that closed it.
- ``report_gap.rst``: why the flow's final report reads setup at SS 14 ps
  below sign-off on the release 1.0 layout.
- ``handoff_1_1.rst``: the hand-off views of release 1.1 committed in
  ``views/``, the line that names their generator, two builds compared, the
  rebuilt check of sign-off and the layout stages that the thread count
  reran.
- ``power_1_1.rst``: release 1.1's power at TT by group, kind and threshold
  voltage flavour against sign-off's total, and the hold ECO's cells split by
  the slack of their endpoints before the ECO.
- ``drc_draws_1_1.rst``: five deck draws on the release 1.1 layout: a
  first start stopped after windows 0 to 49, and the finished draws, 874
  distinct windows with no marker beyond the stock classes.
- ``release_1_1_1.rst``: ``make signoff`` on a clean checkout of release
  1.1.1 (R2), the release bars on its build (R3), the hand-over files'
  hashes, the CI trial, and the starts that ended without a verdict.
- ``power_baseline_1_2.rst``: sign-off's power on release 1.1.1's layout in
  the workload's throughput window, by group and kind against the whole run,
  and each SRAM group's access duty and clock power.
- ``release_1_2.rst``: release 1.2's recording sign-off run (R4), its clean
  checkout run with the release bars (R5), the deck draws and the CI trial.
- ``sram_gates_1_2.rst``: the SRAM clock gates on the layout (A1), sign-off's
  power on it in the throughput window, the enables' timing, the hold
  buffers of the later SRAM clocks, and three dropped trials (T1 to T3) of
  clocking the gated macros earlier.
- ``hold_eco_1_2.rst``: why the hold ECO padded endpoints that met its
  margin, the margin given to the repair as hold uncertainty, and the ECO on
  release 1.1.1's routed database with two buffers.
- ``register_gating_1_2.rst``: the registers behind clock gates and the
  ungated banks with the duty of their enables in the workload, and the four
  dispatcher banks gated on that report. Synthesis only, with the
  estimate's slack in the WNS column.
- ``clock_power_1_2.rst``: the clock network's power by tree level, part,
  clock gate and cell type on release 1.1.1's layout and on the layout with
  the SRAM clock gates, checked against the clock group of the power report.
- ``hold_census_1_3.rst``: release 1.2's hold buffers by the stage that
  inserted them and the class of the endpoints they pad, their endpoints'
  slack without and with them, the estimates' error at FF, the SLVT share by
  inserter and a picture of the buffers. The hold column is FF on the ECO
  stage's extraction.
- ``tready_gap_1_3.rst``: the worst ``m_axis_tready`` path at SS on release
  1.2's layout, +1.2 ps in the hand-off session and +21.7 ps in sign-off,
  split into reference pin, extraction and timer, and the figure that the
  top's budget can use. The WNS column holds the hand-off session's reading.
- ``sram_clock_alignment_1_3.rst``: each SRAM macro's clock arrival against
  the registers that write it, at SS and FF, on release 1.2 and on trial m4
  (gated macros on the tree), by group, the clock tree's levels with the
  reset synchronizers' branches, and the 30 ps window of ``make
  sram-clock-alignment``. No path is timed, so the slack columns are empty.
- ``window_cycles_1_3.rst``: why our simulator, the open simulator and
  sign-off's netlist runs put the workload's throughput window at other
  ``clk`` cycles (the bench's random ``tready``), the windows with the draws
  fixed, the power window that follows sign-off's own run, and a race in
  the bench's ring receiver.
- ``scan_order_1_3.rst``: the scan chains stitched clock gate by clock gate,
  which took the hold buffers at scan inputs from 1,486 to 82, and two
  trials that walk each chain clock leaf by clock leaf after the tree. The
  row is the committed order, with the flow's final reports in ``func``.
- ``area_recovery_1_3.rst``: the trials of release 1.3's area recovery,
  one measure at a time (M1 to F4), the M6 overflow at the inner lane
  stores' pin columns, sign-off's hold and slew findings on F1 and F3, and
  release 1.3's hold buffers by stage and class. The WNS and hold columns of
  M4 are the flow's final report, those of F1 and F3 sign-off's partial runs.
- ``release_1_3.rst``: release 1.3's recording run (R6), the first clean
  checkout runs, stopped by the machine's memory and by its shutdown with no
  verdict, the clean checkout runs R7 and R8, the deck draws and the CI
  trial.
- ``release_1_4.rst``: release 1.4's layouts (L1 with the route stage of
  release 1.3, which missed setup, L2 with hold repaired first on the global
  routes, and H4, the release's layout), the first clean checkout run R9,
  the recording run R11, the clean checkout run R12, the release bars
  (R13) and the CI trials. The rows of L1, L2 and H4 are the flow's final
  report, those of R9, R11, R12 and R13 sign-off's.
