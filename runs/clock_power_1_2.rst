Clock network power with the SRAM clock gates
==============================================

The gated layout (build a1) puts one ICGx2 in front of each of the 30 SRAM
macros, beside the seven register clock gates of the lanes, the engine, the
output queue and the gather stage, and its clock tree is built over the new
gates. This record splits the clock network's power of that layout and of
release 1.1.1's layout (ungated SRAMs, each with a BUFx12f of its own) by
tree level, by part, by clock gate and by cell type, to see where the power
goes and whether the tree itself should change.

The script
----------

``make clock-power`` (``flow/clock_power.py``, commit a5a0256) reads a final
DEF and traces the clock from ``clk`` and ``ring_clk`` through every buffer,
inverter and clock gate to the register and macro clock pins. It stops on any
other load of a clock net. The level of a cell is its depth from the port,
counting every network cell on the way including itself, so the first buffer
is level 1. Behind a clock gate the levels count on from the gate, and the
gates get rows of their own. Each cell's power comes from the
``power_instances.json`` of ``make power-groups``, and the script stops if a
network cell has no entry there or if the sum differs from the ``Clock`` row
of ``power_groups.txt`` by more than 0.5%.

The clock pin power of the registers and macros is not part of the network.
It is in the register and macro groups, so the SRAM gates' main gain (the
macros' own clock power) does not show here. A network cell's switching power
is that of the net it drives, which includes the wire and the sinks' pin
capacitance.

``report_power`` counts an instance as clock network when every output pin of
it carries a clock (macros are taken out first). That takes in the buffers,
the inverters and the clock gates, and also every cell with no output at all,
which are the fill, decap and tap cells (208,440 in the baseline DEF,
199,850 in a1's). Those have no power in the TT libraries, so the traced
network and the clock group agree in every kind, as the runs show.

The runs
--------

Nothing was built. Both layouts were only read, with the power runs made
earlier by ``make power-groups`` on sign-off's TT activity over the
workload's throughput window (baseline in the record "Power baseline on
release 1.1.1 in the throughput window"). Each command took about 8 s:

::

    make clock-power CLOCK_POWER_DEF=/var/cache/idc-rel111/layout/final.def \
        CLOCK_POWER_INSTANCES=/var/cache/h-clock/base_power_instances.json \
        CLOCK_POWER_GROUPS=/var/cache/h-base/power/base/power_groups.txt \
        CLOCK_POWER_OUT=build/clock_power/base.txt
    make clock-power CLOCK_POWER_DEF=/var/cache/h-clock/a1/final.def \
        POWER_DIR=/var/cache/idc-build/power/a1 CLOCK_POWER_OUT=build/clock_power/a1.txt

The baseline DEF has sha256 4f46cf76...0193 (release 1.1's) and a1's
6e722515...cba. Both runs ended with the sum equal to the clock group:

::

                            internal switching   leakage     total   (mW)
    network, summed           3.3433    5.6636    0.0027    9.0096
    clock group               3.3433    5.6636    0.0027    9.0096
    difference -0.000% of the clock group (/var/cache/h-base/power/base/power_groups.txt)

                            internal switching   leakage     total   (mW)
    network, summed           3.4720    5.3477    0.0030    8.8227
    clock group               3.4720    5.3477    0.0030    8.8227
    difference +0.000% of the clock group (/var/cache/idc-build/power/a1/power_groups.txt)

a1's power file does not describe exactly the DEF. The script reports
``323643 in the DEF, 323761 in the power file, 605 only in the DEF, 723 only
in the power file``. The 723 are 156 hold buffers (``hold62560`` to
``hold62865``) and 567 fill cells, and the 605 are fill cells. The power run
was written at 21:35 and the ECO stage wrote ``6_eco.odb`` and ``final.def``
at 21:36 with no cell changed (``changed_cells 0``), so the power run most
likely read the database of an earlier ECO, the one that padded hold. Every
network cell is in both and the clock tree is untouched by the hold
buffers, so the figures below hold for a1's tree. The power-groups run of
a1 should still be repeated on the final database before its other groups
are quoted.

By part
-------

Both layouts clock the same sinks: 15,053 registers and 30 macros on
``clk`` (12,450 registers behind the seven register gates) and 90 registers
on ``ring_clk``.

=============================== ========== ========= =========== ========== ========
Part                            Base cells Base (mW) Gated cells Gated (mW) Change
=============================== ========== ========= =========== ========== ========
Tree ahead of the gates         227        2.778     246         2.177      -0.601
of which driving a macro pin    30         0.648     0           0          -0.648
Register clock gates            7          0.017     7           0.017      0
SRAM clock gates                0          0         30          0.120      +0.120
Behind the register gates       721        6.203     748         6.496      +0.293
``ring_clk`` tree               10         0.011     11          0.013      +0.002
All                             965        9.010     1042        8.823      -0.187
=============================== ========== ========= =========== ========== ========

The 30 SRAM gates drive their macros directly and take 0.120 mW in place of
0.648 mW for the 30 BUFx12f of the baseline, because the gated net toggles
only in access cycles. The lane store gates take 0.040 mW of it (their
``ce_in`` is high 63% of the window), the line store gates 0.046 mW, the
band store gates 0.028 mW and the segment buffer gates 0.006 mW. The rest of
the tree ahead of the gates takes 0.046 mW more than before, and the
register gates' subtrees 0.293 mW more.

By level
--------

Level of each cell from its port, with the cells behind a clock gate counted
on from the gate. Sinks are the register and macro pins that the row's cells
drive directly (mW):

======== ===== ============== ====== ======= ====== ====== ======= ======
Clock    Level Part           Base   Base    Base   Gated  Gated   Gated
                              cells  (mW)    sinks  cells  (mW)    sinks
======== ===== ============== ====== ======= ====== ====== ======= ======
clk      1     tree           1      0.015   0      1      0.016   0
clk      2     tree           1      0.013   0      1      0.015   0
clk      3     tree           1      0.014   0      1      0.017   0
clk      4     tree           1      0.017   0      2      0.031   0
clk      5     tree           2      0.033   0      3      0.032   0
clk      6     tree           3      0.035   0      5      0.048   0
clk      6     gate           0      0       0      1      0.002   0
clk      7     tree           6      0.073   0      10     0.054   0
clk      7     gate           1      0.002   0      0      0       0
clk      7     behind a gate  0      0       0      1      0.009   0
clk      8     tree           8      0.128   1      15     0.085   0
clk      8     gate           4      0.011   0      1      0.003   0
clk      8     behind a gate  1      0.012   0      2      0.018   0
clk      9     tree           19     0.274   6      16     0.071   0
clk      9     gate           2      0.004   0      5      0.012   0
clk      9     behind a gate  8      0.102   0      8      0.055   0
clk      10    tree           51     0.576   639    21     0.134   0
clk      10    behind a gate  34     0.334   0      25     0.199   0
clk      11    tree           28     0.341   34     56     0.520   685
clk      11    behind a gate  247    1.357   3,328  177    0.995   2,534
clk      12    tree           90     1.036   1,700  41     0.453   592
clk      12    gate           0      0       0      16     0.060   16
clk      12    behind a gate  319    3.374   7,046  84     0.751   794
clk      13    tree           16     0.224   253    74     0.700   1,326
clk      13    gate           0      0       0      8      0.014   8
clk      13    behind a gate  112    1.023   2,076  337    3.449   7,042
clk      14    gate           0      0       0      6      0.046   6
clk      14    behind a gate  0      0       0      114    1.020   2,080
ring_clk 1     tree           1      0.002   0      1      0.002   0
ring_clk 2     tree           1      0.001   0      1      0.001   0
ring_clk 3     tree           1      0.002   0      1      0.002   0
ring_clk 4     tree           7      0.007   90     1      0.002   0
ring_clk 5     tree           0      0       0      7      0.007   90
======== ===== ============== ====== ======= ====== ====== ======= ======

The gates of levels 12 to 14 in a1 are the SRAM gates, which sit as deep as
the register leaves beside them. The register gates stay at levels 6 to 9.
The tree got one level deeper: a1 clocks its registers from level 11 to 14
and the baseline from 8 to 13.

By cell type
------------

================= ====== ======= ====== ====== ======= ======
Master            Base   Base    Base   Gated  Gated   Gated
                  cells  (mW)    uW per cells  (mW)    uW per
                                 cell                  cell
================= ====== ======= ====== ====== ======= ======
BUFx16f           10     0.125   12.54  9      0.086   9.54
BUFx12f           213    2.788   13.09  221    2.195   9.93
BUFx8             334    3.658   10.95  501    4.474   8.93
BUFx6f            376    2.317   6.16   203    1.668   8.22
BUFx4             25     0.105   4.20   71     0.263   3.71
ICGx2             7      0.017   2.42   37     0.137   3.70
All               965    9.010          1042   8.823
================= ====== ======= ====== ====== ======= ======

All masters are LVT, and the tree has no inverter. Internal power is 37% of
the network in the baseline and 39% in a1, and the rest is almost all
switching power of the nets.

The register gates
------------------

The enable duty comes from each run's activity file (the ``ENA`` line of
each gate, identical in both runs). In a1 (mW):

======================================== ===== ====== ====== ========= =========
Gate                                     Level Cells  Gate   Behind    Registers
                                               behind        (base)
======================================== ===== ====== ====== ========= =========
``u_transform.u_engine_gate``, ENA 0.54  6     182    0.002  0.935     2,534
                                                             (0.861)
``g_lane[0].u_lane.u_clock_gate``, 1.0   9     114    0.003  1.310     2,076
                                                             (1.228)
``g_lane[1].u_lane.u_clock_gate``, 1.0   8     114    0.003  1.303     2,076
                                                             (1.244)
``g_lane[2].u_lane.u_clock_gate``, 1.0   9     130    0.003  1.382     2,076
                                                             (1.287)
``g_lane[3].u_lane.u_clock_gate``, 1.0   9     126    0.003  1.249     2,076
                                                             (1.287)
``u_transform.u_output_gate``, 0.38      9     38     0.002  0.209     794
                                                             (0.204)
``u_gather.u_clock_gate``, 0.17          9     44     0.001  0.106     818
                                                             (0.093)
======================================== ===== ====== ====== ========= =========

Where the power goes
--------------------

In a1, 91% of the network's 8.82 mW is in levels 11 to 14, the leaf
buffers that drive the registers and the level above them. Three quarters of
it (6.50 mW) is behind the register gates, and the four lane gates alone
carry 5.25 mW. Their enables are high through the whole window in the
activity file (``{0 1}``, no toggle), so the lane gates save nothing in this
workload and their 8,304 registers see every clock edge. That is the one
large item in the tree, and it is not a tree matter: a saving there needs
enables inside the lane, at the register banks, and not a different tree.

The rebuilt tree uses larger leaf buffers. Behind the register gates it has
391 BUFx8 and 178 BUFx12f where the baseline had 257 and 123, and 161
BUFx6f against 328. With the same sinks and the same enable activity, those
subtrees take 0.293 mW more, 0.224 mW of it internal power. A clock tree
trial that keeps the leaves at BUFx6f could win back most of that, at the
cost of slower leaf slews, which would have to be timed. The switching
power, 61% of the network, is set by the wires and the register clock pins
and does not move with the buffer size.

The SRAM gates work as intended for the network. They replace 0.648 mW of
BUFx12f with 0.120 mW of ICGx2, and no buffer follows them. Note that an
ICGx2 now drives the wire to each macro pin alone, up to about 75 um for an
SRAM at the back of a wall, so the macro clock slew must be checked when a1
is timed. It was not looked at here.

All in all the network drops by only 0.187 mW (2.1%). The gates' gain is in
the macros' own clock power, which the macro group shows falling from
90.487 mW to 23.356 mW in the two ``power_groups.txt``.

Checks seen to fail
-------------------

Each bad input was a copy in ``/var/cache/h-clock/bad`` and ran through the
make target with a1's DEF. With the entry of lane 2's SRAM gate removed from
the power file:

::

    1 clock network cells have no power entry, first g_lane\[2\].u_lane.u_store.u_sram.u_clock_gate.u_icg
    make: *** [flow/layout.mk:197: clock-power] Error 1

With the brackets of every name in the power file left unescaped
(``g_lane[2]``), 34 network cells found no entry (the gates with a bracket
in their name) and the target stopped the same way. With the ``Clock`` total
of ``power_groups.txt`` raised from 8.822672e-03 to 8.922672e-03 W:

::

    the network's 8.8227 mW differs from the clock group's 8.9227 mW by more than 0.5%
    make: *** [flow/layout.mk:197: clock-power] Error 1

Not run
-------

No layout stage, timing, sign-off or power run was made. The figures rest on
the two existing power-groups runs, at TT only, with activity from a run
without cell delays (no glitch power). a1's power file comes from a database
that differs from its DEF by 156 hold buffers and some fill (above). The
trace stop on an unexpected clock load was not seen to fail, since neither
layout has one. The leaf buffer split by master and the gate enable duties
were read by hand, with a one-off use of the script's readers and ``grep``
on the two activity files (``/var/cache/idc-build/signoff-a1`` and
``/var/cache/h-base/signoff/base``), and are not part of the target's
output. The leaf buffer trial and the macro slew check were not done.
