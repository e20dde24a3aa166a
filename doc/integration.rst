Integration notes
=================

The idc block is a hard macro of 231.12 x 794.88 um on the seven-layer ASAP7
stack, and the ground processor's top level carries four of them, one a tile
stream. Its signal pins are on the north and south edges, its supply pins are
the M7 straps over its whole height, and it draws nothing above M7. This page
gives what the top level needs to place, feed, clock, time and test the four
copies. The ports and registers are in the interface description. Every
figure names its run, and the runs are listed at the end. The pin table is
taken from release 1.4's layout (run H4). The other figures are from release
1.3's layout (runs H3 and R6) and were not measured again on release 1.4,
whose pins, clock tree and hold buffers differ from it, so they are a guide
to the block's character, not its values. The views in ``views/`` are
release 1.4's, and the model check of its hand-off compared them with the
block port by port.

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

The abstract, the three models and the six SDC files are also committed in
``views/``, so the top level can take them from the repository, and
``make views`` copies them there from ``build/handoff``. Each file's first
line names ``make handoff`` and the script that wrote it. None holds a date,
a host or a path outside the project, so two builds of the same layout give
the same bytes. Every sign-off run compares the committed copies with the
ones just built (its rebuilt check), the LEF and SDC files byte for byte and
the Liberty figures within 1% or 0.5 ps. A change that moves the views must
therefore commit them again.

Each corner's model and SPEF are written in a session of their own, because
with several corners loaded a fast model takes the slow clock-to-output
times. The models come from the ``func`` constraints without their
``set_driving_cell`` lines, since a driver at the clock port would be counted
into every arc and the top adds its own drivers. The timer leaves the path
exceptions written with ``-to`` out of the models, and warns of it in each
session. These are the exceptions between ``clk`` and ``ring_clk``, which
apply only inside the block, and the setup false path to ``scan_out`` (see
Scan). ASAP7 has one set of extraction rules, so every corner is extracted
with the same rules. Each session extracts anew, and the three SPEF files of
run H3 differ from each other in 273 to 307 of their 5.09 million lines, all
of them capacitance and resistance entries, but in no net's total
capacitance.

The constraints in ``flow/constraints`` count the port budgets from the mean
clock arrival at the registers through a Tcl script of the sign-off
installation. The hand-off SDC files are written after that script ran on the
routed block with its clock tree, so each names the register clock pin that
the timer chose as the reference (``-reference_pin``) and needs no script.
The reference pins of both clocks differ from corner to corner in run H3,
which is why there is one file for each mode and corner. Each file is read
back on the hand-off netlist in a session of its own, and ``make handoff``
fails on any warning. Each is also timed on the routed block with its SPEF
and must give the same slack report (worst slack, TNS and the five worst
endpoints of every path group) as the constraints it came from, which all six
did in run H3.

The netlist leaves out the fill, decap and tap cells, which have no logic
function, so an LVS netlist of the top must take the decap cells from the
database. The kit ships no layout of the fakeram macros, so they stay abstract
cells in the GDS.

``flow/check_views.py`` checks the abstract and the GDS in the same target:
the outline and signal pins against the DEF, every signal pin on the north
or south edge, VDD and VSS on M7 alone, obstructions on M1 to M7, and no
layer above M7 in either file. On run H3 it passed with 195 pins north, 103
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
inside the block. The table gives, for run H3, the worst port of each group
and the largest difference between model and block over the group. A positive
difference on setup, hold and the latest output time, and a negative one on
the earliest output time, means that the model is pessimistic. A negative
setup figure means that the input may still change after the clock edge at
the pin, and a negative hold figure that it may already change before it.

====== ================= ========== ========== ========== ===============
corner ports             arc        block (ps) model (ps) difference (ps)
====== ================= ========== ========== ========== ===============
SS     stream inputs     setup      8.3        8.6        +0.3
SS     stream inputs     hold       372.8      372.8      +0.0
SS     ``s_axis_tready`` output max 777.8      778.4      +0.5
SS     ``s_axis_tready`` output min 536.6      536.1      -0.5
SS     pixel outputs     output max 775.7      776.8      +1.1
SS     pixel outputs     output min 507.4      507.3      -0.4
SS     ``m_axis_tready`` setup      -31.3      -31.3      +0.0
SS     ``m_axis_tready`` hold       364.5      364.5      +0.0
SS     ring inputs       setup      333.7      344.0      +10.3
SS     ring inputs       hold       -18.0      -18.0      +10.1
SS     ring outputs      output max 688.0      688.6      +7.6
SS     ring outputs      output min 375.0      374.9      -2.9
TT     stream inputs     setup      -13.6      -13.4      +0.2
TT     stream inputs     hold       293.3      293.3      +0.0
TT     ``s_axis_tready`` output max 585.9      586.1      +0.2
TT     ``s_axis_tready`` output min 407.2      407.1      -0.2
TT     pixel outputs     output max 598.1      598.7      +0.6
TT     pixel outputs     output min 385.9      385.7      -0.3
TT     ``m_axis_tready`` setup      -36.6      -36.6      +0.0
TT     ``m_axis_tready`` hold       290.6      290.6      +0.0
TT     ring inputs       setup      256.3      263.8      +7.5
TT     ring inputs       hold       -8.5       -8.5       +6.8
TT     ring outputs      output max 519.7      520.1      +4.0
TT     ring outputs      output min 300.2      300.2      -1.6
FF     stream inputs     setup      -22.4      -22.3      +0.2
FF     stream inputs     hold       248.5      248.5      +0.0
FF     ``s_axis_tready`` output max 475.6      475.9      +0.3
FF     ``s_axis_tready`` output min 333.7      333.6      -0.1
FF     pixel outputs     output max 499.2      500.0      +0.7
FF     pixel outputs     output min 316.4      316.2      -0.3
FF     ``m_axis_tready`` setup      -36.2      -36.2      -0.0
FF     ``m_axis_tready`` hold       247.6      247.6      +0.0
FF     ring inputs       setup      212.9      219.1      +6.2
FF     ring inputs       hold       1.5        1.5        +5.5
FF     ring outputs      output max 426.6      426.7      +3.0
FF     ring outputs      output min 255.3      255.2      -1.4
====== ================= ========== ========== ========== ===============

The stream inputs are the ``s_axis`` inputs and the pixel outputs the
``m_axis`` outputs. The ring inputs are ``ring_in_valid``, ``ring_in_first``,
``ring_in_data`` and ``ring_out_ready``, and the ring outputs the other four
ring ports. The model is within 1.1 ps of the block at every port on ``clk``
(the latest output time of ``m_axis_tvalid`` at SS). On the ring it is up to
10.3 ps pessimistic, on the setup of ``ring_in_first`` and ``ring_in_valid``,
the hold of ``ring_in_valid`` and the latest output time of ``ring_in_ready``
and ``ring_out_valid``, which have long nets inside the block. That costs
nothing against the 4 ns budgets. No model is optimistic by more than
0.04 ps (the latest output time of ``ring_out_first`` at TT). The check fails
where the model is more than 2 ps optimistic or more than 1% of the port's
clock period pessimistic. Run on a copy of the SS model of run H3 with both
tables of the setup arc of ``m_axis_tready`` lowered by 10 ps, it failed with
``FAIL SS m_axis_tready: setup -41.29 ps in the model, -31.29 ps in the
block``.

Note that the model asks the stream inputs to hold 373 ps after the ``clk``
edge at the pin (SS), because the block's registers are clocked about 419 ps
after it. The top must therefore clock the registers at the stream ports
about as late as the block does (see Clocks). Note also that
``ring_in_ready`` carries 39 fF of pin capacitance in the models, the wire
from its last driver to the pin. A timer that left an output pin's own
capacitance out of the load would read that output too early.

Placement
---------

The east and west edges carry no pins, so the block abuts its neighbours
there. The abstract obstructs M1 to M7 over the whole die, so no top-level
signal crosses the block, and the top's M7 may touch it only on the supply
pins. The signal pins are on M5, at least 0.096 um apart (two M5 tracks):

.. pin table begin

.. Generated by flow/pin_table.py from the LEF of run H4. Rerun it rather than edit the table.

===== ======================== ========= ==== ===== ==================
edge  port                     direction pins layer x (um)
===== ======================== ========= ==== ===== ==================
north ``scan_in`` [15:0]       input     16   M5    26.508 to 27.948
north ``clk``                  input     1    M5    51.372
north ``scan_en``              input     1    M5    107.148
north ``s_axis_tuser`` [15:0]  input     16   M5    107.244 to 108.684
north ``s_axis_tlast``         input     1    M5    108.780
north ``s_axis_tkeep`` [15:0]  input     16   M5    108.876 to 122.988
north ``s_axis_tdata`` [127:0] input     128  M5    109.452 to 122.508
north ``s_axis_tvalid``        input     1    M5    114.732
north ``s_axis_tready``        output    1    M5    115.500
north ``rst_n``                input     1    M5    121.068
north ``ring_rst_n``           input     1    M5    121.932
north ``ring_clk``             input     1    M5    125.964
north ``ring_in_data`` [7:0]   input     8    M5    126.924 to 128.652
north ``ring_in_ready``        output    1    M5    127.212
north ``ring_in_valid``        input     1    M5    127.308
north ``ring_in_first``        input     1    M5    127.692
south ``scan_out`` [15:0]      output    16   M5    111.660 to 128.940
south ``m_axis_tvalid``        output    1    M5    117.516
south ``m_axis_tready``        input     1    M5    117.612
south ``m_axis_tdata`` [63:0]  output    64   M5    117.708 to 125.196
south ``m_axis_tlast``         output    1    M5    119.340
south ``m_axis_tkeep`` [7:0]   output    8    M5    120.108 to 121.548
south ``m_axis_tuser``         output    1    M5    121.644
south ``ring_out_valid``       output    1    M5    126.156
south ``ring_out_ready``       input     1    M5    126.636
south ``ring_out_first``       output    1    M5    128.268
south ``ring_out_data`` [7:0]  output    8    M5    128.556 to 129.324
===== ======================== ========= ==== ===== ==================

.. pin table end

The ring is a daisy chain of the four decoders. The ``ring_out_*`` pins of
one block sit on its south edge at x = 117.0 to 123.9 um and the
``ring_in_*`` pins of the next on its north edge at x = 121.3 to 123.6 um,
with the ready signal running back the other way, so each link runs the
height of a block plus the way around it. Where the four blocks abut, that
is around the end of the row, up to about 1.8 mm for the middle links. Each
link must arrive within the next block's input budget of 4 ns after its mean
``ring_clk`` arrival. At SS the block's ring outputs change at most 688 ps
after the ``ring_clk`` edge at its pin and the mean arrival is 146 ps, so
wire and clock skew between the two blocks' ``ring_clk`` pins may take up to
3.46 ns. For hold at FF, the outputs change no earlier than 255 ps and the
next block's inputs must hold 1.5 ps, so the next block's ``ring_clk`` may
lag by up to 254 ps plus the link's shortest delay. The budgets are
stricter, since they let a ring input change no earlier than the mean
arrival (101 ps at FF), which leaves 154 ps plus the link's shortest delay.
The link delays themselves are not timed here, since they depend on the
top's routing.

Power
-----

The supply pins are the block's M7 straps, VDD from y = 2.151 to 792.729 um
and VSS from y = 2.133 to at most 792.747 um (run H3). The 21 regular straps
of each net are 0.544 um wide and 10.8 um apart, VDD centred at
x = 10.26 + 10.8 k um and VSS at x = 4.86 + 10.8 k um (k = 0 to 20), and
three narrow straps of each net (0.288 um) stand at row ends. The top's M7
grid must land on these pins along their whole length, with the same
positions and widths, because M7 is obstructed everywhere else. Fed only at
the north and south ends, the SRAM current alone would drop several times
the limit along straps about 790 um long.

The block's static drop is measured from the strap pins, with the
workload's power, in which each 256x256 SRAM takes 8 mW and each 2048x39
5 mW on top of the power of its own Liberty view. The drops of the levels
add, and the limit of 3% a rail is shared between them, so the top's own
drop from its bumps to the block's straps must stay within what the block
leaves. Sign-off states the drop as a share of
0.7 V, the supply of its power corner (TT):

===================================== ================ ====================
figure                                value            run
===================================== ================ ====================
limit, each rail                      3% (21 mV)
block's drop from its strap pins, VDD 1.54% (10.8 mV)  R6
block's drop from its strap pins, VSS 1.34% (9.4 mV)   R6
left to the top, VDD                  1.46% (10.2 mV)  the rows above
left to the top, VSS                  1.66% (11.6 mV)  the rows above
===================================== ================ ====================

In R6 the worst point of VDD is again a clock buffer behind lane 3's
register clock gate, ``clkbuf_3_0__f__017186_`` at (124.7, 528.4) um, and
that of VSS a leaf buffer of the ``clk`` tree, ``clkbuf_leaf_12_clk`` at
(98.2, 116.6) um. On release 1.2's layout the drops were 1.34% and
1.17% (run R4 of the run record "Release 1.2: power recovery, signed off"),
and on release 1.1's, whose SRAM clocks had no gates, 2.42% and 2.21%, with
their worst points at buffers of the SRAM clock branches. R6 takes 215.9 mW
in the workload's throughput window, where release 1.2's layout took
218.5 mW (R4). The drop was not broken down further. The figure is an
estimate, because the SRAM power is the specification's and not a measured
one.

Clocks
------

``clk`` (1.05 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other
and to the rest of the chip, and need no phase relation to any other block.
The four blocks' ``clk`` pins must be balanced against the top's registers
at the stream ports, and their ``ring_clk`` pins against each other for the
ring links above.

The port budgets of the block count from the mean arrival of the clock at
its registers. The models give the insertion delay from the clock pin as a
range over all clock sinks. Both are for an ideal edge at the pin (run H3):

======== ====== ===================== =======================
clock    corner mean arrival (ps)     insertion delay (ps)
======== ====== ===================== =======================
clk      SS     419.2                 368.1 to 443.6
clk      TT     322.5                 289.1 to 342.3
clk      FF     267.7                 245.0 to 284.4
ring_clk SS     145.9                 142.4 to 149.1
ring_clk TT     117.6                 114.8 to 120.2
ring_clk FF     101.0                 98.6 to 103.1
======== ====== ===================== =======================

Each of the 30 SRAM clock pins is driven by a clock gate of its own (ICGx2)
through one BUFx16f, and the clock tree balances each gated branch, macro
included, against the registers, so the SRAM clock pins no longer set the
late end of the range. At SS the early end of the ``clk`` range is the clock
pin of the band store's macro 12 and the late end a register of the gather
(``track_index[7]``), and the 30 SRAM clock pins arrive at 368.1 to 438.4 ps
(run H3). In release 1.2 the late end was the clock pin of the line store's
macro 0, at 515.3 ps. The top should aim its stream-port registers at the
mean arrival, since the block's own budgets of 430 ps (``s_axis_*``) and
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
image. ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tkeep`` are low from
reset until the first beat. A ring reset of one block stops the daisy chain
at that node, so frames for the nodes behind it wait or are dropped. The
top should therefore reset the four ring nodes together.

Scan
----

Sixteen chains run from ``scan_in[i]`` on the north edge to ``scan_out[i]``
on the south edge. Chains 0 to 14 are on ``clk`` and chain 15 on
``ring_clk``, and the reset synchronizers are on no chain. The ``clk``
chains are stitched clock gate group by clock gate group: the flops behind
one gate, or behind none, follow a serpentine of their own, and the groups
follow each other from north to south, so a chain changes gated branch only
where a group ends. This order came with release 1.3, in place of one
serpentine through all ``clk`` flops in release 1.2, so a test program must
take its chains from this release's list. ``scan_chains.txt`` lists each
chain's clock, length and end flops (run H3):

================================ ============ ============== ===============
chains                           clock        length (flops) output inverted
================================ ============ ============== ===============
0 to 2, 4 to 6, 8 to 10, 12, 13  ``clk``      1,003          yes
3, 7, 11 and 14                  ``clk``      1,004          no
15                               ``ring_clk`` 86             no
================================ ============ ============== ===============

Every scan flop inverts once, so a chain of odd length gives its data out
inverted. Shift runs with ``scan_en`` at 1 and both clocks at 100 MHz, and
the ``shift`` constraints give ``scan_in`` and ``scan_out`` 4 ns budgets from
the mean arrival. The models are of the ``func`` mode, in which the scan
inputs keep only their hold arcs, so shift timing at the top is taken from
the ``shift`` SDC with the netlist and SPEF. The scan outputs keep both
output arcs in the models, because the timer drops their setup false path,
so the top must declare that false path again when it times ``func`` with
the models. They also carry up to 122 fF of pin capacitance
(``scan_out[5]``), the wire from their last buffer to the pin.

``scan_en`` is held by case analysis in both modes and is buffered inside as
a tree to every scan flop and to the test enable of the 11 clock gates of
registers, four of them the dispatcher's. The 30 SRAM clock gates have their
test enable tied low, so ``scan_en`` does not reach them. Timed on its own
from the pin (run H3), it must be stable over this window around each clock
edge at the clock pin:

======== ====== ================== =================
clock    corner before edge (ps)   after edge (ps)
======== ====== ================== =================
clk      SS     939.4              404.8
clk      TT     710.5              313.4
clk      FF     589.2              263.3
ring_clk SS     413.7              -154.2
ring_clk TT     310.9              -110.9
ring_clk FF     256.0              -84.7
======== ====== ================== =================

A negative figure after the edge means that ``scan_en`` may already change
before it. The latest paths of ``scan_en`` end at scan flops on both clocks.
At 10 ns the window leaves the top more than 8.6 ns to switch ``scan_en``
between shift and capture.

Estimates and what was not run
------------------------------

The SRAMs have a typical view only, which every corner uses with a 10%
derate in place of the corner spread. The latest path of every port in the
comparison starts or ends at a flop, never at an SRAM, so the table above
does not rest on SRAM timing. These are scan flops, except for
``s_axis_tready`` and ``m_axis_tvalid``, whose latest paths start at the
second stage of the port reset synchronizer. The comparison does not record
where the earliest paths end. Internal paths through the SRAMs do rest on
SRAM timing. The block's drop figure rests on the SRAM power of the
specification. These are estimates.

The models' minimum period of ``clk`` is 910.5 ps at SS, 700.0 ps at TT and
620.4 ps at FF (run H3). At SS it is the 952 ps period less the worst setup
slack of the same session (+41.5 ps), so it keeps the block's 30 ps setup
uncertainty. Its path runs from ``item_length[1]`` in the parser of lane 2
to ``fifo_data[1][28]`` in lane 2's window, through 32 cells, two of them
hold buffers, and it ends at a register. Unlike release 1.2's, whose path
ended at an address pin of lane 1's store SRAM, it therefore does not rest
on SRAM timing. Sign-off reads the same path at +50.9 ps (R6).

The layout of run H3 is the one after the hold ECO, and it meets hold at every
corner. The hand-off sessions time it with the source constraints, one corner
at a time, on the router's own extraction, and sign-off timed the same
layout (run R6):

=============================== ========= =========
slack                           run H3    run R6
=============================== ========= =========
setup at SS, ``func``           +37.2 ps  +38.5 ps
setup at TT, ``func``           +173.1 ps +171.4 ps
setup at FF, ``func``           +246.5 ps +245.3 ps
setup at SS, ``shift``          +5.18 ns  +5.17 ns
setup at TT, ``shift``          +5.30 ns  +5.26 ns
setup at FF, ``shift``          +5.36 ns  +5.31 ns
hold at SS, both modes          +18.3 ps  +17.8 ps
hold at TT, both modes          +11.5 ps  +11.3 ps
hold at FF, both modes          +8.1 ps   +4.8 ps
=============================== ========= =========

The figures of R6 are the worst slack items of its slack check for each
mode and corner (setup, recovery and output setup for the setup rows, hold
and output hold for the others). In ``func`` the worst setup path of both
runs starts at ``s_axis_tuser[5]`` and ends at the dispatcher's
``words_needed``, through four hold buffers, two behind the pin and two in
front of the register. It ends at bit 10 in H3 at SS and at bit 7 in the
other five readings. The hand-off session at SS reads bit 7 at +38.1 ps,
against sign-off's +38.5 ps, and bit 10 at +37.2 ps, against +41.0 ps. At
SS the path is the worst only with the input drivers of the source
constraints (``BUFx4_ASAP7_75t_L`` on every input). The model session leaves
them out, and its worst setup path is the minimum period path above, at
+41.5 ps against sign-off's +50.9 ps. On release 1.0's layout the router's
extraction, which loads short nets more than sign-off's, accounted for the
whole of such a gap (layout document, "Final reports against sign-off"), and
on this layout it was not broken down. At TT and FF ``words_needed[7]`` stays
the worst without the drivers too (+189.9 and +257.8 ps in the model
sessions).

In ``shift`` the worst setup item of both runs at every corner is the output
setup of ``scan_out[5]``, from ``update_above[55]`` in lane 1's parser.
Sign-off reads it 15 to 45 ps lower, which leaves more than 5.1 ns in either
run.

At SS the worst hold of both runs ends at the scan input of the dispatcher's
``record[40]``, on the scan path from ``close_pad[1]``. At TT and FF the two
runs name other paths. The hand-off sessions' worst hold is ``record[40]``
again at TT (+11.5 ps, +11.6 ps in sign-off) and the scan path from
``macro_data[273]`` to ``macro_data[278]`` in the line store at FF (+8.1 ps,
+7.5 ps in sign-off). Sign-off's is the scan path from ``fetched[31]`` to
``fetched[37]`` in lane 0's parser at TT (+11.3 ps, +14.7 ps in the hand-off
session) and, at FF, the data path from ``data_q[12]`` of the segment
buffer's macro 1 to ``fifo_data[1][12]`` in lane 2's window (+4.8 ps,
+9.4 ps in the hand-off session). Note that the hand-off sessions read that
path 4.5 ps above sign-off, where on release 1.2's layout they read the
worst hold 4.1 to 4.8 ps below it. Both ends are registers inside the block,
so the models do not carry it, but a flat timing of the top on the hand-off
SPEF reads this hold with the same optimism. In the model sessions, which
drive the inputs ideally, the worst hold is the scan path from
``scan_in[5]`` to ``tran_b[24]`` in lane 1's parser at SS and TT (+3.7 and
+0.7 ps) and the path from ``s_axis_tuser[4]`` to the dispatcher's
``packet_length[4]`` at FF (+0.4 ps). The models carry these as the hold
arcs of the two ports, which the top times with its own driver and wire.

On release 1.2's layout the worst setup path at SS of the hand-off sessions
started at ``m_axis_tready``, and its gap to sign-off (20.5 ps) was broken
down in the run record "The m_axis_tready path in the hand-off sessions and
in sign-off". On this layout the port's worst setup path ends at
``queue_count[3]`` in the transform's output stage, through nine cells and
no hold buffer, at +123.0 ps in the hand-off session at SS with the source
driver and +125.8 ps in sign-off. ``make tready-gap`` splits the 2.8 ps the
same way: sign-off's reference pin for the port delay
(``g_lane[1].u_lane.u_parser.item_done[3]``) adds 0.4 ps, its extraction
1.6 ps and the timer setting that takes the inputs of one gate one by one
0.8 ps, leaving 0.0 ps. The driver costs 27.8 ps on this path. None of the
gap lies at the port, and the top drives the port with its own cell and
wire, so the budget can use the hand-off figure without drivers, a margin
of +153.4 ps at SS after the 380 ps (on the model constraints), and pay the
top's driver and wire out of it.

Not run: a timing model of the ``shift`` mode and the delay of the ring
links at the top. R6 left out DRC, LVS, the gate-level simulation, coverage,
mutants and the other checks listed below, so this page gives no figure of
them for release 1.3's layout.

Runs
----

H3 is ``make views`` on release 1.3's layout, with the scan chains stitched
by clock gate and the ECO kept to the platform's buffers (``6_eco.odb`` and
``final.def``, whose sha256 is
b4b0f282b6478182d22d112c0820a63c7cdb6626ce27e44aaff08ddb64e61aa0). It ran
in the project folder between commits 67ed22f and 3ca7904, whose RTL,
constraint, layout and hand-off files are the same.

H4 is ``make views`` on release 1.4's layout, in the project folder at the
tree of commit b8c2d61, which committed its views to ``views/``. Its pin
table above is the only figure of this page taken from it. The model table and the insertion delays are
H3's ``model_check.txt``, the mean arrivals, port figures and
``scan_en`` windows its clocks and ports files, the abstract check its
``views_check.txt``, the chains its ``scan_chains.txt``, the pin table and
the strap extents its LEF, and the H3 column of the slack table the timing
summaries of its read-back sessions with the source constraints. The
failing model check was run on a copy of H3's SS model. The minimum period
path, the ends of the ``clk`` insertion range, the SRAM clock arrivals, the
latest port paths and the worst paths named under the slack table were
traced in timing sessions of our own on H3's database and SPEF, with its
model constraints and the ``func`` constraints at SS, TT and FF and with the
``shift`` constraints at SS, which ``make handoff`` does not run. These sessions read the same
worst slacks as H3's own. The ``m_axis_tready`` breakdown is ``make
tready-gap`` with the flow files of commit 3ca7904 on H3's database, H3's SS
SPEF and R6's folder (about 17 s on 4 threads), which ended with ``gap from
the hand-off session to sign-off +2.8 ps, of which -0.0 ps is left after the
last step``.

R6 is this sign-off run, in the project folder at commit eab4280, whose
files differ from those of 3ca7904 only in two pictures, not on a clean
checkout:

::

    signoff run signoff/idc.toml --record --only bench,placement,size,routing,\
    power,ir,slack,electrical,clocks,exceptions,constrained,sdc,corners,\
    parasitics,structure,macros,grid,goals -j 8 --out build/signoff/record

Its sign-off report ends in the verdict PARTIAL, with the 18 checks that it
was given passed and record not applicable, and it names ``final.def`` with
the same sha256 as H3. It did not run lock, design, coverage, mutants,
gatesim, equiv, rtl, crossings, frozen, antenna, drc, lvs, rebuilt, levels
and faults. Without the rebuilt check nothing in R6 compares the committed
views with the layout, so they were compared with H3's files byte for byte,
and they are identical. The slacks are the items of its slack check,
the block's drop those of its IR check, the power its power check, and the
sign-off readings of named paths are taken from the facts files of its
timing folder. No other sign-off run of this layout is used here.

Release 1.2's figures, quoted for comparison, are from H2 (``make handoff``
at commit bf61b69 on release 1.2's layout) and from sign-off's recording run
R4 of the run record "Release 1.2: power recovery, signed off", which
earlier versions of these notes called R1. Release 1.1's figures, quoted
under Power for comparison, are from ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit b28c9ca, in the run record "State word
release: placement and route", section Sign-off.
