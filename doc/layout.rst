Clock tree, routing and hand-off
================================

The placed block (see the floorplan document) goes through five more stages,
each a make target that writes a database and a DEF into ``build/layout``:

================ ===================== ==========================================
Target           Script                Output
================ ===================== ==========================================
``make cts``     ``flow/cts.tcl``      ``4_cts.odb``, ``4_cts.def``, reports
``make route``   ``flow/route.tcl``    ``5_route.odb``, ``routed.def``,
                                       ``routed.v``, reports
``make eco``     ``flow/eco.tcl``      ``6_eco.odb``, ``final.def``,
                                       ``final.v``, final reports
``make gds``     ``flow/gds.py``       ``idc_top.gds``
``make handoff`` ``flow/handoff.tcl``  ``build/handoff``
================ ===================== ==========================================

A stage reruns when its scripts or settings change, or when the stage before
it wrote a new DEF. The settings are variables at the top of
``flow/layout.mk``. Timing after placement is always judged at two corners,
SS (0.63 V, 100 C) for setup and FF for hold, which ``flow/read_corners.tcl``
loads into one session.

.. figure:: layout.png
   :width: 180px

   The routed block of release 1.2 (``make picture``), north at the top,
   signal wires on M2 to M6 shown.

Before the tree
---------------

Two steps of ``flow/place.tcl`` serve the later stages. Every switching port
gets a buffer before global placement (``buffer_ports``), as sign-off asks,
and the output queue (``u_transform.u_output``) is fenced into the spine's
south end. The pixel stream's ports keep 0.54 ns of the clock, and the queue
would otherwise be placed with the transform, about 400 um from its pins.

The fence keeps every cell that is not a member out. Since the netlist is
flat, only the queue's registers carry its name, so the script also takes in
the buffers of the ``m_axis_*`` ports and then, until no more join, every
cell whose loads are all members. With LANES = 4 that gives 794 registers,
77 port buffers and 2,466 other cells. Without them the queue's muxes had sat
in a band just outside the fence's east edge, and the global route
overflowed there (see the congestion map in the global route record). The
fence spans the spine between the lowest macros' channels and is sized to be
a quarter full of its members, at least 30 um tall (28 x 76.3 um with
LANES = 4).

Clock tree
----------

The tree is built with a skew bound of 25 ps. Its wires are estimated on M5
(19 ohm/um) rather than with the platform's mixed value of 51 ohm/um, because
the tree is routed on M4 to M7. Buffers are BUFx4 to BUFx12f, with a BUFx16f
at the root.

Each SRAM sits behind its own clock gate, and the builder balances a gated
branch, macro included, against the registers. So the macros stay on their
gates' nets while the tree is built, and the builder clocks each gate early
enough for its macro to be level with the registers. Until release 1.2 the
macros' clock pins were taken off the tree and hung back on it afterwards,
because an ungated macro would otherwise get a tree of its own, clocked well
ahead of the registers around it. Behind a gate, that left the builder to
balance the gate's clock pin like a register's, and the macro came 35 to
90 ps late at FF, so that every short path into it needed hold buffers (run
record "SRAM clock arrival against the writing registers").

``ring_clk`` (87 registers) gets a tree of its own. A clock port that the
builder leaves without a buffer gets one, because sign-off wants a built tree
on every clock.

After the tree, ``::clock_tree_built`` is set and the functional SDC is read
again, so that the port budgets count from the mean clock arrival. The SDC
picks the register that stands for that arrival when it is read, so every
stage estimates or reads the wires before it reads the SDC. Setup is then
repaired at SS and hold at both corners, followed by legal placement. ``flow/hold_fast.tcl`` repairs hold once more in a session
with only FF loaded. With both corners loaded, the ports counted from a
register whose arrival suits the slow corner, and the stream inputs came out
about 13 ps better at FF than sign-off reads them one corner at a time (see
the hold ECO record).

For example, the LANES = 3 block gave these figures for ``clk``:

===================================== ======================
Figure                                Value
===================================== ======================
sinks                                 12,964
buffers                               849
latency at the registers (builder)    461 to 473 ps
registers after routing, SS, late     425 to 502 ps, mean 439 ps
SRAMs after routing, SS, late         362 to 510 ps
``ring_clk``                          13 buffers, 130 ps
===================================== ======================

The clock gates sit about 250 ps ahead of their registers, which the skew
reports count as skew. Note that the routed SRAM latencies spread wider than
the estimate, because the wires over the inner macros end up on M6 and M7.
The lane 0 store, behind the lane 1 store, comes out earliest.

Routing
-------

The global route uses M2 to M7 for signals and M4 to M7 for clocks. The
layer adjustments hold back 10% of M4, M5 and M7 for the mouths of the lane
stores' pin channels and nothing on M2, M3 and M6. Beside every M7 strap the via
stacks down to the rails leave a gcell only a few tracks on M2 and M3,
and a share held back there took one of them. Over the inner lane stores M6
is the only horizontal layer for the outer stores' read and write nets
(about 500 a store). An M6 gcell edge there holds four or five tracks, and a
10% share took the fifth from most of them, so that trial layouts of release
1.3 overflowed by one track on two or three edges at the inner stores' pin
columns. Without the share M6 has 14% more capacity and no edge overflows. On average the route uses
under 11% of any layer's tracks.

Detailed routing must start on a global route without overflow, that is with
no gcell edge over its adjusted capacity. The router accepts such edges when
they still have free tracks, and writes ``5_route_congestion.rpt`` only when
there are some, so the route script deletes the report before each global
route and stops with an error if a new one lists any edge. This covers the
first global route and the incremental one after repair.

After the global route, setup and hold are repaired again on its wires (see
"Hold repair" below). The detailed route then runs on
M2 to M7 with 8 threads. ASAP7 has no antenna rules and no diode cell, so the
antenna check must come out empty and nothing is repaired.

The rows are filled before the detailed route, so that the router sees the
decap cells' M1. Decap cells of up to 11 sites take the wide gaps, and each
gap takes the flavor of its neighbours. Filler cells alone had come to 1.7
million instances, which slowed every later reader of the layout, while the
decap cells bring the fill down to 191,000.

During the detailed route, V1 blockages stand at both ends of every rail via
stack (``flow/v1_keepouts.tcl``). The outer V1 cuts of a stack have no M2 end
cap, and the deck wants 30 nm corner to corner between two such cuts
(V1.S.3), a rule that the router does not know. Pin vias on the next M2 track
landed 2 to 11 nm diagonally off the stack ends. The blockages keep them
14 nm clear and are removed after the route (see the V1.S.3 record).

``5_route_summary.txt`` gives the router's violations, the gcell edges over
their adjusted capacity and the wire length. The routed block is timed on its
extracted parasitics, read back from ``5_route.spef``.

Hold repair
-----------

Hold is repaired in three stages: after the tree, on the global route's
wires and in the ECO on the extracted wires. Each stage gives its margin to
the repair as extra hold uncertainty and lets the repair aim just under 0,
because at a margin of 0 or more the repair also pads endpoints that it
judges narrow for coupling and variation, which the SDC's derates and
uncertainty already cover (run record "Hold ECO without padding"). The
repair is also told to keep nothing in hand at endpoints that meet the
margin. The SRAM clock pins get their own uncertainty, since the estimates
err most at the SRAM inputs. The margins come from the census of release
1.2's final netlist, which compared each estimate with the extracted hold
slack of the same endpoints at FF (run record "Hold buffers of release 1.2
by stage and class"):

================ ======================= ===================== ==========================
Endpoints        Placement estimate      Global route estimate Margin (tree, global route)
                 minus extraction (mean) minus extraction      
================ ======================= ===================== ==========================
SRAM address     +11.0 ps                +6.2 ps               10 ps, 5 ps
SRAM data        +8.5 ps                 +2.6 ps               10 ps, 5 ps
SRAM enable      +1.1 ps                 +2.0 ps               10 ps, 5 ps
Scan inputs      -0.3 ps                 -0.4 ps               0, 0
Register data    -0.5 ps                 -2.0 ps               0, 0
================ ======================= ===================== ==========================

A positive difference means that the estimate promised more slack than the
wires gave. The ECO closes what the estimates missed (see below).

The repair may also use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``),
which the platform bars with every other ``*xp*`` cell. They are freed for the
hold repair alone, and not in the ECO. The ECO loads FF alone and no stage
after it repairs slew, and on release 1.3's first layouts its HB1xp67 cells,
new or sized down from a BUFx3, drove up to 0.34 ns of slew at SS against the
0.32 ns limit. For their area they give about twice the delay of a
BUFx2 (an HB4xp67 has 35 ps at FF into 1.44 fF for 0.102 um2, a BUFx2 has
12 ps for 0.073 um2).

Release 1.2 padded with a margin of 10 ps after the tree and 20 ps on the
global route, on top of the padding. Its route stage alone added 16,146
buffers, 10,698 of them at scan inputs, which met hold without any buffer in
three cases out of four.

Hold ECO
--------

``make eco`` mends hold at FF on the routed database. It loads the fast
corner alone with the extracted parasitics, removes the fill, and repairs hold
as above, with margins of 8 ps at the registers and 12 ps at the SRAM pins
over the 8 ps uncertainty. These are the 5 ps margin of release 1.2, grown
by what sign-off read below the router at FF on the endpoints within 15 ps
of failing in release 1.3's first layout: up to 6.5 ps at scan inputs,
7.2 ps at register data pins and 10.5 ps at SRAM pins, with 5 endpoints
failing by up to 3.7 ps where the router read at least +5 ps. Every old cell is locked
while the new and resized ones are legalized. The wires of each net on a
changed cell are destroyed and routed again, globally and in detail with the
same V1 blockages, and the rows are filled again. The stage extracts the
result, writes ``final.def`` and ``final.v``, and ``flow/final_report.tcl``
times both modes at SS and at FF, each in a session of its own. The GDS,
the hand-off views and sign-off all read the layout after the ECO. At commit
1aae34c the stage changed 109 cells and rerouted 212 nets with no router
violation.

Final reports against sign-off
------------------------------

The final reports time the layout on the parasitics of the router's own
extraction, while sign-off extracts the same layout with OpenRCX. On the
release 1.0 layout the router's extraction puts 27% more capacitance on nets
under 0.5 fF and 19% more on nets of 0.5 to 2 fF, and 2% more on nets above
10 fF. Each gate of a long path is then 0.3 to 2 ps slower, and the worst
``func`` path at SS (``skip_bits`` to ``window[55]`` in lane 1) read +19.7 ps
in the final report against +33.9 ps at sign-off. Register paths under 100 ps
of slack came out a median 12 ps worse, paths into the SRAMs 8 ps and paths
out of them 2.5 ps. The clock tree reads about 18 ps early on the lighter
trunk wires, but launch and capture share it, so the skew hardly moves.
Timed by sign-off's own STA with the router's SPEF in place of sign-off's,
the layout gives +19.7 ps, and with sign-off's SPEF +33.9 ps, so the
parasitics account for the whole gap. The libraries, the SRAM derate, the
order of the SDC and the SPEF, and the clock reference of the port budgets
move the worst slack by 0.1 ps or less. Apart from the wires, the router
counts an output delay from its reference register's early clock arrival,
and sign-off from the late one with no pessimism removal, so the output
ports read about 44 ps tighter in the final report. That matters only in
``shift``, whose worst path ends at ``scan_out[0]``. The final reports are
therefore the more pessimistic, and sign-off's figures are the ones the
README gives. The comparison is recorded in ``runs/report_gap.rst``. On the
layout of release 1.1 the final report reads +31.8 ps and sign-off +41.6 ps
on the same worst path, ``item_length[1]`` to ``item_option[1]`` in lane 2's
parser (final report ``6_final_func_slow_setup.txt`` of the release 1.1.1
build). That gap was not broken down net by net.

GDS
---

``flow/gds.py`` reads the routed DEF through the seven-layer KLayout
technology in ``build/tech`` (``asap7_7m.lyt``, whose layer map names wires,
vias, pins and labels) and replaces each standard cell with its layout from
the kit's GDS (LVT and SLVT). The plain map file ``asap7_7m.map`` has no
purposes, and KLayout then drops every wire and via with a warning only. The kit ships no layout for the fakeram macros, so they
keep their LEF pins and sign-off treats them as black boxes. Pins stay on
datatype 251, which the sign-off decks for ASAP7 read as metal. The script
fails if a cell has no layout, if any of M2 to M7 carries no wire in the top
cell (an unrouted DEF, or a layer map that misses them), or if any shape lies
above M7.

Hand-off views
--------------

``make handoff`` writes into ``build/handoff``:

======================== =====================================================
File                     Content
======================== =====================================================
``idc_top.gds``          the final layout
``idc_top.lef``          abstract with every used layer blocked
``idc_top_SS.lib`` etc.  timing model at SS, TT and FF
``idc_top_SS.spef`` etc. parasitics at each corner
``idc_top.v``            routed netlist without fill and decap cells
``idc_top_func_SS.sdc``  stand-alone constraints of each mode at SS, TT and
etc.                     FF, with the clock reference resolved
``idc_top_views.sdc``    the functional constraints without input drivers,
                         from which the models are written
======================== =====================================================

Each corner's model is written in a session of its own. With several corners
loaded, the fast model would get the slow clock-to-output and hide hold misses
at the top. The driving cells are left out because a model counts the clock
port's driver into every arc, and the chip adds its own. The kit has one set
of extraction rules, so the three SPEF files carry the same RC.

The mode constraints call a helper of the sign-off installation to find the
mean clock arrival. ``flow/write_views_sdc.tcl`` writes each mode's
constraints at each corner with that arrival as a number, so the chip team
needs nothing else. ``make handoff`` reads each written file on the netlist
in a session of its own, where any warning fails it, and times the block with
it, where any difference from the source constraints' report fails it.
``flow/check_views.py`` checks the abstract and the GDS, and
``flow/compare_model.py`` compares the models with the block port by port
(see the integration notes).

Power by group
--------------

Sign-off gives the block's power as one total at TT (0.7 V, 25 C) on the
workload test. ``make power-groups`` (``flow/power_groups.tcl``) breaks that
figure down on a final layout. It reads the TT libraries of both flavours and
the SRAMs' Liberty, the final database, the TT parasitics of a sign-off run
and the functional SDC, which gives the clocks, the drive and the load. It
then sets every pin to the activity that the same sign-off run recorded in
the workload test and calls ``report_power``. Every connected pin must have an
activity, or the script stops. ``POWER_RUN`` names the sign-off run and
``POWER_DB`` the database.

On release 1.1's layout, with release 1.1's sign-off run, the groups are
(run record "Power by group on release 1.1"):

=========================== ========= ========= ======== =========
Group (mW)                  Internal  Switching Leakage  Total
=========================== ========= ========= ======== =========
Clock network               3.150     5.334     0.003    8.487
Registers                   15.918    0.407     0.040    16.364
Combinational logic         2.740     3.680     0.174    6.593
SRAMs, from their Liberty   84.863    1.590     3.867    90.321
All, from Liberty           106.671   11.011    4.083    121.766
SRAMs, as specified                                      162.000
Sign-off's total                                         283.766
=========================== ========= ========= ======== =========

The clock network is every cell whose outputs all carry a clock: the tree
buffers, the clock gates and the ``ring_clk`` tree. The registers are the scan
flops, and the SRAMs are the 30 macros. The clock, register and combinational
rows and the kinds of the total agree with sign-off's own figures to
0.001 mW. Sign-off's total then adds the SRAM power of the specification,
8 mW for each of the four 256x256 macros and 5 mW for each of the 26 2048x39
ones, on top of what their Liberty gives. So the SRAMs count twice in
sign-off's 283.8 mW. Their Liberty charges 1.345 pJ on every rising and
falling clock edge whatever the access, which makes 84.9 mW of the 90.3 mW.
If the specified figure is meant to replace the models' own, the block takes
193.4 mW. Outside the SRAMs the registers take the most, almost all of it
internal power, and the clock network comes second.

From release 1.2 on, sign-off takes power over the workload's throughput
window alone, and each SRAM's clock runs only in cycles that access it. On
release 1.2's layout with the activity of its recording sign-off run (R4 of
the record "Release 1.2: power recovery, signed off"), against release
1.1.1's layout in the same window:

=========================== ============= =========== ==========
Group (mW)                  Release 1.1.1 Release 1.2 Change
=========================== ============= =========== ==========
Clock network               9.010         8.821       -0.189
Registers                   17.575        17.355      -0.220
Combinational logic         7.192         6.951       -0.241
SRAMs, from their Liberty   90.487        23.356      -67.131
All, from Liberty           124.264       56.483      -67.781
SRAMs, as specified         162.000       162.000     0
Sign-off's total            286.264       218.483     -67.781
=========================== ============= =========== ==========

The macros' clock pins now see 22% of the clock edges, one for each access,
and their Liberty clock power falls from 84.8 to 18.8 mW. The 30 gates add
0.12 mW to the clock network, less than the 0.65 mW of the buffers that
drove the macros' pins before. The registers are still the largest group
after the SRAMs.

The flavours of the 111,310 logic instances (no fill, decap, tap or macro) are:

======== =========== ====== =========== ====== ============ ======
Flavour  Instances   Share  Area (um2)  Share  Leakage (uW) Share
======== =========== ====== =========== ====== ============ ======
LVT      103,160     92.7%  14,080.3    94.1%  128.9        59.5%
SLVT     8,150       7.3%   880.6       5.9%   87.5         40.5%
RVT      0           0      0           0      0            0
All      111,310            14,960.9           216.4
======== =========== ====== =========== ====== ============ ======

An SLVT cell leaks about nine times as much as an LVT one on average
(10.7 nW against 1.25 nW), so the 7.3% of SLVT instances make 40% of the
logic's leakage. Still, the logic leaks only 0.22 mW, and the SRAMs' Liberty
gives 3.87 mW. The 208,440 fill, decap and tap cells (200,846 LVT and 7,594
SLVT, 46,644 um2) have no leakage in the TT libraries.

The hold ECO's cells
~~~~~~~~~~~~~~~~~~~~

``make hold-eco-split`` times the routed database before the ECO
(``5_route.odb``) on the extraction that the ECO itself read, and the final
database on its own extraction, in both modes at SS and at FF, each corner in
a session of its own. It follows the hold paths through every cell that the
ECO added or resized to their endpoints, and sorts the cells by the worst
slack that those endpoints had before the ECO at either corner
(``flow/eco_split.py``). Area and leakage come from the power run above.

On release 1.1's layout (run record "Power by group on release 1.1"):

============================ ====== ==== ======= ========= ============ ========== =============
Endpoints before the ECO     Cells  New  Resized Endpoints Worst FF, SS Area (um2) Leakage (nW)
============================ ====== ==== ======= ========= ============ ========== =============
Missing hold                 0      0    0       0         n/a          0          0
Under the 5 ps margin        1      1    0       1         +1.3, +5.5   0.102      2.3
At or over the margin        83     66   17      108       +9.9, +27.6  6.546      98.9
All                          84     67   17      109                    6.648      101.2
============================ ====== ==== ======= ========= ============ ========== =============

No endpoint missed hold before the ECO in either mode at either corner. The
worst was ``g_lane[2].u_lane.waiting[45]`` from ``scan_in[2]``, at +1.3 ps at
FF and +5.5 ps at SS, and one new BUFx4 in front of it is the only cell the
margin asked for. The other 83 cells (64 new BUFx2, two new BUFx4 and 17
resized buffers) sit on the paths to 108 endpoints that had between +9.9 and
+117 ps at FF: 72 SRAM address and data pins, 32 scan inputs and four data
inputs. The resized cells had 1.3 um2, so the ECO adds 5.4 um2 in all. Its 84
cells take under 0.05% of the logic's area and leakage, and 8.5 uW at TT in
the workload. The ECO raised the worst hold at FF from +1.3 ps to +12.0 ps in
the flow's extraction, which sign-off reads as +12.5 ps. With the margin
given as uncertainty, the ECO on the same routed database adds two buffers
and leaves the worst hold at FF at +9.9 ps (run record "Hold ECO without
padding").
