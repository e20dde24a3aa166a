Sign-off of release 1.3
=======================

Release 1.3 is commit 97ad060. It holds the flow changes of the area recovery
(record "Area recovery of release 1.3"), the dispatcher's four register
gates, the hand-off views rebuilt on its layout and the ``runs/signoff.csv``
of run R6. Its layout is the one that ``make synth eco`` builds at commit
67ed22f, with ``final.def`` of sha256 b4b0f282..., and every run below
rebuilt or read that layout.

Recording run (R6)
------------------

The recorded figures moved well beyond 2% (cell area, hold slack, power), so
the file was written anew before the clean runs. R6 ran in the project
folder at commit eab4280, whose RTL, flow and views equal those of 97ad060, on
the build of ``make synth eco`` and ``make views``, with the deck draws of
seeds 1 and 2 beside it:

::

    signoff run signoff/idc.toml --record --only bench,placement,size,routing,power,ir,slack,electrical,clocks,exceptions,constrained,sdc,corners,parasitics,structure,macros,grid,goals -j 8 --out build/signoff/record

It took 39:52 wall with a peak resident memory of 10.0 GB and printed:

::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=85243 die_area_um2=1.8371e+05
    core_area_um2=1.793e+05 cell_area_um2=13607 wire_length_um=9.9024e+05 power_mw=215.89 period_ns=0.952
    setup_slack_ns=0.038516 hold_slack_ns=0.004846 timed_endpoints=65604 exceptions=20 excepted_endpoints=372 max_delays_ns=10.952
    SIGNOFF PARTIAL idc (not signed off): 18 passed; not applicable: record; not run: lock, design, coverage, mutants,
    gatesim, equiv, rtl, crossings, frozen, antenna, drc, lvs, rebuilt, levels, faults

Before it, our own checks passed on the same layout in the project folder:
scan shift 16 of 16 chains, XPROP on the RTL and the netlist, the floorplan
check 27 of 27, the target check 27 of 27 (11 register gates, 30 SRAM gates
traced through the tree's buffers), the equivalence of the placed netlist
with the RTL (exit 0), the early sign-off checks, ``make check-placed`` and
the CI's routed checks, and ``make bench`` (12 runs, state word 4 cycles).

Clean checkout runs (R7, R8)
----------------------------

First attempts
~~~~~~~~~~~~~~

Two clean checkouts of commit 590123a, whose files other than the
documents equal 97ad060's, first ran a plain ``make signoff`` and ``make
signoff SIGNOFF_FLAGS=--release`` side by side, with the CI trial beside
them. About 05:40 the machine ran out of memory while both sign-off runs
built their simulations, and the kernel stopped both; neither printed a
verdict. A second start of the release run alone, from 05:51, ended when
the machine was shut down, again with no verdict. Two full sign-off runs
need more than the machine's 47 GB at their simulators' compile steps, so
the runs below ran one after the other, with only the deck draws and the CI
trial beside them.

R7: make signoff, clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned commit 97ad060 into a folder beside the project folder, linked its
``build/`` to an empty folder under ``/var/cache``, and ran ``make signoff``
from 06:15:11 to 07:55:46 (1:40:35 wall, exit 0; its memory was not
measured). Synthesis and the layout took eight minutes and rebuilt release
1.3's layout: the ``final.def`` has sha256 b4b0f282..., that of R6. The
views that ``make handoff`` built equal the committed ones in ``views/``
byte for byte (LEF, the three Liberty files and the six SDC files, compared
with ``cmp``), and ``signoff lock`` passed in the project folder
(``LOCK PASS``, 0 of 40 locked files missing or changed). Sign-off ended in

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 933 s
    PASS  coverage     3 of 3 items passed, 1365 s
    PASS  power        4 of 4 items passed, 2054 s
    PASS  mutants      2 of 2 items passed, 3643 s
    PASS  drc          3 of 3 items passed, 3769 s
    PASS  rtl          7 of 7 items passed, 5406 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=85243 die_area_um2=1.8371e+05
    core_area_um2=1.793e+05 cell_area_um2=13607 wire_length_um=9.9024e+05 power_mw=215.89 period_ns=0.952
    setup_slack_ns=0.038516 hold_slack_ns=0.004846 timed_endpoints=65604 exceptions=20 excepted_endpoints=372 max_delays_ns=10.952
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` false, as the run was not asked for the
release bars. Every recorded figure equals R6's (the ``record`` check
compares them with ``runs/signoff.csv``). The other figures of its report:

=============================== ===================================================
figure                          R7
=============================== ===================================================
coverage, lines and branches    99.51% (2,437 of 2,449), 98.38% (1,091 of 1,109)
mutants, all and control        26 of 30 (survivors 0, 1, 23 and 26), 20 of 20
control mutants 90 and 100      caught by ``lossless`` and ``mixed``
DRC                             0 markers beyond the 17 stock rules, 268,562 in them
LVS                             0 shorts, 0 of 97,050 nets open, 300 port labels
netlist against RTL             87 of 87 outputs, 15,126 of 15,173 next states proved
bench simulation time           39.2 s for the twelve runs
=============================== ===================================================

The netlist comparison leaves 47 compare points of the lane parsers'
``chunk_size`` registers to 20,000 random cycles, as sign-off's note says;
they are not proved. Our own checks in the same run passed: ``scan shift:
16 of 16 chains pass``, ``XPROP PASS`` in the RTL and the netlist, the
floorplan check and the target check with 27 passed and 0 failed each, the
bench's twelve runs with every watch, and ``FIGURE state_word_cycles 4``.

R8: the release bars
~~~~~~~~~~~~~~~~~~~~

After R7, in the same checkout and on its build, we ran

::

    /usr/bin/time -v make signoff SIGNOFF_FLAGS=--release SIGNOFF_DIR=build/signoff/release

from 07:56:06 to 09:19:52 (wall 1:23:46, peak resident memory 16.2 GB, exit
0), with the CI trial beside it until 08:17. Synthesis, the layout and the
views were up to date, so the run was sign-off with the release bars and our
own checks. Sign-off ended in

::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 3885 s
    PASS  rtl          7 of 7 items passed, 4931 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=13607 ... power_mw=215.89 period_ns=0.952 setup_slack_ns=0.038516 hold_slack_ns=0.004846 ...
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` true and ``cell_area_um2`` 13,607.27. Every
figure equals R7's. ``signoff/pending`` holds the two rows of the bench's
findings (``tready_draws`` and ``ring_receive_race``), which name no
check that failed; the release bars passed with them. The floorplan and
target checks ran again and passed (27 passed, 0 failed each); the scan
shift, the XPROP check and our bench found their inputs unchanged since R7
and did not run again, so R8's pass of them stands on R7's runs.

Deck draws
----------

Sign-off's DRC deck reads a draw of 368 of the die's 1,840 windows. Beside
R7's default draw, two seeded draws ran on the project folder's build of
the same layout (``make handoff`` at 97ad060, ``final.def`` sha256
b4b0f282...), at three jobs each, from 06:24, beside R7:

::

    /usr/bin/time -v signoff run signoff/idc.toml --only drc -j 3 --seed N --out build/drc-N    (N = 1, 2)
    make drc-draws DRC_DRAWS="default=<R7's build>/signoff/idc seed1=build/drc-1 seed2=build/drc-2" \
        DRC_DRAW_LOGS="default=<R7's console log> seed1=<seed 1's log> seed2=<seed 2's log>"

======== ======== ========= ============ ========== ======== =====================
Draw     Windows  With M2   Read to end  Wall       Memory   Markers beyond stock
======== ======== ========= ============ ========== ======== =====================
default  368      263       368          (in R7)    (in R7)  0 of 268,562
seed 1   368      278       368          1:14:34    3.00 GB  0 of 274,333
seed 2   368      285       368          1:14:52    3.00 GB  0 of 282,784
======== ======== ========= ============ ========== ======== =====================

All three passed, each with every marker in the 17 rules that stock blocks
break too. Their markers by rule:

================ ======== ======== ========
Rule             default  seed 1   seed 2
================ ======== ======== ========
V6.M7.AUX.2      73,777   73,913   76,891
V2.M3.AUX.2      61,017   63,583   66,299
V4.M5.AUX.2      53,932   54,351   56,733
V5.M6.AUX.2      35,926   37,505   37,826
M1.S.2           13,396   13,837   13,673
LIG.S.4-5        13,366   13,804   13,631
M5.W.2           10,287   10,312   10,768
M4.S.5           5,287    5,405    5,386
M5.S.5           1,256    1,252    1,264
LIG.LISD.S.7     96       134      88
M4.S.3           85       86       92
M4.S.4           61       58       60
V0.S.1           49       65       45
GATE.S.1         11       11       11
V1.S.4           8        8        8
GATE.ACTIVE.S.4  4        5        5
LIG.SDT.S.8      4        4        4
================ ======== ======== ========

Together the draws read 655 distinct windows, 403 of them with M2, and 176
windows were in every draw. The default draw's time and memory are those of
the whole of R7, whose console log gives none, so they are left out. The
other 1,185 windows were not read on release 1.3's layout.

CI trial
--------

``.ci/run`` on a clean clone of commit 97ad060, with an empty ``HOME`` and a
build folder of its own, from 07:56 to 08:17, beside the start of R8:
``14 passed, 0 failed`` in 20:48 wall, peak resident memory 3.2 GB. Again
on a clean clone of commit 47ff0f2, which adds R8's record, alone from
09:24 to 09:40: ``14 passed, 0 failed`` in 15:44 wall, 3.2 GB. The commits
after 97ad060 change only documents.

Not run
-------

R6 left out the checks that do not give a recorded figure, which R7 ran. R8
ran in R7's checkout on its build rather than in a second clean checkout,
since two full sign-off runs do not fit the machine's memory side by side.
The 1,185 windows outside the three deck draws were not read, and the SRAMs'
timing and power stay estimates.
