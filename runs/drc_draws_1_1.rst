Deck draws on release 1.1
=========================

Release 1.1's layout (commit b28c9ca, ``final.def`` of sha256 4f46cf76...)
was signed off on the deck's default draw of windows, 368 of the die's 1,840
windows of 10 um. To read more of the die, five deck runs were started at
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

Windows
-------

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

Markers
-------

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

Not checked
-----------

Windows 50 to 367 of every draw, that is 824 windows cut but never read, and
the 966 windows that no draw cut. The time and peak memory of a whole run at
two jobs. Note that a new seeded run also starts with windows 0 to 49, which
took an hour at this load before any new window.
