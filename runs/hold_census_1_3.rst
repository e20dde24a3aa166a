Hold buffers of release 1.2 by stage and class
===============================================

Release 1.2's final layout holds 32,556 hold buffers, about 2,600 um2 of
cells, against 20,645 in release 1.1.1 (record "SRAM clock gates on the
layout", section "Hold buffers"). Three stages insert them: the clock tree
stage repairs at both corners with a 10 ps margin on the placement estimate,
the fast-corner repair does the same at FF alone, and the route stage repairs
with a 20 ps margin on the global route's wires. The ECO repairs on the
extracted wires with 5 ps. This record counts the buffers that each stage
left, the endpoints they pad, and how much of the padding was needed.

The census
----------

``make hold-census`` reads the stage databases of a layout folder and builds
nothing. A hold buffer is a buffer named ``hold<N>`` by the repair. Its stage
is the first database that holds its name (``3_place``, ``4_cts_tree``,
``4_cts``, ``5_route``, ``6_eco``). On the final netlist each buffer's output
is followed through repair buffers and logic up to the endpoint pins:
register and macro inputs, clock gate inputs and output ports. The class of
a pin comes from its master and pin name, with the macros' inputs read from
their LEF (``addr_in``, ``wd_in``, ``ce_in`` and ``we_in``). When a buffer's
endpoints span several classes, it takes the class of the endpoint of its
worst hold path at FF, and for every buffer that endpoint must lie among
those followed.

Each mode and corner is then timed in a session of its own with that corner
alone loaded, on the final database. The padded endpoints are timed with the
buffers on the placement estimate, on the global route's estimate, on the
ECO stage's extraction (``6_eco.spef``) and on sign-off's SPEF of that
corner. Then all the buffers are removed by name (``remove_buffers`` with the
explicit list, checked for its count before and after) and the endpoints
are timed again on the placement estimate. The SDC is read after the wires
each time, with ``::clock_tree_built`` set, as the flow does.

The run
-------

The run read release 1.2's build (commit a15462f, ``/var/cache/idc-r12``),
which was left unchanged:

::

    make hold-census CENSUS_LAYOUT=/var/cache/idc-r12/layout \
      CENSUS_SPEF_DIR=/var/cache/idc-r12/signoff/idc/parasitics

The census scripts were at commit 1155739, and the tables are in
``build/census/hold_census.txt`` with the picture beside it. The census took
84 to 108 s on four threads: about 8 s for the five cell lists, 12 s to
follow the buffers, 45 to 70 s for the four timing sessions side by side and
12 s for the report and picture. Each timing session reproduces the flow's
own figures, which checks its set-up. The worst hold on the ECO stage's
extraction is +5.61 ps at FF and +21.43 ps at SS, as in the final report,
and +9.79 ps at FF on sign-off's SPEF, where release 1.2's sign-off read
+9.7 ps.

By stage
--------

Every hold buffer that a stage inserted is still on the final layout, and
the ECO added none:

==================== ========= ======= ======= ============ ==========
Stage                BUFx2     BUFx4   Others  Area (um2)   Resized
                     (LVT)     (LVT)                        since
==================== ========= ======= ======= ============ ==========
Clock tree stage     10,431    5,407   51      1,316.2      1,549
Fast-corner repair   473       48      0       39.4         112
Route stage          13,723    2,423   0       1,247.7      0
ECO                  0         0       0       0            0
All                  24,627    7,878   51      2,603.3      1,661
==================== ========= ======= ======= ============ ==========

The masters are those at insertion, and the others are 37 BUFx2 and 11
BUFx3 in SLVT and 3 BUFx3 in LVT. Besides its hold buffers the clock tree
stage added 1,005 tree cells and 1,233 other repair cells, resized 8,467
cells and removed 650. The later stages inserted
nothing but hold buffers, and resized 324 and 7,404 cells.

By class
--------

===================== ============ ============ ======== ======== ========== ==============
Class                 Clock tree   Fast-corner  Route    All      Endpoints  Through logic
                      stage        repair       stage
===================== ============ ============ ======== ======== ========== ==============
SRAM address          1,237        29           548      1,814    318        1,113
SRAM data             11,053       213          3,299    14,565   2,004      10,588
SRAM enable           370          11           58       439      60         264
Scan input            2,776        157          10,698   13,631   10,897     500
Register data         453          111          1,541    2,105    3,945      480
Output port           0            0            2        2        3          2
Clock gate enable     0            0            0        0        25         0
All                   15,889       521          16,146   32,556   17,252     12,947
===================== ============ ============ ======== ======== ========== ==============

Endpoints are the distinct pins of each class reached by any buffer. A
buffer "through logic" meets a gate before its endpoint, for example the
write data multiplexer in front of a macro's ``wd_in``. 26,103 buffers reach
one endpoint and 319 reach 50 or more. The 3,542 buffers whose endpoints span
several classes took their class from their worst path at FF in ``func``.
No buffer took the clock gate enable class, since the 25 enables are reached
only by buffers whose worst path ends elsewhere.

The SRAM inputs take 16,818 buffers, more than half, and every address and
enable pin of the 30 macros is padded, as are 2,004 of the 2,038 data pins.
They hold 5.7 to 7.3 buffers a pin, because the gated macros are clocked 35
to 90 ps after the registers that write them at FF (record "SRAM clock gates
on the layout", section "Hold buffers"). The scan inputs are a class of
their own, with 13,631 buffers at 1.25 a pin. Each ``SI`` sits on a short
wire from the ``QN`` of the flop before it in the chain, with no logic
between, so its hold slack is the clock skew between two neighbours. Both
modes time it, since the ``SI`` hold check stays on in ``func``, where
``scan_en`` is held at 0.

Need and excess
---------------

Hold slack in ps of the padded endpoints in ``func``. "Without" is the
placement estimate with every hold buffer removed. "With" is the final
layout on the ECO stage's extraction and on sign-off's SPEF. The SDC's 8 ps
hold uncertainty is included, so 0 is the limit.

At FF:

================== ========= ======= ========= ======= ======== ======== ========
Class              Without   Median  Negative  With,   Median   With,    Median
                   worst                       router           sign-off
================== ========= ======= ========= ======= ======== ======== ========
SRAM address       -82.7     -28.4   200       +25.9   +51.3    +24.7    +50.2
SRAM data          -81.9     -28.6   1,516     +19.0   +56.9    +17.5    +53.7
SRAM enable        -76.0     -51.6   50        +25.7   +51.0    +24.3    +48.7
Scan input         -18.3     +15.7   1,100     +13.1   +29.3    +14.6    +28.7
Register data      -26.4     +34.8   168       +8.1    +40.3    +14.9    +39.4
Clock gate enable  +52.1     +63.2   0         +54.1   +151.7   +52.1    +150.7
Output port        +59.8     +59.9   0         +66.0   +67.0    +65.6    +67.1
================== ========= ======= ========= ======= ======== ======== ========

At SS:

================== ========= ======= ========= ======= ======== ======== ========
Class              Without   Median  Negative  With,   Median   With,    Median
                   worst                       router           sign-off
================== ========= ======= ========= ======= ======== ======== ========
SRAM address       -84.2     -8.7    178       +82.6   +132.5   +78.4    +130.3
SRAM data          -93.8     -20.3   1,317     +38.4   +142.6   +44.5    +135.0
SRAM enable        -74.2     -50.3   47        +86.4   +129.5   +83.2    +124.4
Scan input         -17.4     +41.2   306       +30.3   +67.0    +32.9    +65.5
Register data      -34.0     +78.3   144       +24.4   +88.7    +32.9    +86.6
Clock gate enable  +110.2    +133.4  0         +107.7  +279.8   +103.5   +277.6
Output port        +94.9     +95.5   0         +96.4   +98.3    +104.0   +106.9
================== ========= ======= ========= ======= ======== ======== ========

The ``shift`` constraints give the same class figures at both corners. Of
the 17,252 endpoints' slacks in each view, 158 values at FF and 10 at SS
differ from ``func``, by 8.2 ps at most. Every padded endpoint has a hold
check in every mode and corner.

Hold buffers whose endpoints all meet hold with no hold buffer at all, in
both modes at both corners, on the placement estimate:

================== ============ ============ ============ ======== ======== ===========
Class              Clock tree   Fast-corner  Route stage  All      Share    With +10 ps
                   stage        repair                                      to spare
================== ============ ============ ============ ======== ======== ===========
SRAM address       98           19           277          394      22%      270
SRAM data          121          21           803          945      6%       745
SRAM enable        10           0            25           35       8%       26
Scan input         848          91           9,336        10,275   75%      8,928
Register data      82           102          1,260        1,444    69%      1,203
Output port        0            0            2            2        100%     2
All                1,159        233          11,703       13,095   40%      11,174
================== ============ ============ ============ ======== ======== ===========

The share is of the class's buffers in the table "By class".

So the SRAM buffers are needed. All but 945 of the 14,565 data pin buffers
pad an endpoint that misses without them, and the data pins miss by 28.6 ps
on the median at FF. The scan inputs are
where the excess lies. Without any buffer their slack at FF has a median of
+15.7 ps, and nine in ten lie under +19.1 ps, which is just the band between
the limit and the route stage's 20 ps margin. The route stage padded them up
to a median of +29.3 ps, although 9,336 of its 10,698 scan input buffers pad
endpoints that met hold at every corner, 8,827 of them with 10 ps to spare.
Its log gives the count behind this:

::

    [INFO RSZ-0046] Found 11508 endpoints with hold violations.
        final |    2005 |   16144 |            0 |    +1.1% |  20.002 |   0.000 | g_lane\[3\].u_lane.waiting\[32\]$_DFFE_PP_/SI

Estimates against extraction
----------------------------

Hold slack of the padded endpoints with the buffers, on each estimate less
that on the ECO stage's extraction, in ps at FF in ``func``. A positive
figure means the estimate saw more slack than the wires have, which is what
a stage's margin must cover. ``shift`` gives the same figures.

================== ========== ================= ================ ================== ================
Class              Endpoints  Placement, mean   Range            Global route,      Range
                                                                 mean
================== ========== ================= ================ ================== ================
SRAM address       318        +11.0             -28.1 to +64.7   +6.2               -6.7 to +32.6
SRAM data          2,004      +8.5              -34.0 to +218.2  +2.6               -35.0 to +66.2
SRAM enable        60         +1.1              -22.5 to +52.1   +2.0               -4.8 to +21.7
Scan input         10,897     -0.3              -11.7 to +48.4   -0.4               -25.9 to +17.1
Register data      3,945      -0.5              -11.3 to +38.1   -2.0               -31.4 to +24.5
Clock gate enable  25         +5.5              -4.3 to +46.5    +3.1               -0.7 to +21.3
Output port        3          +1.6              +1.0 to +2.4     +18.5              +17.5 to +19.6
================== ========== ================= ================ ================== ================

The errors above +150 ps are at band store data pins with 90 to 160 ps of
slack on the extraction, where they do not matter. Taking only the endpoints under +30 ps on
the extraction, the estimates are close at the 6,140 scan inputs (placement
-0.2 ps on the mean, -8.7 to +43.9, global route +0.2, -5.4 to +17.1) and at
the 550 register data pins (+0.1 and +0.3). The 11 SRAM data pins there were
seen 34.3 ps too high on the placement estimate and 23.8 ps on the global
route's, and the 7 address pins 12.0 and 7.8 ps, since an endpoint ends up
near the limit largely because its estimate was high. The route stage's
20 ps margin therefore answers the SRAM inputs, and the scan inputs would
need close to none.

SLVT cells by inserter
----------------------

Standard cells of the final layout (macros, fill, decap and tap cells left
out) by what inserted them. A cell swapped to SLVT after its insertion counts
under its inserter and in the last column:

================================== ======= ======== ====== =========== ======= ========
Inserted by                        Cells   SLVT     Share  SLVT area   Area    Swapped
                                                           (um2)       share   later
================================== ======= ======== ====== =========== ======= ========
Synthesis                          82,674  10,137   12.3%  1,126.4     9.1%    7,501
Floorplan to placement             6,295   1,958    31.1%  188.4       28.5%   201
Clock tree                         1,005   0        0      0           0       0
Clock tree stage, other repair     1,233   697      56.5%  59.0        55.2%   4
Clock tree stage, hold buffers     15,889  119      0.7%   9.2         0.7%    90
Fast-corner repair, hold buffers   521     4        0.8%   0.3         0.8%    4
Route stage, hold buffers          16,146  0        0      0           0       0
All                                123,763 12,915   10.4%  1,383.4     8.7%    7,800
================================== ======= ======== ====== =========== ======= ========

Of the 7,800 swaps, 5,761 cells (630.9 um2) were made by the placement
stage's repair, 1,153 (125.3 um2) by the clock tree stage and 886
(102.4 um2) by the route stage. Synthesis itself chose 2,636 of its SLVT
cells, and the hold buffers hardly add to the SLVT share.

Where the buffers sit
---------------------

.. image:: ../doc/hold_buffers_1_2.png

The picture has one panel a stage (clock tree
stage, fast-corner repair, route stage, left to right) at 0.5 um a pixel,
with the macros in grey and each buffer as a dot coloured by class: SRAM
address red, SRAM data orange, SRAM enable purple, scan input blue, register
data green and output port cyan. The clock tree stage's SRAM buffers line
the inner edges of the band and line store walls and fill the spine beside
the lane stores. The route stage's scan input buffers cover the logic around
the lane stores in the north and at the south end of the spine.

Self-check
----------

The census stops with a message and a non-zero exit when an input is
missing or damaged, a buffer's class cannot be decided, or the counts do not
add up. Four bad inputs were tried:

- A copy of the layout folder without ``4_cts_tree.odb`` stopped the make
  target at the cell lists (``make`` exit 2):

  ::

      Error: hold_census.tcl, 212 census: /tmp/census_bad/layout/4_cts_tree.odb is missing

- A copy of the census folder in which the first hold buffer's output net
  also reached an SRAM ``clk`` pin stopped the buffer step (exit 1):

  ::

      census: hold buffer hold12508 reaches g_lane\[0\].u_lane.u_store.u_sram.u_macro/clk (fakeram7_256x256), which has no class

- The same copy with one endpoint line deleted from the ``shift`` SS slacks
  stopped the report (exit 1):

  ::

      census: 1 endpoints without slack in shift at SS, such as g_lane\[0\].u_lane.current\[88\]$_DFFE_PP_/D

- A timing session given an empty buffer list stopped before
  ``remove_buffers`` (exit 1), which would otherwise have taken out every
  buffer of the block, the clock tree too:

  ::

      Error: hold_census.tcl, 212 census: no hold buffers to remove

Not run
-------

The slack without the buffers comes from the placement estimate only, which
reads the SRAM inputs about 10 ps high at FF, so the need there is somewhat
larger than the table shows. Removing every buffer at once also removes
their load on the drivers, which a stage-by-stage removal would not. The
census did not try smaller route stage margins or a margin by class, and no
layout stage was run again. The global route estimate is that of a new
global route on the final placement with fill removed, not the route stage's
own. Sign-off was not run.
