The idc decoder block
=====================

The idc block decodes images that satellites compressed on board with the
CCSDS 122.0-B-2 Image Data Compression standard. Coded segments arrive on a
128-bit AXI4-Stream at the north edge, are decoded in parallel lanes, pass
through a strip store and three levels of the inverse integer 9/7 wavelet
transform, and leave as raster rows of 16-bit pixels on a 64-bit AXI4-Stream
at the south edge. The ground processor carries four of these blocks, one a
tile stream, and configures them over a byte-wide register ring.

The block is one flat level, ``idc``, with the top module ``idc_top``. It is
laid out on ASAP7 with the seven-layer stack (M1 to M7) and closes at
1.05 GHz at the slow corner. The ports, registers, error rules and reset
behaviour that a user sees are in the interface description. This page
explains how the block does it and derives its sizes.

What is decoded
---------------

The block takes the standard's coded segments within this profile:

- the integer 9/7 DWT (section 3 of the standard), three levels, with the
  subband weights that the standard gives for it,
- segments of 32 blocks, the last one of an image possibly shorter,
- widths of 17 to 2,048 pixels, any height of at least 17 rows,
- pixel depths of 1 to 12 bits, signed or unsigned,
- all four header parts (section 4.2 of the standard), with DCStop,
  BitPlaneStop, StageStop and SegByteLimit, with or without fill.

The float DWT, custom weights and transposed images are refused as
unsupported options. The standard pads an image to a multiple of eight
rows and columns before the transform. The block removes the padding on
output, so only the image's own pixels leave.

Truncation is normal operation, not an error. A segment that a limit cuts
short decodes to the bit planes that it carries, and the missing low bits are
zero. We add no reconstruction offset, because the ground software that
follows the block applies its own.

Units
-----

======================= =============================================================== =================================
unit                    function                                                        memories
======================= =============================================================== =================================
dispatcher              parses segment headers, latches image settings, checks TUSER,   ``ceil(LANES/2)`` segment buffers
                        writes each segment into a free lane's buffer
lane (``LANES``)        decodes one segment's bit planes into its coefficient store,    one 256x256 each
                        then drains it block by block
gather                  drains finished lanes into the band store under the slot rule   none
band store              four strip slots of coefficients waiting for the transform     16 x 2048x39
inverse transform       three levels of integer 9/7 synthesis, column then row          8 x 2048x39 line store
output                  four pixels a beat, padding removed, ``tkeep`` and ``tlast``    none
ring node               configuration, status and counters on ``ring_clk``              none
======================= =============================================================== =================================

A strip is one row of blocks, which is eight image rows. At 2,048 pixels a
strip holds 256 blocks, exactly eight segments, so eight lanes would decode
one strip together, and the four lanes that the block is built with take two
rounds. Lanes take segments in stream order, in turn.

The image settings (width, depth, signedness, and the alignment and lane mask
from CONTROL) are latched once, by the dispatcher, at each image's first
segment. They travel with every segment record and every strip record, and no
unit reads a live register. Back-to-back images with different settings
therefore overlap safely in the pipeline, and a ring write or a ring reset in
the middle of an image changes nothing in it.

Dispatcher
~~~~~~~~~~

The dispatcher peeks at a packet's first beat, checks the lanes' free buffer
space against TUSER, and then writes the whole packet into one lane's 4 KB
ring. The header is parsed as it passes, and the coded data after it is
written into the ring. Once ``s_axis_tlast`` has been seen, the length check is
final and the lane gets its segment record. Because the record is complete
before a lane starts, every error rule is decided in one place.

The dispatcher also numbers strips continuously across images and computes
the strip and block column of each segment's first block by repeated
subtraction, with no divider. A segment spans up to twelve strips at 24
pixels wide.

Lane
~~~~

A lane decodes one 32-block segment in the order of section 4 of the
standard: the quantized DC values, the AC bit depths, and then, bit plane by
bit plane, stages 0 to 4 down to BitPlaneStop and StageStop or the end of its
bytes. The bit window is a register refilled from the segment buffer, and its
advance from shift amount through codeword decode to the next shift amount
closes in one cycle. The lane decides each element of a block one cycle
ahead, so only the codeword decode and the length select sit in that loop.
The lane section of this specification gives the storage layout and the
pipeline.

Each block has one state word with its significance and sign bits. The lane
reads it as the previous visit ends and works on it in registers, and the
visit writes it back every third cycle (fourth, when a sample update holds
the port) and at its end, so no word is held more than four cycles from its
read, or its last write-back, to its next write-back. Each of these write-backs also serves as a read through a bypass
for the rest of the visit. A pass visits each block once and starts only
after the previous pass's last write-back, so no other read can meet a word
whose update is in flight. The lane section gives the port schedule.

A lane starts the next segment only once the gather has drained the previous
one, and it first writes zeros over the coefficient store. No state therefore
survives from one segment to the next, and a drain always delivers its own
segment's coefficients. The zero pass costs 256 cycles a segment, and the
lane takes the next segment's record while it still decodes, so its ring
already holds the next segment's bytes.

Gather and band store
~~~~~~~~~~~~~~~~~~~~~

A drained block arrives as eight beats of eight 19-bit samples, with the
subband weights already removed. Each beat writes one word into each of its
strip slot's four macros (L23, HL1, LH1, HH1), at address ``8 * column + k``
for beat ``k``. A strip at full width fills all 2,048 words.

Strip ``n`` uses slot ``n mod 4`` and may be written only after strip
``n - 4`` has been released by the transform. An empty slot is not enough,
because at narrow widths a short segment of a later strip can finish first,
and letting it take the slot of a strip that is still to come deadlocks the
decoder. The gather drains a lane block by block while the block's strip may
be written, and otherwise moves to the oldest other lane whose next block may
be written. It asks the next lane for a block while the previous block's
beats arrive, so blocks drain at eight cycles each.

Inverse transform and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transform runs the standard's three levels of integer 9/7 synthesis,
column then row, in shift-and-add arithmetic with the standard's boundary
formulas at all four image edges. One level engine serves the three levels
in turn, pass by pass, because only one level has work at any moment. Column
synthesis keeps its context lines in the line store and row synthesis is a
register pipeline. Samples are 19-bit
two's complement, two to a 39-bit word. The transform section of this
specification gives the schedule.

Memory budget
-------------

The requirements count 16 SRAM macros, one for each lane and eight for the
transform's context lines. The plan at eight lanes needs 36, for two
reasons.

First, the 9/7 predict step reaches two rows ahead at each level, so image row
``8k + 3`` needs level-3 row ``k + 3``. The output of strip ``k`` must wait for
strip ``k + 3``, and the coefficients of four strips are alive at once. At
2,048 pixels a strip holds 256 x 64 = 16,384 samples, so four strips need
65,536 sample slots. The eight context macros give 8 x 4,096 = 32,768, of
which the context lines themselves take about 11,000. Without a band store
the lanes could not release strip ``k + 1`` before strip ``k`` is out, and the
decoder would stop at full width.

Second, segments arrive one after another on one stream, while each lane
consumes its segment at about 1.2 bits a cycle for 10,000 cycles. Every lane
therefore needs its whole segment buffered, 4 KB at up to 16 bits a pixel.

====================== ===================== ======= ============== ==================================================
memory                 macro                 count   used           holds
====================== ===================== ======= ============== ==================================================
lane store             ``fakeram7_256x256``  8       256 x 256      2,048 coefficients of 32 bits with their state
segment buffer         ``fakeram7_2048x39``  4       2,048 x 32     4 KB for each of two lanes
band store             ``fakeram7_2048x39``  16      2,048 x 38     four slots of L23, HL1, LH1, HH1, 4,096 samples each
line store             ``fakeram7_2048x39``  8       2,048 x 38     context lines of levels 1 to 3
====================== ===================== ======= ============== ==================================================

The table counts the plan's eight lanes. With ``LANES`` lanes the block has
``LANES + ceil(LANES / 2) + 24`` macros, so the four lanes that the block is
built with (see below) need 30. The 256x256 is 33.25 x 84.0 um and the
2048x39 is 20.33 x 166.6 um, so 36 macros cover 8 x 2,793 + 28 x 3,387 =
117,200 um2 and 30 cover 4 x 2,793 + 26 x 3,387 = 99,230 um2. Their Liberty
views are
typical only and carry a 10% derate, so every figure that depends on an SRAM's
timing or power is an estimate.

Throughput
----------

A segment covers 32 x 64 = 2,048 pixels. At about 6 coded bits a pixel it
holds about 12,300 bits, and a lane must finish it within 10,000 cycles, which
is about 1.23 bits a cycle. Eight lanes then give 8 x 2,048 / 10,000 = 1.64
pixels a cycle, above the 1.6 that the requirements give for eight lanes.
A lane's period is its decode plus its zero pass and the drain of its 32
blocks (256 cycles at eight a block), and the period budget is 10,240 cycles
for 1.6 pixels a cycle. The lanes as built decode a segment of about 6 bits
a pixel in at most about 8,700 cycles, for a period of about 9,200.

The transform and output run in passes of one level at a time. At 2,048
pixels a strip takes the transform about 9,500 cycles of its own, so at 1.6
pixels a cycle it is busy nearly all the time, and it is the unit that bounds
the block once eight lanes feed it.

The block is built with four lanes (see below), and its throughput goal is
819 pixels per 1,000 cycles: four lanes, each finishing a 2,048-pixel segment
within 10,000 cycles, give 4 x 2,048 / 10,000 = 0.819 pixels a cycle. The
1,600 of the requirements is the figure for eight lanes.

The testbench's workload run decodes one image 2,048 pixels wide and 24 strips
tall at about 6 bits a pixel, whose first six strips are flat. It prints
``FIGURE pixels_per_kcycle``, the pixels sent per 1,000 cycles from the first
beat of row 48 to the first beat of row 144, and ``FIGURE
worst_segment_cycles``, read from MAX_SEGMENT_CYCLES. The specification bounds
them at 819 or more and 10,000 or fewer.

Size and lane count
-------------------

The lane count moves the size most. The first synthesis of every unit at the
plan's eight lanes gave 249,935 cells, because the first lane took about
27,500 cells alone. After the lane was reworked, synthesis gave 147,523 cells
at eight lanes, 84,296 at four and 69,344 at three. So a lane takes about
15,600 cells in the block and the rest of the block about 22,000. The
requirements estimate about 80,000 instances, and one sign-off run fits about
110,000 cells on our build machine. Four lanes come nearest to 80,000, and the
block is built with ``LANES`` = 4.

Four lanes cost throughput. Each lane takes about 9,200 cycles a segment with
its zero pass and drain, so four lanes decode about 4 x 2,048 / 9,200 = 0.89
pixels a cycle, and the workload run measures 962 pixels per 1,000 cycles
(1,006 in release 1.0, before the state word path changed) against the goal
of 819. Eight lanes would reach the requirements' 1,600, but only with lanes
of about 7,000 cells each within the same size. The lane count record in the
run records gives the runs behind these figures.

With four lanes a full-width strip of eight segments takes two rounds of the
lanes, about 18,400 cycles, and the lanes, not the transform, bound the
block. The period budget of 10,240 cycles above is that of eight lanes.

Clocks, resets and modes
------------------------

============ ========= ======================= ===============================
clock        period    source                  drives
============ ========= ======================= ===============================
``clk``      0.952 ns  port ``clk``            everything but the ring node
``ring_clk`` 10 ns     port ``ring_clk``       the ring node and CONTROL
============ ========= ======================= ===============================

The clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both. Two modes are timed: ``func``, and ``shift`` with
``scan_en`` at 1 and both clocks at 10 ns. Setup closes at SS (0.63 V, 100 C),
and hold at both SS and FF. Every cell and net carries a 5% derate early and
late, and the SRAMs 10%.

Port budgets count from the mean clock arrival at the registers:

============================ ======================= ================
ports                        budget                  edge
============================ ======================= ================
``s_axis_*``                 430 ps in and out       north
``m_axis_*``                 380 ps in and out       south
``ring_in_*``                4 ns                    north
``ring_out_*``               4 ns                    south
``scan_in``, ``scan_en``     4 ns in ``shift``       north
``scan_out``                 4 ns in ``shift``       south
============================ ======================= ================

Each port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Every other flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. The four handshake
outputs are ANDed with a synchronized reset, so they fall with the
asynchronous assertion and no port takes or offers a transfer while the logic
behind it is in reset. The ring node gates ``ring_in_ready`` and
``ring_out_valid`` with its own reset, so they open on the edge at which the
node leaves reset. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by a
second ``clk`` synchronizer, which keeps the reset's fanout off the path to
``s_axis_tready``. Its first stage and the units' can resolve the release one
edge apart, which is harmless in either order: the dispatcher holds its ready
low in reset and raises it three cycles after the reset at the soonest, and
``m_axis_tvalid`` stays low from reset until the first pixel.

The ring node and CONTROL live on ``ring_clk``. Status and counters live on
``clk`` and are read by snapshot. Every crossing is a request and acknowledge
handshake with the data held stable, through two-flop synchronizers, and each
side sees the other's reset state. A reset of one domain leaves the other
running, as the interface description sets out.

DFT and clock gating
--------------------

The block has full scan in 16 chains. Chains 0 to 14 hold the ``clk`` flops and
chain 15 the ``ring_clk`` flops, so no chain crosses domains. Flops are swapped
for scan flops after the floorplan and stitched by location after a first
global placement. The reset synchronizers keep their asynchronous flops, which
have no scan twin, and stay out of the chains. ASAP7's scan flop has only an
inverted output, so a chain can invert between flops, and the shift
simulation allows for it.

Clock gates are ICG cells behind the ``idc_clock_gate`` wrapper, with the test
enable on ``scan_en``: one for each lane, the gather, the transform's level
engine, which the three levels share, and the output. Each SRAM wrapper also
gates its macro's clock with the access enable, with the test enable tied
low, because the macros are not scanned. SRAMs, clock gates and
synchronizers each sit behind a wrapper module.

Floorplan
---------

The outline is a tall rectangle of about 3.5:1 at 62% starting utilization,
with the long east and west edges against the neighbouring blocks and no pins
on them. At the plan's eight lanes the macros take about 117,000 um2 and the
cells about 15,000 um2, which gives a core of about 213,000 um2, roughly
250 um wide and 870 um tall. With four lanes the 30 macros take 99,230 um2
and the synthesized cells 11,410 um2, so the core is 226.8 x 790.6 um
(3.49:1) at 61.7% and the die 231.1 x 794.9 um.

The macros stand against the east and west edges as two walls, pins facing a
central logic spine that runs north to south with the data. From north to
south come the dispatcher with its segment buffers, the lanes with their
stores (lanes 0 and 1 west, 2 and 3 east, two side by side), then the band
store and line store around the transform, and the output at the south edge.
The spine is about 32 um wide between the store walls. The stream input and
ring input pins are on the north edge, the pixel output and ring output pins
on the south edge. Every macro keeps a halo and a channel at its pin edge, and
soft blockages keep the placer out of the channels. The floorplan section of
this specification gives the placed coordinates and the channel widths.

Power grid and IR drop
----------------------

The grid uses M1 rails and M6/M7 straps over the whole core and the macros.
M7 runs north to south as the top layer, so the supply pins are the M7 straps
over their whole length, where the chip's own M7 grid lands on them. The
block's drop is measured from there. Over standard cells the M7 straps stand
at most about 20 um apart, because the M1 rails reach the grid only through
V1 to V6 stacks under them. M6/M7 vias use a cut pitch that meets the V6
spacing rule.

The static drop limit is 3% on each rail. The macros count at 8 mW for each
256x256 and 5 mW for each 2048x39, 204 mW in all at eight lanes and 162 mW
at four, on top of the cells' power from the workload's activity. A feed only
at the north and south ends of straps about 800 um long would drop far more
than 3% with the SRAM current alone, which is why the chip must feed the
straps along their length. The integration notes state this.
