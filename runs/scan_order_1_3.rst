Scan chain order and the hold buffers at scan inputs
====================================================

The hold buffer census of the layout at commit dd83948 counts 3,742 hold
buffers, and 1,486 of them pad scan inputs, nearly one for each of the 1,406
padded ``SI`` pins. An ``SI`` pin is fed from the ``QN`` of the flop before
it with no logic between, so its hold slack is the flop's clock-to-``QN``
delay and a short wire, less the ``SI`` hold time, the 8 ps hold uncertainty
and the clock skew between the two flops. A few ps of skew the wrong way is
enough for a buffer.

Cause
-----

The stitch ran one serpentine over all ``clk`` flops after the first global
placement, before the clock tree, and took no notice of the clock gate in
front of each flop. Where the flops of two gated branches are placed side by
side, a chain went back and forth between the branches, and every such step
saw the skew between two branches of the tree. In the
placed layout at dd83948, 1,990 of the 15,119 flop-to-flop links join flops
behind different gates (or one gate and none). 1,354 of those links are
padded at ``SI``, against 50 of the 13,129 links that stay behind one gate.

Fix
---

The stitch now groups the ``clk`` flops by the gate behind them, with the
ungated flops as one more group, walks each group along its own serpentine
and takes the groups from north to south by their mean height (commit
144b48f, ``flow/scan_stitch.tcl``). The 15,049 ``clk`` flops fall into 12
groups of 131 to 2,534 flops. They are still cut into 15 chains that differ
by one flop at most, the last flop of a chain is still never a synchronizer's
first stage, and chain 15 keeps the 86 ``ring_clk`` flops. A chain now
changes branch 11 times in all, once where each group ends, and none of
those 11 links is padded. 58 links inside a group still are.

A second step was tried on top of it: after the tree is built, and before
the repair, each chain keeps its flops but is walked one clock leaf at a time
(the net of each flop's ``CLK`` pin), along a serpentine within each leaf.
The ``clk`` chains met 49 to 81 leaves each. Two orders of the leaves were
run. In trial B the leaves follow in falling order of their mean clock arrival on the
placement estimate, so that no flop shifts into one clocked later than
itself. In trial C they follow the mean position of their flops in the
chain's order from the stitch, which keeps the walk close to the original
serpentine. Both rewrite ``scan_chains.txt`` with the same lengths. This
step is not committed (see below).

Runs
----

Each layout was built with ``make synth eco`` and then measured with
``make hold-census CENSUS_LAYOUT=... CENSUS_OUT=...``, ``make scan-sim
SCAN_NETLIST=.../final.v``, ``make check-floorplan`` and ``make
check-targets TARGETS_DEF=.../final.def TARGETS_NETLIST=.../final.v``.
The baseline was copied to a folder of its own, which the scan simulation
and the target check were given on the command line, and its floorplan
check ran as ``python3 flow/check_floorplan.py`` with the same arguments. Cell area is the standard cells of the final layout without fill,
taps and macros, and setup and hold are the flow's final reports in
``func`` (``6_final_func_slow_report.txt`` and
``6_final_func_fast_report.txt``). The ``shift`` mode's final reports met
setup and gave the same hold as ``func`` in every run.

========================== ========== =========== =========== ===========
Figure                     Baseline   A: by gate  B: + leaves C: + leaves
                                                  by arrival  by position
========================== ========== =========== =========== ===========
Flow                       dd83948    144b48f     144b48f and 144b48f and
                                                  leaf step   leaf step
Hold buffers at ``SI``     1,486      82          14          21
Padded ``SI`` pins         1,406      61          7           12
All hold buffers           3,742      1,934       1,761       1,822
Hold buffer area (um2)     298.8      160.1       146.7       150.4
Cell area (um2)            13,657.0   13,583.3    13,537.6    13,554.4
Setup, SS (ps)             +15.7      +37.6       +36.2       +35.6
Hold, FF (ps)              +5.0       +5.1        +5.2        +5.2
Hold, SS (ps)              +9.7       +18.3       +10.1       +1.7
Wire length (um)           955,159    988,303     1,034,762   1,004,995
Global route overflow      0          0           0           0
Router violations          0          0           0           0
Scan shift                 16 of 16   16 of 16    16 of 16    16 of 16
Floorplan and target       27, 27     27, 27      27, 27      27, 27
checks passed
========================== ========== =========== =========== ===========

The hold buffers of the other classes by run:

================== ========== =========== =========== ===========
Class              Baseline   A           B           C
================== ========== =========== =========== ===========
SRAM address       241        299         286         289
SRAM data          1,612      1,058       988         1,011
SRAM enable        78         76          71          72
Scan input         1,486      82          14          21
Register data      325        419         402         429
================== ========== =========== =========== ===========

The baseline and A are one placement each. The new order changes the scan
nets that the timing-driven placement sees, so the flops move, and the other
classes move with them. The fall of 554 SRAM data buffers from the baseline
to A is larger than the whole change at ``SI``, but no cause for it in the
scan order was found, and it may be placement variation. Only the ``SI``
class is taken as the effect of the order. The worst setup path also moved,
from ``g_lane[1].u_lane.u_window`` at the baseline to the ``s_axis_tuser``
input budget in A. B and C were built from A's placement and clock tree
(``make synth eco`` redid the stages from the clock tree on), so they differ
from A only in the leaf step and what the repair did after it.

Result
------

Order A takes 1,404 buffers off the scan inputs and costs 33,144 um of wire
(3.5%), which the router took with no overflow and no violation. Setup at SS
stays well above the baseline. The leaf step takes off another 68 buffers in
B and 61 in C, a few um2 of cells. B pays 46,459 um of wire (4.7%) for them
and C 16,692 um (1.7%), and the scan wire sits on ``QN`` nets, which also
switch in functional operation. In C the worst hold at SS fell to
+1.7 ps, on the path from ``scan_in[3]`` to the new first flop of chain 3
(``g_lane[3].u_lane.u_parser.visit_needed[6]``), which the ECO at FF does not
look at. The leaf step also leaves the placed layout's chains and
``scan_chains.txt`` telling different orders. Only A is committed, and C is
the form to take up if the last few dozen buffers come to matter more than
the wire.

Not run
-------

Sign-off, the equivalence check and the power report were not run on any of
these layouts. The extra scan wire of A was not split from the other routing
changes, and no second placement seed was run to size the variation of the
SRAM and register classes.
