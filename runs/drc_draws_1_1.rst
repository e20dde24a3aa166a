Deck draws on release 1.1
=========================

Release 1.1's layout (commit b28c9ca, ``final.def`` of sha256 4f46cf76...)
was signed off on the deck's default draw of windows, 368 of the die's 1,840
windows of 10 um. The other draws were started three times. The first
start, below, was stopped after an hour with windows 0 to 49 read, and the
second ended when the machine stopped. The third, in the section "Finished
draws", read every window of seeds 1 to 4 to its end beside a default draw
that also finished, and found no marker beyond the stock classes.

First start
-----------

To read more of the die, five deck runs were started at
04:34 in a checkout of the release commit, on its own build, each with two
jobs and an output folder of its own:

::

    /usr/bin/time -v signoff run signoff/idc.toml --only drc -j 2 --out build/drc-default
    /usr/bin/time -v signoff run signoff/idc.toml --only drc -j 2 --seed N --out build/drc-N    (N = 1 to 4)

Every run had cut its 368 windows out of the GDS by 04:43, and the deck then
read them two at a time, in the order of the list. The machine was shared
with other work at a load of about 20 on its 15 cores, and a run read about
one window a minute. The runs were stopped at 05:38, after 64 minutes, and
none of them finished. The default run's console log ends with

::

    stopped at 05:38 with 52 window logs

and the others' logs hold only their first line. So there is no report, no
marker list and no time or memory figure of ``/usr/bin/time`` for any draw.
At 05:29 each run's sign-off process held about 2.2 GB and each of its two
deck jobs about 0.45 GB.

Windows of the first start
~~~~~~~~~~~~~~~~~~~~~~~~~~

We counted the windows with ``make drc-draws``, which reads each window's
clip and compares clips by the extent of their shapes on every layer. A clip
of the same window is the same in every run, and two windows never gave the
same extents: each draw's 368 clips are all different, and the default draw's
are exactly those of the release run's deck. The windows with M2 are also
counted by the extent of their M2 shapes alone, as in the V1.S.3 record,
which leaves out the windows over the macros.

::

    REL=/var/cache/idc-rel11b
    make drc-draws DRC_DRAWS="default=$REL/drc-default seed1=$REL/drc-1 seed2=$REL/drc-2 seed3=$REL/drc-3 seed4=$REL/drc-4" \
        DRC_DRAW_LOGS="default=/var/cache/drc-logs/drc-default.log seed1=/var/cache/drc-logs/drc-1.log ..."

    draw default: 368 windows, 368 distinct, 267 with M2, 50 read to the end; no time figures in the log
    draw seed1: 368 windows, 368 distinct, 279 with M2, 50 read to the end; no time figures in the log
    all draws: 874 distinct windows, 478 distinct windows with M2, 147 in every draw, 50 distinct windows read to the end

=========== ========= ========= ================= ==========================
Draw        Windows   With M2   Read to the end   Report, time and memory
=========== ========= ========= ================= ==========================
default     368       267       50 (0 to 49)      none, stopped at 05:38
seed 1      368       279       50 (0 to 49)      none, stopped at 05:38
seed 2      368       289       50 (0 to 49)      none, stopped at 05:38
seed 3      368       276       50 (0 to 49)      none, stopped at 05:38
seed 4      368       274       50 (0 to 49)      none, stopped at 05:38
all five    874       478       50
=========== ========= ========= ================= ==========================

The five draws cut 874 distinct windows, 48% of the die, and 478 of them hold
M2. Windows 0 to 49 are the same ones in every draw, and another 97 fell into
all five, so two draws share about 200 windows. Since the deck reads the list
in order, all five runs spent their hour on the same 50 windows, and windows
50 and 51 of each were cut off. The default draw is the release run's own.

Markers of the first start
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judged no marker in these runs, since none wrote its list. The 50
windows that were read to the end are also windows 0 to 49 of the release
run's deck, and each run's window reports for them hold the same 75,679 raw
items as the release run's, item for item. These raw items also hold markers
that sign-off drops, such as those where a clip cuts a shape. The release run
judged those windows and found no marker beyond the stock classes, so the
five runs add nothing to what release 1.1's sign-off read.

The script's reading of a finished run was tried on the release run's own
folder, where it gave the pass and 269,627 markers in 17 stock rules, as the
report does. With one line taken out of a copy of that run's marker list it
stopped with ``269626 markers in stock rules listed, the report counts
269627``.

Finished draws
--------------

A second start of the four seeded draws, in the same way beside release
1.1.1's ``--release`` run, ended when the machine stopped, with no report.
The third start ran them to the end. It used the build of run R2 of the
record "Release 1.1.1: sign-off from a clean checkout", a clean checkout of
commit 6dabe20 that rebuilt release 1.1's ``final.def`` (same sha256 as
above). The four seeded runs were started together at 15:24, beside R2's
sign-off run and then release 1.1.1's ``--release`` run (8 jobs each):

::

    /usr/bin/time -v nice -n 5 signoff run signoff/idc.toml --only drc -j 2 --seed N --out build/drc-N    (N = 1 to 4)

The default draw is R2's own deck (``build/signoff/idc``), which is the
same draw as release 1.1's release run. Each seeded run printed ``PASS drc
3 of 3 items passed`` and ``SIGNOFF PARTIAL``, as a run with ``--only``
prints. The count over all five:

::

    R=/var/cache/idc-rel111 L=/var/cache/drc-logs
    make drc-draws DRC_DRAWS="default=$R/signoff/idc seed1=$R/drc-1 seed2=$R/drc-2 seed3=$R/drc-3 seed4=$R/drc-4" \
        DRC_DRAW_LOGS="seed1=$L/drc-1.log seed2=$L/drc-2.log seed3=$L/drc-3.log seed4=$L/drc-4.log"

    draw default: 368 windows, 368 distinct, 267 with M2, 368 read to the end; no time figures in the log
      verdict pass in 4042 s; 269627 markers in 17 stock rules, 0 in 0 rules beyond stock
    draw seed1: 368 windows, 368 distinct, 279 with M2, 368 read to the end; wall 2:32:15, peak 3.23 GB, exit 0
      verdict pass in 9129 s; 269377 markers in 17 stock rules, 0 in 0 rules beyond stock
    draw seed2: 368 windows, 368 distinct, 289 with M2, 368 read to the end; wall 2:36:15, peak 3.23 GB, exit 0
      verdict pass in 9370 s; 284434 markers in 17 stock rules, 0 in 0 rules beyond stock
    draw seed3: 368 windows, 368 distinct, 276 with M2, 368 read to the end; wall 2:34:53, peak 3.23 GB, exit 0
      verdict pass in 9290 s; 274428 markers in 17 stock rules, 0 in 0 rules beyond stock
    draw seed4: 368 windows, 368 distinct, 274 with M2, 368 read to the end; wall 2:33:07, peak 3.23 GB, exit 0
      verdict pass in 9184 s; 272076 markers in 17 stock rules, 0 in 0 rules beyond stock
    all draws: 874 distinct windows, 478 distinct windows with M2, 147 in every draw, 874 distinct windows read to the end

The default draw's time is that of R2's whole sign-off run up to the end of
its deck (4,042 s), since the deck ran there as one group among others; its
console log has no time figure of its own. The seeded runs took 2.5 to 2.6
hours each at two jobs, at a load of 9 to 17 on the machine's 15 cores, and held
3.2 GB at their peak.

Markers by class, as each run's report lists them:

================= ========= ========= ========= ========= =========
rule              default   seed 1    seed 2    seed 3    seed 4
================= ========= ========= ========= ========= =========
V6.M7.AUX.2       73,153    72,262    77,136    74,559    73,862
V2.M3.AUX.2       61,218    61,176    66,549    63,563    61,993
V4.M5.AUX.2       53,784    53,291    56,936    54,627    54,299
V5.M6.AUX.2       36,436    37,460    37,726    36,325    36,773
M1.S.2            13,493    13,616    13,685    13,482    13,437
LIG.S.4-5         13,487    13,591    13,676    13,461    13,420
M5.W.2            10,215    10,076    10,788    10,489    10,366
M4.S.5            6,050     6,046     6,106     6,054     6,085
M5.S.5            1,452     1,492     1,482     1,454     1,476
GATE.S.1          132       132       110       132       121
M4.S.3            78        71        82        72        76
LIG.LISD.S.7      48        74        60        104       68
M4.S.4            44        45        46        42        46
V0.S.1            21        29        27        39        29
V1.S.4            8         8         14        14        14
GATE.ACTIVE.S.4   4         4         5         5         5
LIG.SDT.S.8       4         4         6         6         6
all, stock        269,627   269,377   284,434   274,428   272,076
beyond stock      0         0         0         0         0
================= ========= ========= ========= ========= =========

Every draw found the same 17 stock rules and no other, so there is no
finding to fix. The five draws read 874 distinct windows, 48% of the
die's 1,840, and 478 of those hold M2; 147 windows, windows 0 to 49 among
them, fell into all five.

Not checked
-----------

The 966 windows that no draw cut, among them the rest of the M2 windows.
The stock classes' markers were counted, not read one by one.
