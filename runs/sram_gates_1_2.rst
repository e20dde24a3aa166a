SRAM clock gates on the layout
==============================

Each SRAM wrapper now puts an ICGx2 clock gate in front of its macro, enabled
by the macro's access enable (``ce_in``) with the test enable tied low
(commit b4d44de). The kit's SRAM Liberty charges 1.345 pJ on every rising and
falling clock edge whatever the access, so an idle macro costs as much clock
power as a busy one. In the workload's throughput window the 30 macros are
accessed in 22% of the cycles (record "Power baseline on release 1.1.1 in
the throughput window"), and their clock-edge power was 84.8 of release
1.1.1's 286.3 mW.

This record covers the layout of commit b4d44de with the flow of that commit
(layout A1), the power that sign-off reads on it, and three trials on the
clock tree that were dropped. The layout ran in our build folder with the
flow's four threads:

::

    make synth && make cts && make eco          # A1, commit b4d44de
    signoff run signoff/idc.toml --only power --out build/signoff-a1 -j 4
    make power-groups POWER_RUN=build/signoff-a1 POWER_DB=build/layout/6_eco.odb POWER_DIR=build/power/a1
    make sram-duty POWER_RUN=build/signoff-a1 POWER_DIR=build/power/a1

Synthesis took 31 s and the layout from floorplan to the hold ECO about
7 minutes. The power check took 23 minutes, most of it the workload run on
the final netlist.

Power
-----

Sign-off's power check passed on A1 with every pin annotated and the window
applied:

::

    PASS  power        4 of 4 items passed, 1397 s
            note: activity is counted from 97174 to 291708 ns of the run's 368858
    figures: power_mw=218.49

By group, against release 1.1.1's layout in the same window (mW):

=========================== ============= ======== ========
Group                       Release 1.1.1 A1       Change
=========================== ============= ======== ========
Clock network               9.010         8.823    -0.187
Registers                   17.575        17.355   -0.220
Combinational logic         7.192         6.957    -0.235
SRAMs, from their Liberty   90.487        23.356   -67.131
All, from Liberty           124.264       56.491   -67.773
SRAMs, as specified         162.000       162.000  0
Sign-off's total            286.264       218.491  -67.773
=========================== ============= ======== ========

The SRAMs' Liberty power fell by 67.1 mW, against the 66.0 mW that the
baseline's duties gave as an estimate. The new gates are in the clock
network row, whose 30 ICGx2 cells add less than the tree loses at the
macros' pins. By group, the macros' clock pins now see these edges in the
window (``make sram-duty`` on A1, where the clock power column is the
measured one):

================ ====== ========= ========== ==============
Group            Macros ce_in     we_in      Clock power
                        duty      duty       (mW)
================ ====== ========= ========== ==============
Lane stores      4      0.631     0.339      7.137
Segment buffers  2      0.168     0.084      0.949
Band store       16     0.080     0.030      3.609
Line store       8      0.314     0.098      7.094
All              30     0.222     0.093      18.789
================ ====== ========= ========== ==============

Each group's clock power is its duty times the 2.826 mW of an ungated macro,
so every clock edge that reaches a macro now carries an access.

The gates' enables
------------------

Timed at SS on A1's final database with the flow's extraction, each mode in
a session of its own, the enables of the 30 SRAM gates have at least
+85.2 ps of setup slack in ``func`` (lane 3's store, whose enable comes
through the parser's context read) and at least +9.13 ns in ``shift``. The
band and line stores' gates have more than 450 ps. The placer puts each gate
at the inner edge of its wall, level with the macro's clock pin: the pins
face the spine, so a gate stands 3 to 8 um from an inner macro and 27, 53 and
77 um from the second, third and fourth macro of a wall, whose pins the
inner macros cover.

Read data
---------

The ungated macro's model makes the read data unknown after an idle clock
edge, and the gated one keeps the last read, so a use of the read data in
any cycle but the one after a read would now see another value. Our bench's
twelve runs give the same logs on commit 20fb32c, before the gates, and on
commit 5f77be9, with them, apart from the new watch's line: the same pixels,
the same cycle counts (387,288 clk cycles in ``workload``, its window from
102,073 to 306,405) and the same figures. Sign-off's run of the final
netlist puts the window at 102,073 to 306,416 on release 1.1.1's layout and
on A1 alike. The SRAM gate watch fails a run in which any access lacks its
macro clock edge, or an edge comes without an access (verification
document). So the read data that the design uses is the same, in these runs,
with and without the gates.

Hold buffers
------------

A gated macro is clocked later than the registers that write it. The tree
builder balances the gates' clock pins with the registers, and the gate and
its wire to the macro come on top. Since the macro holds its address and
data 50 ps, the hold repair then pads every short path into it. Timed at
each corner in a session of its own on the CTS databases, the 30 macros of
A1 are clocked 35 to 90 ps (56 ps on the mean) after the mean of the
registers that write their data at FF, and 76 to 142 ps (103 ps) at SS. In
release 1.1.1 they stood -31 to +58 ps (25 ps) at FF and -68 to +53 ps
(17 ps) at SS. The repair added 16,410 hold buffers at CTS against 8,558,
and the final layout holds 32,556 against 20,645 (23,042 BUFx2 and 9,322
BUFx4 against 15,407 and 5,199). Combinational power still fell by 0.24 mW
in the window, since the paths that they pad are quiet.

Trials on the tree
------------------

We tried to clock the gated macros earlier. The flow's SRAM step takes the
macros' clock pins off the tree, builds it, and then feeds each macro from a
buffer on the nearest leaf, moved up the tree until the macro is within 20 ps
of that leaf. Behind a gate the macro's pin is no longer on a clock net, so
that step passes it by. Three changes of ``flow/cts.tcl`` took the gate's
clock pin off the tree instead and moved its buffer up, stopping where the
gate's enable fell under 50 ps:

============================================ ============= ============ =====================
Trial, target of the macro's clock           Hold buffers  Setup at SS  Result
                                             at CTS        at CTS (ps)
============================================ ============= ============ =====================
A1, flow unchanged                           16,410        +4.5         routed, kept
T1, nearest leaf                             16,217        -15.0        stopped at CTS
T2, mean of all registers at the macro       17,278        -64.2        stopped at CTS
T3, mean of the writing registers, 6 levels  13,408        -27.7        global route overflow
============================================ ============= ============ =====================

T1 showed that the leaf near a lane store is about 85 ps later than the
registers at the store, so aligning with it changes little. T3 aligned most macros with
their writers and cut the hold buffers by a fifth, but its worst setup path
at CTS was ``m_axis_tvalid`` from the output reset synchronizer, whose branch
the builder had made 14 levels deep, and its global route overflowed by one
track on nine M6 edges at the spine (118.6, 549.5 um). The lane stores' gates
stopped one level short, with 31 and 49 ps of enable slack one level up. We
kept the flow as it was and left the hold buffers as a cost of the gates.

The power run
-------------

The power check above read A1 with the hold ECO of commit b4d44de, which
changed 190 cells. With the ECO of "Hold ECO without padding" (commit
8f68136) the same routed database takes no ECO cell. That final layout,
rebuilt from commit 114f691 with the same final report (setup +1.21 ps at
SS, hold +5.61 ps at FF on the flow's extraction), is release 1.2's, and its power is the one of the release's own
sign-off run.

Not run
-------

Sign-off's other checks were not run on A1 in this record. The trials' CTS
databases were timed only with the flow's estimates, and the alignment
figures come from a session per corner on the CTS databases of A1 and of
release 1.1.1.
