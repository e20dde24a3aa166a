Release 1.2: power recovery, signed off
=======================================

Release 1.2 puts a clock gate in front of each of the 30 SRAM macros,
enabled by the macro's access enable, takes sign-off's power over the
workload's throughput window, and lets the hold ECO repair only what hold
needs. The measures and their trials are in the records "Power baseline on
release 1.1.1 in the throughput window", "SRAM clock gates on the layout",
"Register clock gating for release 1.2", "Clock network power with the SRAM
clock gates" and "Hold ECO without padding". This record holds the runs that
decided the release, on a machine with 15 cores and 47 GB.

R4: make signoff with --record
------------------------------

In the project folder at commit bf61b69, with the layout of the RTL and flow
of 114f691 already built and its views committed, we ran

::

    /usr/bin/time -v make signoff SIGNOFF_FLAGS=--record

from 22:40 to 00:15 (wall 1:34:36, peak resident memory 17.4 GB, exit 0).
The synthesis and layout stages were up to date, so the run was sign-off and
our own checks. From 22:40 the two seeded deck draws below ran beside it on
the same build. Sign-off ended in

::

    SIGNOFF PASS idc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

and wrote the ``runs/signoff.csv`` of commit a15462f. Its figures:

=============================== ================ ================
figure                          release 1.1.1 R2 R4
=============================== ================ ================
setup at SS, ``func``           +41.6 ps         +20.0 ps
hold at SS, FF                  +34.4, +12.5 ps  +26.3, +9.7 ps
setup at SS, ``shift``          +5.18 ns         +5.31 ns
power at TT                     283.7 mW (run)   218.5 mW (window)
IR drop, VDD and VSS            2.42%, 2.21%     1.34%, 1.17%
cell area                       14,925 um2       15,987 um2
wire length                     985,366 um       1,028,527 um
synthesized cells               84,266           84,111
SLVT share (own check)          7.3%             10.4%
coverage, lines and branches    99.5%, 98.6%     99.5%, 98.6%
mutants, all and control        26/30, 20/20     26/30, 20/20
throughput, worst segment       962, 9,070       962, 9,070
bench time                      53 s             53 s
=============================== ================ ================

The worst setup path at SS runs from ``g_lane[1].u_lane.u_parser.in_stage[2]``
to the address of lane 1's store SRAM, whose capture clock comes through the
SRAM's gate, with eight hold buffers on it (+20.0 ps). The next ones end in
the transform's column taps (+20.4 ps) and at ``head_pixel[27]`` from
``m_axis_tready`` (+21.7 ps). The eight buffers on the first path are
there for the SRAM's hold, which its later clock makes longer (record "SRAM
clock gates on the layout"); the path itself was not broken down further. Power was counted from 97,174 to 291,708 ns of the
run's 368,858 ns. The mutant draw left the same four survivors as release
1.1.1 (0, 1, 23 and 26), and caught control mutants 90 with ``lossless``
and 100 with ``mixed``. The drop fell with the power. The SLVT share rose
from 7.3% to 10.4%, which we did not break down.

The hold ECO on R4's routed database found no endpoint under its margin and
changed no cell, where the ECO of release 1.1.1 had changed 190 cells on the
same database (layout A1 of the record "SRAM clock gates on the layout"):

::

    eco: 0 cells new or changed, 0 nets to route again

Our own checks in the same run passed: ``scan shift: 16 of 16 chains pass``,
``XPROP PASS`` in the RTL and the netlist, the floorplan check (27 passed,
0 failed), the target check (27 passed, 0 failed, with the 30 SRAM gates each
on one macro clock pin and a tie-low test enable), the bench's twelve runs
with every watch including the SRAM gate watch, and ``FIGURE
state_word_cycles 4``.

Deck draws
----------

Sign-off's DRC deck reads a draw of 368 of the die's 1,840 windows. Beside
R4's default draw, two seeded draws ran on R4's build (the layout of 114f691,
``final.def`` sha256 6e722515...), at two jobs each, from 22:40:

::

    /usr/bin/time -v signoff run signoff/idc.toml --only drc -j 2 --seed N --out build/drc-N    (N = 1, 2)
    make drc-draws DRC_DRAWS="default=build/signoff/idc seed1=build/drc-1 seed2=build/drc-2" \
        DRC_DRAW_LOGS="default=<R4's console log> seed1=<seed 1's log> seed2=<seed 2's log>"

======== ======== ========= ============ ========== ======== =====================
Draw     Windows  With M2   Read to end  Wall       Memory   Markers beyond stock
======== ======== ========= ============ ========== ======== =====================
default  368      274       368          (in R4)    (in R4)  0 of 284,867
seed 1   368      282       368          2:03:12    3.36 GB  0 of 285,330
seed 2   368      286       368          2:06:27    3.36 GB  0 of 294,721
======== ======== ========= ============ ========== ======== =====================

All three passed, with every marker in the 17 rules that stock blocks break
too. Together they read 648 distinct windows, 408 of them with M2, and 179
windows were in every draw. The largest classes are the same in each draw
(V6.M7.AUX.2, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, then M1.S.2 and
LIG.S.4-5), with V1.S.4 at 8 to 16 markers. The default draw's time and
memory in the table of ``make drc-draws`` are those of the whole of R4,
which its console log gives, so they are left out here. The other 1,192
windows were not read on release 1.2's layout.

CI trial
--------

``.ci/run`` on a clean clone of commit dec7802, with an empty ``HOME`` and a
build folder of its own, beside R5 and the last half hour of the two seeded
draws, from about 00:20 to 00:49: ``14 passed, 0 failed`` in 29:01 wall, peak resident memory
3.5 GB.

R5: make signoff with the release bars, clean checkout
------------------------------------------------------

We cloned commit a15462f into a folder beside the project folder, linked its
``build/`` to an empty folder under ``/var/cache``, checked that its
``signoff/idc.limits.toml`` equals the locked copy, and ran

::

    /usr/bin/time -v make signoff SIGNOFF_FLAGS=--release

from 00:13 to 02:08 (wall 1:55:26, peak resident memory 17.2 GB, exit 0),
beside the seeded deck draws until 00:47 and the CI trial from 00:20 to
00:49. The build rebuilt R4's layout: its ``final.def`` has the same sha256
(6e7225155c4f18b6027d9ac0182b64b73fffaa0b7b04bf505769c5c4547decba), and
its GDS equals R4's once the date fields of the library and structure
headers are set aside. The views that ``make handoff`` built equal the
committed ones in ``views/`` byte for byte (LEF, the three Liberty files and
the six SDC files, compared with ``cmp``). Sign-off ended in

::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  power        4 of 4 items passed, 2816 s
            note: activity is counted from 97174 to 291708 ns of the run's 368858
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=218.48 period_ns=0.952 setup_slack_ns=0.020012 hold_slack_ns=0.009725 ...
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

with the report's ``release`` true and ``signoff/pending`` empty. Every
figure equals R4's. The mutant draw gave the same four survivors and caught
20 of 20 control mutants, 90 with ``lossless`` and 100 with ``mixed``. The
bench's twelve runs took 56 s in sign-off's count, over the 40 s that it
suggests. Our own checks passed as in R4: 16 of 16 chains shifted,
``XPROP PASS`` in both views, the floorplan and target checks with 27 passed
and 0 failed each, the bench's twelve runs with every watch, and ``FIGURE
state_word_cycles 4``.

Not run
-------

A plain ``make signoff`` without ``--release`` was not run on the clean
checkout, since R5 applies the same checks and the release bars in one run.
The 1,192 windows outside the three deck draws were not read, and the SRAMs'
timing and power stay estimates.
