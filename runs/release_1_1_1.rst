Release 1.1.1: sign-off from a clean checkout
=============================================

Release 1.1.1 is release 1.1's layout with its hand-off completed: the
committed views in ``views/`` with the ``[[rebuilt]]`` entries that compare
them, the integration notes on release 1.1's views, the claim watches of
mutants 0, 23 and 26, the cases that kill control mutants 90 and 100, the
shorter bench, and the power and hold ECO figures. The RTL and the scripts
and settings of the layout stages up to the GDS are release 1.1's (``git
diff b28c9ca 6dabe20`` touches no file under ``rtl/`` and, under
``flow/``, only the hand-off scripts and new report scripts). The runs
below are on commit
6dabe20, on a machine with 15 cores and 47 GB.

Runs that ended without a verdict
---------------------------------

Three earlier starts decided nothing and left no folder to read:

- ``make signoff`` on a clean checkout of commit 027fedc ended when the
  machine stopped, before the sign-off verdict, and a ``--release`` run
  started beside it in the same checkout had been stopped by the kernel for
  memory before that.
- ``make signoff`` on a clean checkout of commit 6dabe20 printed
  ``SIGNOFF PASS idc: 30 passed`` with every own check passing, and the
  ``--release`` run that followed it ended when the machine stopped, before
  its verdict. The machine's stop also emptied the build folders under
  ``/var/cache``, so that run's reports and logs are gone, and the run R2
  below repeats it from a new clean checkout of the same commit.

R2: make signoff
----------------

We cloned commit 6dabe20 into a folder beside the project folder, linked its
``build/`` to an empty folder under ``/var/cache``, checked that its
``signoff/idc.limits.toml`` equals the locked copy, and ran

::

    /usr/bin/time -v make signoff

from 14:54 to 16:34 (wall 1:39:30, peak resident memory 17.1 GB, exit 0).
Sign-off ran as ``signoff run signoff/idc.toml -j 8 --out
build/signoff/idc``. From 15:24 the four seeded deck draws of the record
"Deck draws on release 1.1" ran beside it on the same build, 8 jobs in all,
and from 14:54 to 15:16 a CI trial on another clone. The build rebuilt
release 1.1's layout:

::

    wrote build/layout/final.def sha256=4f46cf768d10bb14acb96a3bb3a4e7403f174f211270e1848437181488350193
    wrote build/layout/final.v sha256=a41ade60e818ac999f5607cd2e4be7116bafa240b83aaf20488fc3469f7078b7
    slow setup wns 31.787 tns 0.000      (func, the flow's final report)
    slow hold wns 29.057 tns 0.000
    fast hold wns 11.956 tns 0.000
    slow setup wns 5186.397 tns 0.000    (shift)

The ``final.def`` is the one release 1.1 signed off. The views that ``make
handoff`` built equal the committed ones in ``views/`` byte for byte (LEF,
the three Liberty files and the six SDC files, compared with ``cmp``).
Sign-off printed (excerpt):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 1168 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 1364 s
    PASS  coverage     3 of 3 items passed, 1566 s
    PASS  power        4 of 4 items passed, 2543 s
    PASS  ir           2 of 2 items passed, 2743 s
    PASS  mutants      2 of 2 items passed, 3854 s
    PASS  drc          3 of 3 items passed, 4042 s
            note: the deck ran on 368 of the die's 1840 windows; --seed draws others
            note: 269627 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 5043 s
            note: not a full proof: 56 of 47962 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

and our own checks after it:

::

    scan shift: 16 of 16 chains pass       (11 chains of 1,003, 4 of 1,004, 86 on ring_clk)
    rtl: XPROP PASS
    netlist: XPROP PASS
    27 passed, 0 failed                    (floorplan check)
    24 passed, 0 failed                    (target check)
    pass +test=workload ... pass +test=mixed   (own bench with watches, 12 of 12)
    FIGURE state_word_cycles 4
    make exit 0

``signoff/pending`` is empty. With the lock judged and ``[[rebuilt]]``
judged, 30 checks passed, against 29 in release 1.1's run, where
``rebuilt`` had nothing to compare.

Figures of R2's report (``build/signoff/idc/report.json``):

=============================== ============== ==============
figure                          release 1.1    R2 (6dabe20)
=============================== ============== ==============
setup, func at SS               +41.6 ps       +41.6 ps
hold at SS, at FF               +34.4, +12.5   +34.4, +12.5 ps
setup, shift at SS              +5.18 ns       +5.18 ns
static drop, VDD and VSS        2.42%, 2.21%   2.42%, 2.21%
power at TT                     283.8 mW       283.7 mW
wire length                     984 mm         984 mm
synthesized cells               84,548         84,548
SLVT share                      7.3%           7.3%
coverage, lines and branches    99.5%, 98.6%   99.5%, 98.6%
mutants, all and control        26/30, 18/20   26/30, 20/20
bench runs, sign-off's time     59 s           53 s
workload pixels per 1,000       962            962
worst segment                   9,072          9,070
=============================== ============== ==============

The layout is the same, so timing, drop, wire length and counts are the
same, and the power's 0.1 mW less comes from the workload's activity, which
the shorter bench changed (commit a3fb6be, a flat fill for the workload).
The worst segment is 9,070 cycles, since the flat strip 6 now borders the slowest segment in strip 7 (verification
document, "Results"). Control mutants 90 and 100 are caught, by
``lossless`` and ``mixed``, so the control draw reads 20 of 20; the
all-modules draw leaves 0, 1, 23 and 26, as before. The bench's twelve runs
took 53 s in sign-off's count, with the CI trial beside them for part of that time, and stay
above the 40 s that sign-off asks for.

Hand-over files
---------------

The files of ``build/handoff`` that are not committed, from R2:

::

    12b35dedb9e0fcfc717485c8396f1abea4ddb67a3c761e1702c5dfce0ea96e6d  idc_top.odb
    4f46cf768d10bb14acb96a3bb3a4e7403f174f211270e1848437181488350193  idc_top.def
    c7d4e3c6afdc383e346236473f7a8a27f289b8329f7ceaba2c62923f616411d9  idc_top.gds
    93c06c1cd36a58431c20ddbed3f79276f59bb91593e5db64de1cfa4308d93f8a  idc_top.v
    8bfc6ca3a1e42d1f2e1271ead1fed11ff2764c14a96028033f1661122314c744  idc_top_SS.spef
    b7c4dfc7e99658463264baa6a715f4570db4bb666fc93a31f7dcd30f94237936  idc_top_TT.spef
    6c394d832b084a10c0c8af1ccdabec61ea9c4139bec911e9a85d555a13b7f609  idc_top_FF.spef

The DEF equals ``build/layout/final.def``. The netlist ``idc_top.v`` holds
the scan chains and is ``final.v`` without its 208,440 ``FILLER_*``
instances of decap and filler cells: ``diff`` of the two shows nothing but
those lines, added in ``final.v``.

R3: the release bars
--------------------

On R2's build, once ``make signoff`` had ended, we ran the release bars in
the same checkout:

::

    /usr/bin/time -v signoff run signoff/idc.toml --release -j 8 --out build/signoff/release

from 16:46 to 18:42 (wall 1:56:25, peak resident memory 16.9 GB, exit 0),
beside the four seeded deck draws until 18:01. It printed (excerpt):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  bench        16 of 16 items passed, 1114 s
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 4437 s
    PASS  drc          3 of 3 items passed, 4638 s
    PASS  rtl          7 of 7 items passed, 6937 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=962 bench_worst_segment_cycles=9070 synth_cells=84548
      die_area_um2=1.8371e+05 core_area_um2=1.793e+05 cell_area_um2=14961 wire_length_um=9.843e+05
      power_mw=283.66 period_ns=0.952 setup_slack_ns=0.041643 hold_slack_ns=0.012515 ...
    SIGNOFF PASS idc: 30 passed; not applicable: frozen, antenna, levels, faults

Its report reads verdict ``PASS`` with ``release`` true and nothing left
out. Its figures equal R2's; the mutants step caught 26 of 30 and 20 of 20
again. The bench's twelve runs took 60 s here, beside the deck draws, and
53 s in R2.

CI
--

CI on a clean clone of commit 6dabe20 with an empty home folder, ``HOME=/tmp/emptyhome
bash .ci/run``, from 14:54 to 15:16 beside R2's build: ``14 passed, 0
failed`` in 21:53 wall, peak resident memory 3.6 GB.
The same on a clean clone of commit fc1e933, which adds this record and
the README's release 1.1.1 to 6dabe20, from 18:46 to 19:10 with nothing
else running: ``14 passed, 0 failed`` in 24:14 wall, peak resident memory
3.7 GB.

Not run
-------

The views were not read into a chip's top level, and the bench's watches
were not run on a netlist.
