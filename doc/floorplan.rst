Floorplan, pins and power grid
==============================

The idc block is a tall rectangle on the seven-layer ASAP7 stack, 231.12 um
wide and 794.88 um tall. With the RTL frozen at four lanes it holds 30 SRAM
macros, which stand in two walls against the east and west edges with their
pins facing a central spine of standard cells. Data flows from north to
south. The compressed stream enters at the north edge, the dispatcher and
segment buffers sit at the top, the lanes below them, then the band and line
stores around the transform, and the pixel stream leaves at the south edge.
Neither long edge carries a pin, because neighbouring blocks abut them.

.. figure:: placement.png
   :width: 180px

   The placed four-lane block, north at the top. The macros stand in the two
   walls, and the standard cells fill the spine between them and the strip
   below them.

The floorplan is written by ``flow/floorplan.py``, which reads a list of the
macros and the cell area that ``flow/floorplan.tcl`` takes from the netlist.
Macros are found by master and hierarchy name, so the scripts hold no instance
list and follow ``LANES``. Unless stated otherwise, the figures on this page
were measured on the layout at commit 1aae34c (``floorplan.json``, the placed
and final DEF files and the logs in ``build/layout``).

Technology
----------

``flow/tech/seven_layer.py`` derives the stack at build time from the
installed kit into ``build/tech``. It removes M8, M9, the pad layer above them
and every cut layer, via and via rule that touches them (V7, V8, V9, VIA78,
VIA89, VIA9Pad and their generate rules). Every other line of the kit's
technology LEF is kept unchanged and in order, which the script checks, so the
kit's DRC deck still applies. The same cut is made in the RC settings, the
routing tracks, the KLayout technology and its layer map. The extraction rules
are the kit's own, since the extractor looks layers up by number and never
reaches the entries above M7.

========================== ================================================
File in ``build/tech``     Use
========================== ================================================
``asap7_tech_7m.lef``      technology LEF, M1 to M7
``setRC.tcl``              layer and via RC values without V7 and V8
``make_tracks.tcl``        routing tracks on M1 to M7
``asap7_7m.lyt``           KLayout technology for the GDS merge
``asap7_7m.lyp``, ``.map`` layer properties and layer map
``rcx_patterns.rules``     link to the kit's extraction rules
========================== ================================================

Outline
-------

The macros take 99,233 um2, as sized in the kit's LEF files:

================== ===== ================= ===========
Macro              Count Size (um)         Area (um2)
================== ===== ================= ===========
fakeram7_256x256   4     33.25 x 84.0      11,172
fakeram7_2048x39   26    20.33 x 166.6     88,061
================== ===== ================= ===========

The script adds the cell area, divides by a starting utilization of 62% and
takes the core at 3.5:1. We round the width up to a whole number of M7 strap
periods (10.8 um) and the height to a whole number of row pairs (0.54 um).
The walls need 750.4 um of macro height plus four gaps of 2.16 um and a halo
at each end, so the height never drops below 763.0 um. If it would, the
script raises the height and narrows the width to keep the area. A 2.16 um
margin runs between core and die for the pins.

The frozen netlist has 84,296 cells and 15,123 registers from synthesis, and
their LEF outlines take 11,414 um2. The core then needs 178,463 um2, or 225.8
x 790.3 um at 3.5:1, which rounds to 226.8 x 790.56 um (21 strap periods by
1,464 row pairs). That is an aspect of 3.49 and a starting utilization of
61.7%. ``FLOORPLAN_CORE`` in ``flow/layout.mk`` fixes this core, so that a
later netlist keeps the outline, and ``make check-floorplan`` fails when the
placed core differs from it (``flow/check_floorplan.py --core``).

Macro walls
-----------

Each macro has its signal pins on one long edge. West-wall macros are placed
mirrored (MY), so that their pins face east, and east-wall macros are placed
as drawn. The walls have five rows, listed from north to south with the outer
column first:

=== ============================ ============================ ==============
Row West wall                    East wall                    y (um)
=== ============================ ============================ ==============
1   segment buffer 0             segment buffer 1             626.1 to 792.7
2   lanes 0, 1                   lanes 2, 3                   540.0 to 624.0
3   band store slot 0            band store slot 2            371.2 to 537.8
4   band store slot 1            band store slot 3            202.4 to 369.0
5   line store 0 to 3            line store 4 to 7            33.6 to 200.2
=== ============================ ============================ ==============

Lane i reads segment buffer i/2, so lanes 0 and 1 sit below buffer 0 in the
west and lanes 2 and 3 below buffer 1 in the east. A band slot holds its four
macros in the order L23, HL1, LH1, HH1, outer column first.

Every macro has a 2 um halo, in which the rows are cut, and a routing channel
at its pin edge. The 256x256 stores put 523 pins on an 84 um edge (one every
0.16 um) and get an 8 um channel, which holds 166 M5 tracks. The 2048x39
macros put 92 pins on 166.6 um and get 4 um. Soft placement blockages cover
each channel beyond the halo, so the placer leaves it to the router but repair
buffers may still use it. The signals of an outer macro cross the inner one on
M5 to M7. The 523 signals of an outer lane store (lane 0 or 2) take about 40%
of the 1,312 M6 tracks over the inner store.

The spine width in each zone is the core width less the wall depth on each
side, where a wall's depth counts every macro's width and channel. The
macros' 0.054 um placement grid takes up to another 0.17 um:

=================== ============= ==================================
Zone                Wall depth    Spine width at the 226.8 um core
=================== ============= ==================================
segment buffers     1 x 24.33 um  178.1 um
lanes               2 x 41.25 um  61.8 um
band and line store 4 x 24.33 um  32.0 um
=================== ============= ==================================

The spine is narrowest around the transform, and the gather path from the
lanes to the band store crosses it. The walls start at the north edge of the
core, and the 31.5 um that the outline has beyond them lies below the line
stores as a strip across the whole width. The output queue and the logic that
serves only it are fenced into the spine's south end, next to the pixel
stream's pins, as described in the section "Before the tree" of "Clock tree,
routing and hand-off".

Pins
----

Signal pins are on M5 on the north and south edges only, within the spine's
width at that edge, so that no pin sits above a macro. The pin placer puts
them near their loads inside that region. Positions are in um from the die's
west edge:

===== ============================================================ ==== ============= ==============
Edge  Ports                                                        Pins Region        Pins placed
===== ============================================================ ==== ============= ==============
north ``s_axis_*``, ``ring_in_*``, ``clk``, ``rst_n``,             195  26.5 to 204.6 26.5 to 123.1
      ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in[15:0]``
south ``m_axis_*``, ``ring_out_*``, ``scan_out[15:0]``             103  99.6 to 131.5 111.3 to 130.9
===== ============================================================ ==== ============= ==============

On the north edge the scan inputs take 26.5 to 27.9 um, ``clk`` stands alone
at 51.4 um, and the other ports take 106.1 to 123.1 um. Neighbouring pins are
at least 0.096 um apart, two M5 tracks at the 0.048 um pitch. On average that
is one pin every 0.50 um in the north and every 0.19 um in the south.

Power grid
----------

The grid has three parts:

- M1 rails along the rows, 0.018 um wide,
- M7 straps running north to south over the whole core, 0.544 um wide, one
  strap of each net every 10.8 um, VDD and VSS 5.4 um apart, and a few
  0.288 um straps at the ends of the rows (see below),
- M6 straps over the macros and their halos, 0.288 um wide, one of each net
  every 21.6 um.

The M7 straps are the block's supply pins over their whole length. The chip's
own M7 grid lands on them, so the block's drop is counted from there, and the
integration notes say so. The rails reach M7 through V1 to V6 stacks at every
crossing with a strap of their net. The macros' supply pins are horizontal M4
bars every 0.768 um, which reach each M7 strap that crosses them through V4 to
V6 stacks, and the M6 straps join the M7 straps over the macros through V6
arrays. Every V6 array of the grid, in the rail stacks, the macro
connections and the M6 to M7 crossings alike, uses a cut pitch of 0.078 um,
as the V6 spacing rule needs.

M6 straps do not run over the rows. A horizontal strap lies on top of the rail
stacks under it, so pdngen cannot place them, and the rails beneath would be
cut off from M7. Over the rows, M7 alone carries the current, which is why its
pitch is set by the rail drop below.

Rail drop
~~~~~~~~~

The drop budget is 3% of 0.63 V, or 18.9 mV, for each net. At the slow corner
an early placement of the RTL drew about 83 mW in its 39,700 um2 of cells
with an input activity of 0.2, or 2.1 uW per um2 of cells. We allow 7 uW per
um2, because the clock tree is still missing and the workload's activity is
not known yet. With cells packed to 60% that gives 6.7 uA per um2 of row area
at 0.63 V. Each VDD rail feeds a band 0.54 um tall, so it carries

    j = 6.7 uA/um2 x 0.54 um = 3.6 uA per um of rail.

A rail fed from both ends at stacks s apart, with the kit's M1 resistance r =
70.4 ohm/um, drops j r s^2 / 8 in its middle. Each stack of six single cuts
(about 83 ohm) carries j s.

=============== ============ ============ ======
Strap spacing s Rail         Via stack    Total
=============== ============ ============ ======
10.8 um         3.7 mV       3.2 mV       1.1%
20 um           12.7 mV      6.0 mV       3.0%
=============== ============ ============ ======

At 20 um the rails alone would use the whole budget, so we put a strap of each
net every 10.8 um and leave about 2% for the M7 straps and the macros.

The regular straps fall anywhere against a wall, so a row can end up to 10.8
um past the last stack of one net. A rail that overhangs its last stack by L
drops j r L^2 / 2, so an overhang of 5.4 um drops as much as the middle of a
full step. Where a row end overhangs by more, ``floorplan.py`` adds one 0.288
um M7 strap of that net just inside the row end, three of each net at the
frozen core. These figures are estimates: the SRAM power is the specification's 8 mW per 256x256
and 5 mW per 2048x39, and the sign-off drop analysis gives the real figure.

Rows and taps
-------------

Rows are cut 2 um around every macro, and a row piece narrower than 11 um is
dropped, because it could miss a strap of one net. Tap cells stand every 25
um along each row, within the 30 um that the kit allows.

Scan chains
-----------

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same
drive, which also has only a QN output, so every functional net stays as it
is and each chain inverts at every stage. The three reset synchronizers use
asynchronous flops, which have no scan twin, and stay off the chains.

After a first global placement the ``clk`` flops are grouped by the clock
gate in front of them, each group is ordered along a serpentine path in
strips 5.4 um tall from north to south, and the groups, taken north to south,
are cut into 15 chains of equal length. A chain then crosses from one gated
branch to another only where a group ends, which keeps the branch skew off
most scan inputs. The ``ring_clk`` flops make chain 15, so no
chain crosses clock domains. A chain never ends on the first stage of a
synchronizer. Each chain starts at ``scan_in[n]`` in the north and ends in
``scan_out[n]`` in the south through a buffer, which replaces the constant
that the RTL drives there. Repair then buffers ``scan_en`` as a tree. The
chain lengths are given in "Scan and clock gating".

Placement
---------

Before global placement every switching port gets a buffer, and the output
queue is fenced into the spine's south end (see "Clock tree, routing and
hand-off"). The cells take only about a fifth of the free area (21.6% at
global placement), so global placement aims at a local density of 0.75. The
cells then pack around the macros that they serve, and the paths between the
lanes, the dispatcher and the segment buffers stay short. Release 1.0 placed
at 0.8; with the lane of release 1.1 that left one global route edge over
its capacity at the north end of lane 2's store channel (run record "State
word release: placement and route"). On the first
synthesized netlist the default of 0.6 let the lanes' logic spread into the
band store's spine, and the worst path crossed the die four times through 45
repeaters (run record "Placement of the synthesized netlist"). Placement is
timing driven at the slow corner with the functional constraints, followed by
design repair, setup repair and legalization.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.py`` on the placed DEF
and the layout settings. It checks:

- the aspect (3.2 to 3.8), the starting utilization (60% to 64%) and the core
  against ``FLOORPLAN_CORE``,
- that every instance is placed and the placed utilization is at most 70%,
- that the macros are fixed, face the spine, and keep halos and pin channels
  free of other macros, and that no cell sits in a halo,
- that every port is on its edge on M2 to M7 and the supply pins are on M7,
- that supply wires use only M1, M6 and M7, with M7 straps of each net at
  most 20 um apart,
- that 16 chains run from ``scan_in`` to ``scan_out`` in one domain each, every
  scan flop is on exactly one, the clk chains are within 5% of each other,
  no chain ends on a synchronizer's first stage, and ``scan_en`` reaches every
  scan flop through a tree of fanout 64 or less,
- that the technology ends at M7 and signals are routed on M2 to M7.
