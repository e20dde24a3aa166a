Power by group on release 1.1
=============================

Release 1.1 (commit b28c9ca) signed off at 283.8 mW at TT, one figure for
the whole block. We broke it down on release 1.1's own build, without
changing the design or the flow: its final database (``6_eco.odb``, written
with ``final.def`` of sha256 4f46cf76...), the TT extraction and the workload
activity of its release sign-off run, and the ECO stage's databases and
extractions. The build was only read, and every output went to our own build
folder. Both targets ran with two threads on a machine shared with five deck
runs:

::

    REL=/var/cache/idc-rel11b
    make power-groups POWER_RUN=$REL/signoff/idc POWER_DB=$REL/layout/6_eco.odb PNR_THREADS=2
    make hold-eco-split LAYOUT_DIR=$REL/layout TECH_DIR=$REL/tech POWER_RUN=$REL/signoff/idc PNR_THREADS=2

``make power-groups`` took 38 s and 1.4 GB. ``make hold-eco-split`` took
127 s with the power run and eight timing sessions of about 10 s each.

Power by group
--------------

Every connected pin found its activity in the sign-off run's file:

::

    activity: 438178 pins and ports in the file
    activity: 437880 pins set, 0 connected pins without activity
    Group                    Internal    Switching      Leakage        Total
    Clock                3.150229e-03 5.334371e-03 2.735134e-06 8.487336e-03   7.0%
    Macro                8.486346e-02 1.590244e-03 3.867000e-03 9.032070e-02  74.2%
    Total                1.066709e-01 1.101135e-02 4.083423e-03 1.217657e-01 100.0%

Against the figures of the sign-off run's power check (mW):

======================== ============ ============
Figure                   Sign-off     This run
======================== ============ ============
internal                 106.671      106.671
switching                11.011       11.011
leakage                  4.083        4.083
clock network            8.487        8.487
registers                16.364       16.364
combinational            6.593        6.593
SRAMs                    252.321      90.321
total                    283.766      121.766
======================== ============ ============

The gap of 162.000 mW is exactly the specified SRAM power, 8 mW for each of
the four 256x256 macros and 5 mW for each of the 26 2048x39 ones, which
sign-off adds to the SRAMs' Liberty power. Its kinds leave that part out,
which is why they add up to our total and not to its own. Sign-off times
power with its own copies of the SRAM Liberty, in which the read data arc is
combinational, while we read the kit's files. That made no difference in any
figure. The tables by group and flavour are in the layout document, section
"Power by group".

The hold ECO's cells
--------------------

The ECO's own log counts one endpoint under its margin at the start and ends
with 18 resized cells and 67 buffers. Timed again in separate sessions, the
routed database before the ECO and the final one read (worst hold, ps):

============ ============ ============ ============ ============
Mode         FF before    FF after     SS before    SS after
============ ============ ============ ============ ============
func         +1.33        +11.96       +5.51        +29.06
shift        +1.33        +11.96       +5.51        +29.06
============ ============ ============ ============ ============

No endpoint missed hold before the ECO, and only ``waiting[45]`` of lane 2,
fed from ``scan_in[2]``, was under the 5 ps margin. The DEFs differ in 67
new cells and 17 resized ones, which is one fewer than the log's 18 resizes,
so one cell was resized twice or back. The split:

::

    67 new and 17 resized cells; margin 5.0 ps; 32776 endpoints at FF, 32776 at SS
    part                   cells  new resized endpoints FF_before_ps SS_before_ps area_um2 added_um2 leakage_nw total_uw
    missed                     0    0       0         0            -            -    0.000     0.000       0.00    0.000
    under the margin           1    1       0         1        1.335        5.508    0.102     0.102       2.29    0.002
    at or over the margin     83   66      17       108        9.850       27.646    6.546     5.278      98.89    8.457

The 108 endpoints behind the other 83 cells had between +9.9 and +117 ps at
FF before the ECO. Only five endpoints of the block were under +12 ps at FF
before it, and one after it (``u_dispatcher.packet_length[11]``, which no ECO
cell reaches and which sets the final +11.96 ps). What chose the other
endpoints that the repair padded was not looked into, nor was a smaller
margin tried.

Checks seen to fail
-------------------

Each script stops on a bad input. With the five pins of one register taken
out of a copy of the activity file, ``make power-groups`` stopped:

::

    activity: 437875 pins set, 5 connected pins without activity
    Error: power_groups.tcl, 68 connected pins without activity

With the cell of the margin miss taken out of the path report, the split
stopped with ``1 ECO cells have no endpoint report, first hold51862``.

Not run
-------

The database before the ECO was timed only on the flow's extraction, not on
sign-off's. Power was measured at TT only, as sign-off does, and the activity
comes from a run without cell delays, so glitch power is left out. The SRAM
figures, from Liberty or from the specification, are estimates either way.
