Integration notes
=================

The idc block is a hard macro of 231.12 x 794.88 um on the seven-layer ASAP7
stack, and the ground processor's top level carries four of them, one a tile
stream. Its signal pins are on the north and south edges, its supply pins are
the M7 straps over its whole height, and it draws nothing above M7. This page
gives what the top level needs to place, feed, clock, time and test the four
copies. The ports and registers are in the interface description. Every
figure names its run, and the runs are listed at the end (H, T, S and R).

Hand-off views
--------------

``make handoff`` builds the views from the final layout (``FINAL_ODB`` and
``FINAL_DEF``) into ``build/handoff``:

====================================== ============================================= ===================================
file                                   contents                                      use at the top
====================================== ============================================= ===================================
``idc_top.odb``, ``idc_top.def``       final database and its DEF                    flat checks, sign-off
``idc_top.gds``                        layout merged with the kit's cells            stream-out, DRC and LVS
``idc_top.lef``                        abstract: outline, pins, obstructions on M1   floorplan, placement and routing
                                       to M7, supply pins on M7
``idc_top_SS.lib``, ``_TT``, ``_FF``   timing model of the ``func`` mode             static timing, one corner each
``idc_top_SS.spef``, ``_TT``, ``_FF``  parasitics                                    flat timing with the netlist
``idc_top.v``, ``scan_chains.txt``     netlist with its scan chains, chain list      flat timing, test program
``idc_top_func_SS.sdc`` and the other  block constraints of each mode and corner,    block timing, flat timing
five                                   stand-alone
``tech/``                              ``seven_layer.py`` and the files it derives   the top's technology set-up
====================================== ============================================= ===================================

Each corner's model and SPEF are written in a session of their own, because
with several corners loaded a fast model takes the slow clock-to-output
times. The models come from the ``func`` constraints without their
``set_driving_cell`` lines, since a driver at the clock port would be counted
into every arc and the top adds its own drivers. The timer leaves the path
exceptions written with ``-to`` out of the models, and warns of it in each
session. These are the exceptions between ``clk`` and ``ring_clk``, which
apply only inside the block, and the setup false path to ``scan_out`` (see
Scan). ASAP7 has one set of extraction rules, so the three SPEF files hold the
same RC.

The constraints in ``flow/constraints`` count the port budgets from the mean
clock arrival at the registers through a Tcl script of the sign-off
installation. The hand-off SDC files are written after that script ran on the
routed block with its clock tree, so each names the register clock pin that
the timer chose as the reference (``-reference_pin``) and needs no script.
The ``clk`` reference pin is a different one at each corner in run H, which
is why there is one file for each mode and corner. Each file is read back on the hand-off netlist in a session of its
own, and ``make handoff`` fails on any warning. Each is also timed on the
routed block with its SPEF and must give the same slack report (worst slack,
TNS and the five worst endpoints of every path group) as the constraints it
came from, which all six did in run H.

The netlist leaves out the fill, decap and tap cells, which have no logic
function, so an LVS netlist of the top must take the decap cells from the
database. The kit ships no layout of the fakeram macros, so they stay abstract
cells in the GDS.

``flow/check_views.py`` checks the abstract and the GDS in the same target:
the outline and signal pins against the DEF, every signal pin on the north
or south edge, VDD and VSS on M7 alone, obstructions on M1 to M7, and no
layer above M7 in either file. On run H it passed with 195 pins north, 103
south and 24 shapes for each supply net. The abstract also obstructs the four
threshold-voltage implant layers (LVTN, LVTP, SLVTN and SLVTP) over the die.

Timing model against the block
------------------------------

``flow/compare_model.py`` compares each model with the routed block's own
timing at the same ports. For the block we drive every port ideally, put a
zero delay on the ideal edge of its clock and read, relative to the clock
pin, the latest and earliest time that each input may change (setup and
hold) and the latest and earliest time that each output changes. The model
is taken the way the top will time it: setup and hold arcs plus the clock
uncertainty (30 ps and 8 ps), output arcs under the 5% cell derate of the
top, at 10 fF plus the model pin's own capacitance, which stands for the wire
inside the block. The table gives, for run H, the worst port of each group
and the largest difference between model and block over the group. A positive
difference on setup, hold and the latest output time, and a negative one on
the earliest output time, means that the model is pessimistic.

====== ================= ========== ========== ========== ===============
corner ports             arc        block (ps) model (ps) difference (ps)
====== ================= ========== ========== ========== ===============
SS     stream inputs     setup      10.2       10.2       +0.3
SS     stream inputs     hold       359.5      359.5      +0.0
SS     ``s_axis_tready`` output max 807.6      808.6      +1.0
SS     ``s_axis_tready`` output min 553.0      552.6      -0.4
SS     pixel outputs     output max 860.3      861.7      +1.4
SS     pixel outputs     output min 503.3      503.2      -0.5
SS     ``m_axis_tready`` setup      51.6       51.6       -0.0
SS     ``m_axis_tready`` hold       290.7      290.7      +0.0
SS     ring inputs       setup      326.5      336.8      +10.3
SS     ring inputs       hold       12.7       12.7       +4.8
SS     ring outputs      output max 786.1      786.4      +6.6
SS     ring outputs      output min 401.6      401.2      -0.5
FF     stream inputs     setup      -14.7      -14.6      +0.1
FF     stream inputs     hold       239.2      239.2      +0.0
FF     ``s_axis_tready`` output max 468.7      469.1      +0.4
FF     ``s_axis_tready`` output min 337.4      337.3      -0.1
FF     pixel outputs     output max 552.1      553.2      +1.0
FF     pixel outputs     output min 315.7      315.5      -0.3
FF     ``m_axis_tready`` setup      0.5        0.5        +0.0
FF     ``m_axis_tready`` hold       208.0      208.0      +0.0
FF     ring inputs       setup      195.6      202.1      +6.4
FF     ring inputs       hold       16.0       16.0       +2.2
FF     ring outputs      output max 452.9      453.2      +3.6
FF     ring outputs      output min 284.3      284.1      -0.4
====== ================= ========== ========== ========== ===============

The stream inputs are the ``s_axis`` inputs and the pixel outputs the
``m_axis`` outputs. The ring inputs are ``ring_in_valid``, ``ring_in_first``,
``ring_in_data`` and ``ring_out_ready``, and the ring outputs the other four
ring ports. The model is within 1.4 ps of the block at every port on
``clk``. On the ring it is up to 10.3 ps pessimistic, on ``ring_in_first``,
``ring_in_valid``, ``ring_in_ready`` and ``ring_out_valid``, which have long
nets inside the block. That costs nothing against the 4 ns budgets. The check
fails where the model is more than 2 ps optimistic or more than 1% of
the port's clock period pessimistic. Run on a copy of the SS model of run H
with the fall setup arc of ``m_axis_tready`` lowered by 10 ps, it failed with
``FAIL SS m_axis_tready: setup 41.63 ps in the model, 51.63 ps in the block``.

Note that the model asks the stream inputs to hold 360 ps after the ``clk``
edge at the pin (SS), because the block's registers are clocked about 420 ps
after it. The top must therefore clock the registers at the stream ports
about as late as the block does (see Clocks). Note also that
``ring_in_ready`` carries 53 fF of pin capacitance in the models, the wire
from its last driver to the pin. A timer that left an output pin's own
capacitance out of the load would read that output far too early.

Placement
---------

The east and west edges carry no pins, so the block abuts its neighbours
there. The abstract obstructs M1 to M7 over the whole die, so no top-level
signal crosses the block, and the top's M7 may touch it only on the supply
pins. The signal pins are on M5, at least 0.096 um apart (two M5 tracks):

.. pin table begin

.. Generated by flow/pin_table.py from the LEF of run H. Rerun it rather than edit the table.

===== ======================== ========= ==== ===== ==================
edge  port                     direction pins layer x (um)
===== ======================== ========= ==== ===== ==================
north ``scan_in`` [15:0]       input     16   M5    26.508 to 27.948
north ``clk``                  input     1    M5    51.372
north ``s_axis_tlast``         input     1    M5    106.092
north ``s_axis_tkeep`` [15:0]  input     16   M5    106.188 to 121.356
north ``s_axis_tdata`` [127:0] input     128  M5    106.668 to 120.492
north ``ring_clk``             input     1    M5    107.916
north ``ring_in_data`` [7:0]   input     8    M5    113.868 to 116.076
north ``s_axis_tready``        output    1    M5    115.116
north ``ring_in_first``        input     1    M5    116.364
north ``ring_in_valid``        input     1    M5    116.460
north ``ring_rst_n``           input     1    M5    116.556
north ``rst_n``                input     1    M5    116.652
north ``ring_in_ready``        output    1    M5    117.132
north ``s_axis_tuser`` [15:0]  input     16   M5    121.452 to 122.892
north ``s_axis_tvalid``        input     1    M5    122.988
north ``scan_en``              input     1    M5    123.084
south ``scan_out`` [15:0]      output    16   M5    111.276 to 130.860
south ``ring_out_data`` [7:0]  output    8    M5    112.140 to 113.196
south ``ring_out_first``       output    1    M5    116.076
south ``m_axis_tkeep`` [7:0]   output    8    M5    116.652 to 117.804
south ``m_axis_tvalid``        output    1    M5    116.748
south ``ring_out_ready``       input     1    M5    116.844
south ``m_axis_tready``        input     1    M5    116.940
south ``m_axis_tlast``         output    1    M5    117.036
south ``ring_out_valid``       output    1    M5    117.420
south ``m_axis_tdata`` [63:0]  output    64   M5    117.900 to 125.580
south ``m_axis_tuser``         output    1    M5    118.956
===== ======================== ========= ==== ===== ==================

.. pin table end

The ring is a daisy chain of the four decoders. The ``ring_out_*`` pins of
one block sit on its south edge at x = 112.1 to 117.4 um and the
``ring_in_*`` pins of the next on its north edge at x = 113.9 to 117.1 um,
with the ready signal running back the other way, so each link runs the
height of a block plus the way around it. Where the four blocks abut, that
is around the end of the row, up to about 1.8 mm for the middle links. Each
link must arrive within the next block's input budget of 4 ns after its mean
``ring_clk`` arrival. At SS the block's ring outputs change at most 786 ps
after the ``ring_clk`` edge at its pin and the mean arrival is 156 ps, so
wire and clock skew between the two blocks' ``ring_clk`` pins may take up to
3.37 ns. For hold at FF, the outputs change no earlier than 284 ps and the
next block's inputs must hold 16 ps, so the next block's ``ring_clk`` may
lag by up to 268 ps plus the link's shortest delay. The budgets are stricter,
since they let a ring input change no earlier than the mean arrival (105 ps
at FF), which leaves 180 ps plus the link's shortest delay. The link delays
themselves are not timed here, since they depend on the top's routing.

Power
-----

The supply pins are the block's M7 straps, VDD from y = 2.151 to 792.729 um
and VSS from y = 2.133 to at most 792.747 um. The 21 regular straps of each
net are 0.544 um wide and 10.8 um apart, VDD centred at x = 10.26 + 10.8 k um
and VSS at x = 4.86 + 10.8 k um (k = 0 to 20), and three narrow straps of
each net (0.288 um) stand at row ends. The top's M7 grid must land on these pins along their whole length,
with the same positions and widths, because M7 is obstructed everywhere
else. Fed only at the north and south ends, the SRAM current alone would drop
several times the limit along straps about 790 um long.

The block's static drop is measured from the strap pins, with the
workload's power and the SRAMs at 8 mW for each 256x256 and 5 mW for each
2048x39. The drops of the levels add, and the limit of 3% a rail is shared
between them, so the top's own drop from its bumps to the block's straps must
stay within what the block leaves. Sign-off states the drop as a share of
0.7 V, the supply of its power corner (TT):

===================================== ================ ====================
figure                                value            run
===================================== ================ ====================
limit, each rail                      3% (21 mV)
block's drop from its strap pins, VDD 2.41% (16.9 mV)  R
block's drop from its strap pins, VSS 2.06% (14.4 mV)  R
left to the top, VDD                  0.59% (4.1 mV)   the rows above
left to the top, VSS                  0.94% (6.6 mV)   the rows above
===================================== ================ ====================

The figure is an estimate, because the SRAM power is the specification's and
not a measured one.

Clocks
------

``clk`` (1.05 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other
and to the rest of the chip, and need no phase relation to any other block.
The four blocks' ``clk`` pins must be balanced against the top's registers
at the stream ports, and their ``ring_clk`` pins against each other for the
ring links above.

The port budgets of the block count from the mean arrival of the clock at
its registers. The models give the insertion delay from the clock pin as a
range over all clock sinks. Both are for an ideal edge at the pin (run H):

======== ====== ===================== =======================
clock    corner mean arrival (ps)     insertion delay (ps)
======== ====== ===================== =======================
clk      SS     421.3                 316.0 to 478.0
clk      TT     325.8
clk      FF     271.8                 212.7 to 303.5
ring_clk SS     156.0                 152.0 to 159.9
ring_clk TT     123.3
ring_clk FF     104.7                 102.0 to 107.3
======== ====== ===================== =======================

The ``clk`` range is wide because it includes the SRAM clock pins, which sit
on branches of their own. The top should aim its stream-port registers at
the mean arrival, since the block's own budgets of 430 ps (``s_axis_*``) and
380 ps (``m_axis_*``) count from there.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block through two flip-flops of their own clock, so the
top needs no synchronizer. Each may be asserted alone at any time:

============== ======================================== ===========================================
reset alone    at the ports                             inside
============== ======================================== ===========================================
``rst_n``      ``s_axis_tready`` and ``m_axis_tvalid``  the image in progress is lost. The ring
               fall with the assertion and stay low     forwards frames and CONTROL keeps its
               until two ``clk`` edges after the        value. Accesses to 0x08 to 0x20 get error
               release                                  responses during the reset, and no image
                                                        starts until CONTROL is handed over
                                                        again, about six ``ring_clk`` cycles
                                                        after the release
``ring_rst_n`` ``ring_in_ready`` and ``ring_out_valid`` decoding goes on with the settings that
               fall with the assertion and stay low     the image took at its start. CONTROL
               until two ``ring_clk`` edges after the   returns to its reset value for the next
               release                                  image, and the node drops bytes until the
                                                        next ``first`` byte
============== ======================================== ===========================================

After ``rst_n`` the compressed stream must resume at the first segment of an
image. ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tkeep`` are not reset
and are unknown in simulation until the first beat, so the top must qualify
them with ``m_axis_tvalid``. A ring reset of one block stops the daisy chain
at that node, so frames for the nodes behind it wait or are dropped. The
top should therefore reset the four ring nodes together.

Scan
----

Sixteen chains run from ``scan_in[i]`` on the north edge to ``scan_out[i]``
on the south edge. Chains 0 to 14 are on ``clk`` and chain 15 on
``ring_clk``, and the reset synchronizers are on no chain. ``scan_chains.txt``
lists each chain's clock, length and end flops (run H):

============ ============ ============== ===============
chains       clock        length (flops) output inverted
============ ============ ============== ===============
0            ``clk``      1,001          yes
1 to 14      ``clk``      1,002          no
15           ``ring_clk`` 86             no
============ ============ ============== ===============

Every scan flop inverts once, so a chain of odd length gives its data out
inverted. Shift runs with ``scan_en`` at 1 and both clocks at 100 MHz, and
the ``shift`` constraints give ``scan_in`` and ``scan_out`` 4 ns budgets from
the mean arrival. The models are of the ``func`` mode, in which the scan
inputs keep only their hold arcs, so shift timing at the top is taken from
the ``shift`` SDC with the netlist and SPEF. The scan outputs keep both
output arcs in the models, because the timer drops their setup false path,
so the top must declare that false path again when it times ``func`` with
the models. They also carry up to 103 fF of pin capacitance (``scan_out[3]``),
the wire from their last buffer to the pin.

``scan_en`` is held by case analysis in both modes and is buffered inside as
a tree to every scan flop and clock gate. Timed on its own from the pin (run
H), it must be stable over this window around each clock edge at the clock
pin:

======== ====== ================== =================
clock    corner before edge (ps)   after edge (ps)
======== ====== ================== =================
clk      SS     967.6              499.6
clk      FF     530.3              319.0
ring_clk SS     425.8              -217.8
ring_clk FF     269.1              -130.2
======== ====== ================== =================

A negative figure after the edge means that ``scan_en`` may already change
before it. At 10 ns the window leaves the top more than 8.5 ns to switch
``scan_en`` between shift and capture.

Estimates and what was not run
------------------------------

The SRAMs have a typical view only, which every corner uses with a 10%
derate in place of the corner spread. The latest path of every port in the
comparison starts or ends at a flop, never at an SRAM, so the table above
does not rest on SRAM timing. These are scan flops, except for
``m_axis_tvalid``, whose latest path starts at a reset synchronizer. The
comparison does not record where the earliest paths end. Internal paths
through the SRAMs do rest on SRAM timing, and so may the models' minimum
period (932.3 ps for ``clk`` at SS, run H), whose path we did not trace. The
block's drop figure rests on the SRAM power of the specification. These are
estimates.

The layout of run H is the one after the hold ECO, and it meets hold at FF.
The hand-off sessions time it with the source constraints, one corner at a
time, and sign-off timed the same layout (run T):

=================================================================== ======== ========
slack                                                               run H    run T
=================================================================== ======== ========
setup at SS, ``func``                                               +19.7 ps +33.9 ps
setup at SS, ``shift``                                              +5.29 ns +5.29 ns
hold at SS                                                          +32.6 ps +33.6 ps
hold at FF, ``func`` and ``shift``                                  +13.6 ps +12.8 ps
hold at FF, ``s_axis_tdata[82]`` to ``u_dispatcher.stage_data[82]`` not read +19.9 ps
=================================================================== ======== ========

The stream inputs, which missed hold at FF in run S before the ECO, now meet
it. The hand-off sessions read the ``func`` setup slack at SS about 14 ps
below sign-off, as the layout's own final report does. The router's own
extraction loads short nets more than sign-off's does, which accounts for
the whole difference (see the layout document, "Final reports against
sign-off").

Not run: the model comparison at TT, a timing model of the ``shift`` mode
and the delay of the ring links at the top.

Runs
----

H is ``make handoff`` on the layout after the hold ECO (``6_eco.odb`` and
``final.def``) at commit 1aae34c. The views were built in a working tree
whose flow, constraint and RTL files equal that commit. T is
``signoff run --only timing`` on the same layout at commit 1aae34c, in the
run record "Hold at FF on the stream inputs, and the hold ECO". S is the whole
sign-off run at commit bbe3ec4, in the run record "Whole sign-off of the
four-lane block", on the layout before the output fence took in the queue's
logic and before the hold ECO. R is ``make signoff`` on a clean checkout of
commit de1fc5f (release 1.0), whose layout equals that of H byte for byte, in
the run record "Sign-off of release 1.0". The block's drop is taken from R.

Release 1.1 changed the lanes' state word path and the placement density,
so its layout differs from that of H. ``make signoff`` on a clean checkout
of release 1.1 rebuilt every view with the same scripts, and ``make
handoff``'s own checks passed there: each stand-alone SDC read back without
a warning and timed as its source, and the models compared with the block
port by port. The tables above were not regenerated from those views, so
their figures are those of release 1.0's layout, and the block's drop of
release 1.1 is given in the README.
