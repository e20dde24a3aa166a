State word release: placement and route
=======================================

The netlist with the new state word path (commit 1b6c15b, 84,578 cells)
went through the unchanged flow in the working tree. Placement met timing
(+52.8 ps by the placement report, 7 gcell edges over their adjusted
capacity in the placement's global route, which allows them). The route
stage's global route then stopped on the overflow check:

::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: route.tcl, 51 global route overflow: 1 gcell edges over their adjusted capacity

The edge is a horizontal one at (193.8, 632.7) um. It lies 9 um north of
lane 2's store, whose pins face west into an 8 um channel, and 15 um west of
segment buffer 1. The 23 nets over it are lane 2's own (parser registers,
store read data, a repair buffer tree), and 153 of the instances in an
18 x 16 um box around it belong to lane 2. The lane's logic had packed at the
north end of its store's pin channel.

Three changes were placed and routed as far as the route stage's global
route, each in a scratch copy of the repository with the same netlist:

=========================================== =============== ===============
change                                      placement GR    route stage GR
=========================================== =============== ===============
none                                        7 edges         1 edge, stop
routability-driven global placement         7 edges         1 edge, stop
channel blockage past the macro's north end n/a             2 edges, stop
target density 0.75 instead of 0.8          26 edges        0 edges
=========================================== =============== ===============

The routability-driven placement gave a placement identical to the first,
since the placer's own congestion estimate stayed below its threshold. A
soft blockage over each channel's north end, 8 um for the lane stores and
4 um for the 2048x39 macros, moved the overflow to two other edges. At 0.75
the route stage's global route ends with no edge over capacity. The routed
block of that copy read, by the flow's own report before the hold ECO:

::

    slow setup wns 31.787 tns 0.000
    slow hold wns 6.345 tns 0.000
    fast setup wns 240.607 tns 0.000
    fast hold wns 1.700 tns 0.000
    router_violations 0
    edges_over_adjusted_capacity 0
    wire_length_um 985326

Release 1.0 read +19.7 ps setup at SS in the same report. The target density
in ``flow/place.tcl`` is now 0.75; the scan stage's first placement, which
only orders the chains, stays at 0.8.

Sign-off
--------

The hold ECO on the routed block changed 84 cells and rerouted 164 nets,
with no router violation, and the final reports read:

::

    slow setup wns 31.787 tns 0.000      (func)
    slow hold wns 29.057 tns 0.000
    fast hold wns 11.956 tns 0.000
    slow setup wns 5186.397 tns 0.000    (shift)
    wrote build/layout/final.def sha256=4f46cf768d10bb14acb96a3bb3a4e7403f174f211270e1848437181488350193

Three sign-off runs followed, each on a clean clone beside the project
folder, so the lock was judged, with the layout above (the same ``final.def``
hash each time).

1. ``make signoff`` at commit bf917ab. Its sign-off run passed 23 checks,
   the lock among them, up to the static drop, and was then stopped: the
   recorded figures in ``runs/signoff.csv`` were still those of release 1.0,
   and the workload's throughput (962 against 1,006) and worst segment
   (9,072 against 8,579) lie more than 2% from them, so the record check
   could only fail.
2. ``signoff run signoff/idc.toml --record --only bench,power,slack`` on the
   same build, from a clone of the same commit. It passed the three checks
   and wrote six figures (``SIGNOFF PARTIAL``, as a partial run prints):

   ::

       figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9072 power_mw=283.77
         period_ns=0.952 setup_slack_ns=0.041643 hold_slack_ns=0.012515

   The other figures of the file (cell counts, areas, wire length, endpoint
   and exception counts) are still release 1.0's and were left to the
   record check of the next run.
3. ``make signoff SIGNOFF_FLAGS=--release`` at commit b28c9ca, which holds
   the renewed figures. Its sign-off run is ``signoff run signoff/idc.toml
   -j 8 --out build/signoff/idc --release``, the release bars, and nothing
   else ran on the machine from the start of the build to the end of our own
   checks (about two hours). It rebuilt the same ``final.def`` (same hash as
   above) and printed:

   ::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  bench        16 of 16 items passed, 894 s
       PASS  slack        42 of 42 items passed, 1168 s
       PASS  mutants      2 of 2 items passed, 4589 s
       PASS  drc          3 of 3 items passed, 4782 s
       PASS  record       17 of 17 items passed, 0 s
       figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9072 synth_cells=84548
         die_area_um2=1.8371e+05 core_area_um2=1.793e+05 cell_area_um2=14961 wire_length_um=9.843e+05
         power_mw=283.77 period_ns=0.952 setup_slack_ns=0.041643 hold_slack_ns=0.012515
       SIGNOFF PASS idc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       scan shift: 16 of 16 chains pass
       rtl: XPROP PASS
       netlist: XPROP PASS
       27 passed, 0 failed        (floorplan check)
       24 passed, 0 failed        (target check)
       FIGURE state_word_cycles 4
       make signoff exit 0

   With an empty ``signoff/pending`` the release bars leave nothing open.
   The report's verdict is ``PASS`` with ``release`` true.

=============================== ============== ==============
figure                          release 1.0    release 1.1
=============================== ============== ==============
setup, func at SS               +33.9 ps       +41.6 ps
hold at SS, at FF               +33.6, +12.8   +34.4, +12.5 ps
setup, shift at SS              +5.29 ns       +5.18 ns
static drop, VDD and VSS        2.41%, 2.06%   2.42%, 2.21%
power at TT                     283.5 mW       283.8 mW
wire length                     985 mm         984 mm
synthesized cells               84,266         84,548
cell area                       14,925 um2     14,961 um2
SLVT share                      7.1%           7.3%
coverage, lines and branches    99.5%, 98.6%   99.5%, 98.6%
mutants, all and control        26/30, 20/20   26/30, 18/20
workload pixels per 1,000       1,006          962
worst segment                   8,579          9,072
state word read to write-back   35             4
=============================== ============== ==============

The worst setup path at SS is now ``item_length[1]`` to ``item_option[1]``
in lane 2's parser, the element description that the bit window decides,
at +41.6 ps, against ``skip_bits[4]`` to ``window[55]`` in lane 1 at
+33.9 ps in release 1.0, so the bit window loop did not lengthen. Hold at
FF is set by ``s_axis_tuser[6]`` into the dispatcher, as before.

The mutants draw of release 1.1 left 0, 1, 23 and 26 in the all-modules
draw, the same four as release 1.0's, and 90 and 100 in the control draw.
Mutant 90 (``u_dispatcher.free_write[2]`` inverted) was caught by
``workload`` in release 1.0 and survives now that the lanes' timing moved.
Mutant 100 inverts the flag that tells a stage-4 visit that a checkpoint
has written fresh bits. No test kills either yet; both bars are met.

Not run: other draws of the deck's windows on this layout, the hand-off
model comparison tables of the integration notes (the views were rebuilt
and ``make handoff``'s own checks passed), and the bench's watches on a
netlist.

CI on a clean clone of commit b28c9ca, with an empty home folder, ran
``bash .ci/run`` to its end in 1,203 s: ``14 passed, 0 failed``.
