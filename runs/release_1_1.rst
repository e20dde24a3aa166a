State word release: placement and route
=======================================

The netlist with the new state word path (commit 1b6c15b, 84,578 cells)
went through the unchanged flow in the working tree. Placement met timing
(+52.8 ps by the placement report, 7 gcell edges over their adjusted
capacity in the placement's global route, which allows them). The route
stage's global route then stopped on the overflow check:

::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: route.tcl, 51 global route overflow: 1 gcell edges over their adjusted capacity

The edge is a horizontal one at (193.8, 632.7) um. It lies 9 um north of
lane 2's store, whose pins face west into an 8 um channel, and 15 um west of
segment buffer 1. The 23 nets over it are lane 2's own (parser registers,
store read data, a repair buffer tree), and 153 of the instances in an
18 x 16 um box around it belong to lane 2. The lane's logic had packed at the
north end of its store's pin channel.

Three changes were placed and routed as far as the route stage's global
route, each in a scratch copy of the repository with the same netlist:

=========================================== =============== ===============
change                                      placement GR    route stage GR
=========================================== =============== ===============
none                                        7 edges         1 edge, stop
routability-driven global placement         7 edges         1 edge, stop
channel blockage past the macro's north end n/a             2 edges, stop
target density 0.75 instead of 0.8          26 edges        0 edges
=========================================== =============== ===============

The routability-driven placement gave a placement identical to the first,
since the placer's own congestion estimate stayed below its threshold. A
soft blockage over each channel's north end, 8 um for the lane stores and
4 um for the 2048x39 macros, moved the overflow to two other edges. At 0.75
the route stage's global route ends with no edge over capacity. The routed
block of that copy read, by the flow's own report before the hold ECO:

::

    slow setup wns 31.787 tns 0.000
    slow hold wns 6.345 tns 0.000
    fast setup wns 240.607 tns 0.000
    fast hold wns 1.700 tns 0.000
    router_violations 0
    edges_over_adjusted_capacity 0
    wire_length_um 985326

Release 1.0 read +19.7 ps setup at SS in the same report. The target density
in ``flow/place.tcl`` is now 0.75; the scan stage's first placement, which
only orders the chains, stays at 0.8.
