Sign-off of release 1.4
=======================

Release 1.4 mends three faults of the RTL of release 1.3 and is laid out
anew. The transform's column took a line store slot that the image never
wrote as the outer tap and bottom mirror of the top pass in a level of one
row pair, so an image closed after its first strip came out wrong in rows 1
to 7. STATUS.BUSY left out the band store slots that the gather had partly
written, so it read 0 while the first segments of an open image waited for
the rest of their strip. The top gated the ring handshake outputs with a
synchronizer of its own, which could release one ``ring_clk`` edge before
the node's and let the previous node retire a byte that the node, still in
reset, ignored. Each mend has a test that failed on release 1.3's RTL
(commit a4f98cf) and passes now (verification document, "Unit benches and
top-level cases").

Release 1.4 is commit c4992d1, the design of commit 2d9203f with the locked
testbench that reads STATUS.BUSY during an image's first segment. ``make
signoff`` passed on a clean checkout of 2d9203f (R12), and the release bars
on a clean checkout of c4992d1 (R13).

Layouts
-------

The layout is deterministic at a fixed thread count, and release 1.3's flow
on commit a4f98cf rebuilt its ``final.def`` (sha256 b4b0f282...) in the
project folder. The same flow on the mended RTL gave a different layout
whose setup failed, and the route stage was changed before the layout of the
release. The table gives the flow's own slack at SS (setup) and FF (hold) in
ps, after each stage:

================================= ========== ============ ======== =========== ===========
Layout                            clock tree global route detailed final setup final hold
                                             repaired     route    at SS       at FF
================================= ========== ============ ======== =========== ===========
release 1.3 (a4f98cf), rebuilt    +7.2       +22.6        +37.4    +37.2       +8.1
L1: transform and ring mends      +0.05      -38.3        -13.3    -13.2       +4.0
L2: L1, hold repaired first       +0.05      +25.4        +28.1    +16.1       +8.0
H4: L2 with the gather's BUSY     +1.8       +26.0        +27.0    +27.0       +8.0
================================= ========== ============ ======== =========== ===========

In L1 the worst paths ran from the lanes' parsers into their stores' write
data behind two or three hold buffers. The setup repair on the global routes
had reached +12.8 ps, but the router took its whole result back because
ends at the fast corner still missed hold there (worst -13.6 ps at
``g_lane[1].u_lane.current[6]``), and the stage ended at -38.3 ps. On L1's
clock tree database, with hold repaired before the setup repair and once
more after it, the stage ended at +25.4 ps (L2; with setup repaired twice
instead, +22.0 ps). Commit 1ea5939 makes that the route stage's order, and
``tools/README.rst`` keeps the router's log lines. The extra round of hold
repair adds hold buffers: H4 has 3,000 against release 1.3's 2,245. In L2 the
worst final path was ``s_axis_tuser[2]`` to the dispatcher's
``words_needed[9]``, with two hold buffers from the ECO.

H4 is the layout of the release, built in the project folder by ``make eco``
and ``make views`` at the tree of commit b8c2d61, whose views and picture it
committed. The hold ECO changed 454 cells and rerouted 865 nets with no router
violation, and the hand-off's views check and model check passed. The pins
moved along both edges, so every committed view changed.

First clean checkout run (R9)
-----------------------------

We cloned commit b8c2d61 into a folder beside the project folder, linked its
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``
from 23:21:56 to 00:21:00 (59:04 wall, peak resident memory 16.7 GB, exit
2), with the CI trial of the same commit beside it. Synthesis and the layout
rebuilt H4's layout, and the views equal the committed ones (``rebuilt``, 10
of 10). Sign-off ended in

::

    FAIL  mutants      1 of 2 items passed, 2405 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 11 (all): rtl/idc_top.sv:288: 'dispatcher_busy || (|lane_busy) || gather_busy' stuck at 0, in the logic of u_status.busy
    PASS  rtl          7 of 7 items passed, 3102 s
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 364, recorded as 372 (within 0.02)
            fail wire_length_um: 9.5191e+05, recorded as 9.9024e+05 (within 1.98e+04)
    SIGNOFF FAIL idc (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, levels, faults

Mutant 11 is new in the draw, since the mend changed the text of the BUSY
expression. It leaves only the transform's term in BUSY, and the testbench
never reads STATUS while only the dispatcher, the lanes or the gather hold
work, so it survived, with the four survivors of every release (0, 1, 23 and
26). The two top-level cases that reach it without looking inside the design
now stand as a port-only bench of our own, which sign-off runs for coverage
and mutants (commit ea423f8). There ``signoff run signoff/idc.toml --only
mutants`` caught mutant 11 by ``case=busy_gather`` and read 26 of 30 (86.7%)
and 20 of 20 in control logic, with the note that the testbench alone reads
83.3%, which is what binds at a release. The extra bench was seen to fail on
a copy of the RTL without the gather's BUSY term (``STATUS 00000000 with
strip 0 partly gathered, BUSY 0``).

The new layout has 3.9% less wire than release 1.3's and 364 excepted
endpoints against 372, beyond the record's 2%, so ``runs/signoff.csv`` was
written anew (R11 below). Every other check passed, and so did our own:
scan shift 16 of 16 chains, XPROP in the RTL and the netlist, the floorplan
and target checks (27 passed, 0 failed each), the bench's twelve runs with
every watch, and ``FIGURE state_word_cycles 4``.

A second clean run of commit 9a21f75, with the extra bench, was stopped by
hand after synthesis, once R9's record check had shown that it would fail the
same way.

Recording run (R11)
-------------------

R11 ran in the project folder at commit 82dbd12, on the build of H4 (whose
layout R9 had rebuilt), from 00:39:14 to 00:59:17 (20:03 wall, peak resident
memory 9.6 GB, exit 0), beside the CI trial:

::

    signoff run signoff/idc.toml --record --only bench,placement,size,routing,power,ir,slack,electrical,clocks,exceptions,constrained,sdc,corners,parasitics,structure,macros,grid,goals -j 8 --out build/signoff/record

It printed

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=83988 die_area_um2=1.8371e+05
    core_area_um2=1.793e+05 cell_area_um2=13479 wire_length_um=9.5191e+05 power_mw=215.66 period_ns=0.952
    setup_slack_ns=0.038926 hold_slack_ns=0.004613 timed_endpoints=65598 exceptions=20 excepted_endpoints=364 max_delays_ns=10.952
    SIGNOFF PARTIAL idc (not signed off): 18 passed; not applicable: record; not run: lock, design, coverage, mutants,
    gatesim, equiv, rtl, crossings, frozen, antenna, drc, lvs, rebuilt, levels, faults

and its figures equal R9's. Commit 2d9203f holds the file it wrote.

==================== ============ ============
figure               release 1.3  release 1.4
==================== ============ ============
cell area (um2)      13,607.3     13,478.8
wire length (um)     990,241      951,908
setup at SS (ps)     +38.5        +38.9
hold at FF (ps)      +4.8         +4.6
power (mW)           215.889      215.657
synthesized cells    85,243       83,988
timed endpoints      65,604       65,598
excepted endpoints   372          364
==================== ============ ============

Clean checkout run (R12)
------------------------

We cloned commit 2d9203f into a folder beside the project folder, linked its
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``
from 01:04:45 to 01:54:03 (49:18 wall, peak resident memory 16.8 GB, exit
0), alone on the machine. Synthesis and the layout rebuilt H4's layout: the
``final.def`` has sha256 19a904c9..., that of H4 and R9. Sign-off ended in

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 2145 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=83988 die_area_um2=1.8371e+05
    core_area_um2=1.793e+05 cell_area_um2=13479 wire_length_um=9.5191e+05 power_mw=215.66 period_ns=0.952
    setup_slack_ns=0.038926 hold_slack_ns=0.004613 timed_endpoints=65598 exceptions=20 excepted_endpoints=364 max_delays_ns=10.952
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` false. The other figures of its report:

=============================== ===================================================
figure                          R12
=============================== ===================================================
coverage, lines and branches    99.51% (2,437 of 2,449), 98.38% (1,093 of 1,111)
mutants, all and control        26 of 30 (survivors 0, 1, 23 and 26), 20 of 20
mutant 11                       caught by ``idc_extra_tb.case=busy_gather`` alone
control mutants 90 and 100      caught by ``lossless`` and ``mixed``
DRC                             0 markers beyond the 17 stock rules, 271,027 in them
LVS                             0 shorts, 0 of 96,786 nets open, 300 port labels
netlist against RTL             87 of 87 outputs, 15,122 of 15,171 next states proved
bench simulation time           28.1 s for the twelve runs
=============================== ===================================================

The netlist comparison leaves 49 compare points of the lane parsers'
``chunk_size`` registers to 20,000 random cycles, as sign-off's note says;
they are not proved. Our own checks in the same run passed: ``scan shift:
16 of 16 chains pass``, ``XPROP PASS`` in the RTL and the netlist, the
floorplan check and the target check with 27 passed and 0 failed each, the
bench's twelve runs with every watch, and ``FIGURE state_word_cycles 4``.

The release bars were not run in R12. At a release sign-off counts the
testbench alone for coverage and mutants, and its own note reads 83.3% of
the all-modules draw there, under the 85% bar, so the mutant check would
have failed on commit 2d9203f; R13 below ran them with the testbench that
reads STATUS.BUSY during the first segment.
The seeded deck draws and the hold census were not run on this layout.
``make sram-clock-alignment`` on H4's final database and hand-off SPEF
failed for band store macros 12 (-36.4 ps) and 4 (-34.3 ps) at SS against
its 30 ps window, as on release 1.3's layout.

Release bars (R13)
------------------

Commit c4992d1 takes the locked testbench, whose ``ring`` run now waits for
the first input beat of the first image, reads STATUS, checks that no output
beat has left by the time of the snapshot, and checks BUSY = 1. Its other
changes after 2d9203f are documents; RTL, constraints, flow and views are
those of 2d9203f. We cloned commit c4992d1 into a folder beside the project
folder, linked its ``build/`` to an empty folder under ``/var/cache`` and ran

::

    /usr/bin/time -v make signoff SIGNOFF_FLAGS=--release SIGNOFF_DIR=build/signoff/release

from 03:16:19 to 04:10:33 (54:14 wall, peak resident memory 16.7 GB, exit
0), with the CI trial of the same commit beside it until 03:29. Synthesis
and the layout rebuilt H4's layout (``final.def`` sha256 19a904c9...).
Sign-off ended in

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 601 s
    PASS  coverage     3 of 3 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 2339 s
    PASS  drc          3 of 3 items passed, 2447 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=83988 die_area_um2=1.8371e+05
    core_area_um2=1.793e+05 cell_area_um2=13479 wire_length_um=9.5191e+05 power_mw=215.66 period_ns=0.952
    setup_slack_ns=0.038926 hold_slack_ns=0.004613 timed_endpoints=65598 exceptions=20 excepted_endpoints=364 max_delays_ns=10.952
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` true. Every recorded figure equals R12's. The
figures that count the testbench alone:

=============================== ===================================================
figure                          R13
=============================== ===================================================
coverage, lines and branches    99.51% (2,437 of 2,449), 98.29% (1,092 of 1,111)
mutants, all and control        26 of 30 (survivors 0, 1, 23 and 26), 20 of 20
mutant 11                       caught by ``ring``
DRC                             0 markers beyond the 17 stock rules, 271,027 in them
LVS                             0 shorts, 0 of 96,786 nets open, 300 port labels
netlist against RTL             87 of 87 outputs, 15,122 of 15,171 next states proved
bench simulation time           30.6 s for the twelve runs
=============================== ===================================================

Our own checks in the same run passed: ``scan shift: 16 of 16 chains
pass``, ``XPROP PASS`` in the RTL and the netlist, the floorplan check and
the target check with 27 passed and 0 failed each, the bench's twelve runs
with every watch, and ``FIGURE state_word_cycles 4``. ``signoff/pending``
holds the project's two rows ``tready_draws`` and ``ring_receive_race``,
which name no check that failed.

CI trials
---------

``.ci/run`` on clean clones with an empty HOME:

========= ======================== ============================ =========================
commit    when                     result                       note
========= ======================== ============================ =========================
b8c2d61   from 23:22, beside R9    14 passed, 1 failed          mutants, 25 of 30; wall
                                                                time not kept
82dbd12   00:39:19 to 00:52:13     15 passed, 0 failed          beside R11
bf5648c   02:13:37 to 02:24:11     15 passed, 0 failed          alone on the machine
c4992d1   03:16:59 to 03:29:35     15 passed, 0 failed          beside R13; mutant 11
                                                                caught by ``ring``
94d570a   04:11:48 to 04:23:31     15 passed, 0 failed          alone on the machine
========= ======================== ============================ =========================

The first trial's mutant check failed as R9's did, before the extra bench.
Two earlier starts of it were stopped by hand within a minute, one with the
machine's environment cleared and one that shared its clone folder with the
first; they judged nothing.
