Inverse transform
=================

The back end turns the coefficients in the band store into raster pixels. It
runs the three levels of the standard's integer 9/7 synthesis (Image Data
Compression, CCSDS 122.0-B-2, section 3), level 3 first, columns before rows
at each level, and packs the level-1 rows into 64-bit beats. All the
arithmetic sits in one level engine that makes one pass over a row at a time.
A controller picks the next pass and hands the engine the level as one more
pass setting, together with the row, the slots and the beat count. Only one
pass runs at any moment, so the engine has the band store read ports and the
eight line store macros to itself and needs no arbitration.

Lifting
-------

Write ``c(n)`` for the low rows and ``d(n)`` for the high rows of a level, and
``e(n)`` for the even output rows. Synthesis in one direction is

* ``e(n) = c(n) + floor((2 - d(n-1) - d(n)) / 4)``
* ``x(2n) = e(n)``
* ``x(2n+1) = d(n) + floor((8 - e(n-1) + 9 e(n) + 9 e(n+1) - e(n+2)) / 16)``

with ``d(-1) = d(0)``, ``e(-1) = e(1)``, ``e(N) = e(N-1)`` and
``e(N+1) = e(N-2)`` at the edges of a line of ``N`` pairs. These mirrors give
exactly the standard's own formulas for the first and last two samples. The
multiply by 9 is a shift and an add, and the divisions are arithmetic shifts.
Every stored value is a 19-bit two's complement sample.

Passes
------

A level with ``N`` rows of each subband (``N`` is 4, 2 or 1 times the number
of strips for levels 1, 2 and 3) works in steps. Step ``n`` takes row ``n`` of
its four inputs and makes two output rows, in two passes:

* pass A(n) reads ``c(n)`` and ``d(n)``, ``d(n-1)`` from the line store and
  ``d(n-2)`` from the band store, and ``e(n-3)``, ``e(n-2)``, ``e(n-1)`` from
  the line store. It writes ``e(n)`` and ``d(n)`` back and runs the odd row
  ``x(2n-3)`` through row synthesis.
* pass B(n) reads ``e(n-1)`` and runs the even row ``x(2n-2)`` through row
  synthesis.

The order for one level is A(0), A(1), B(1), A(2), B(2) and so on up to
A(N-1), B(N-1), then A(N), B(N) and A(N+1), where the last three passes read no
new row and use the bottom mirrors. A(0) and A(1) only fill the line store.
The engine writes ``d(n)`` back as soon as a beat's reads are in, and
``e(n)`` after the second lifting stage. Neither slot is read again in the
same pass, so the early writes are safe, and the column lifting needs no
registers to carry them to the end of its pipeline.

The rows leave in raster order, so the output of level 1 goes straight to the
packer and the outputs of levels 2 and 3 go to a row buffer that the next
level reads as its ``c`` input for the left half of the columns.

A pass handles two column pairs a beat. Row synthesis is a register pipeline
that takes one beat of two ``(c, d)`` pairs and gives four samples, one beat
behind, with one extra beat at the end of the row for the right-edge mirrors.
At level 3 a row can have an odd number of column pairs (width 24 gives 3),
and the last input beat is then half full.

Schedule
--------

A beat of pass A takes P cycles, because the band store macros give one word
a cycle and a level reads several rows of the same macro:

===== === ============================================ ==============================
level P   band reads in one beat                       line store reads and writes
===== === ============================================ ==============================
1     2   HL1, LH1, HH1 of row n, then LH1, HH1 of n-2 four even slots, two high slots, one row buffer word
2     3   HL2, LH2, HH2 of row n from the L23 macro,   same, plus a row buffer write
          LH2, HH2 of row n-2 from the older strip
3     4   words 0 and 1 of two blocks of strip n,      same, no row buffer read
          word 1 of the same blocks of strip n-2
===== === ============================================ ==============================

Pass B reads one line store row, both macros of a pair at once, so it runs at
one beat a cycle (four samples). Every pass after A(1) also has one flush
beat for the right-edge mirrors of row synthesis. For a padded width ``W`` a
strip therefore takes

* level 1: four steps of ``W/4 + 1`` beats at 2 cycles plus ``W/4 + 1`` at 1 cycle
* level 2: two steps of ``W/8 + 1`` beats at 3 cycles plus ``W/8 + 1`` at 1 cycle
* level 3: one step of ``W/16 + 1`` beats at 4 cycles plus ``W/16 + 1`` at 1 cycle

which is ``4.31 W + 25`` cycles, or 8,857 cycles at 2048 pixels. Each of
the 14 passes then costs 23 cycles more: 20 cycles of drain, so that the last
line store write lands before the next pass reads, and three to pick and
start the next pass. In pass B of level 1 the engine also waits for room in
the output queue (see Output). At 2048 pixels that adds up to about 9,430
cycles a strip of 16,384 pixels.

The bench measures 9,495 cycles a strip in steady state, which is 1.73 pixels
a cycle against the 1.6 that the block must deliver. We counted the engine's
cycles over that run once with a probe in the bench, with the 11-entry queue
that the packer had then (9,747 cycles a strip): 94% issuing beats, 3.0% in
drain, 2.6% waiting for queue room, 0.4% picking passes, and almost none
waiting for a strip. A twelfth entry removed the wait for queue room (see
Output). The rest of the gap to the sum above is the flush passes
at the image boundary, which fall inside the measured window. The engine is
the limit, so a shorter drain or fewer passes is where more speed would come
from.

The controller always runs the lowest level whose next pass has its input, so
level 1 runs whenever it can, level 2 only when level 1 waits for a row of
LL1, and level 3 only when level 2 waits for LL2. A row buffer then never
holds more than two live rows.

Strip release
-------------

Strip ``s`` holds rows ``4s`` to ``4s+3`` of level 1, ``2s`` and ``2s+1`` of
level 2 and row ``s`` of level 3. A(n) reads band rows ``n`` and ``n-2``, so
the last reads of strip ``s`` are A(4s+5) at level 1, A(2s+3) at level 2 and
A(s+2) at level 3. Level 1 reaches A(4s+5) last: it needs LL1 row ``4s+5``,
which level 2 makes in A(2s+4), which needs LL2 row ``2s+4``, which level 3
makes in B(s+3). We release strip ``s`` as soon as the last band read of
A(4s+5) has been captured, about 20 cycles before the pass ends. From then on
the gather may write the slot, because the rest of the pass reads only the
line store.

That release needs no strip beyond ``s+3``. Level 3 reaches B(s+3) with strips
up to ``s+3``, level 2 reaches A(2s+4) with band rows up to ``2s+4`` (strip
``s+2``) and level 1 reaches A(4s+5) with band rows up to ``4s+5`` (strip
``s+1``). The gather writes strip ``s+4`` only after strip ``s`` is released,
and strip ``s`` is released using strips up to ``s+3`` only, so the two never
wait on each other. This holds for every width, because a pass depends on
rows and never on columns, and for every height, because the last strip of
an image takes the bottom mirrors instead of waiting: A(N), B(N) and A(N+1)
read only rows up to ``N-1``. At the last strip A(4s+5) is A(N+1) of level 1,
the final pass of the image, which releases that strip too.

The next image starts once level 1 has finished the last one. Every level
then takes its settings from the new image's first strip record, so two
images never mix in the engine. The packer keeps the settings of the image at
the head of its queue apart from those of the image that fills it (see
Output), so the last rows of one image and the first of the next can share
the queue.

An image stays open in the transform from its first strip until its final
level 1 pass has ended, and ``busy`` is high all that time. The passes after
the last pixel, which compute the padding rows that the packer drops, are
therefore still counted. In a 2048 x 20 image, for example, four level 1
passes follow the last pixel.

We do not start levels 3 and 2 of the next image early. With one engine that
would only reorder passes, since level 1 of the old image keeps the engine
busy until its final pass. The bench saw the engine idle for three cycles at
an image boundary. The time an image loses at its start goes to waiting for
its first strips, which the gather can only write as the previous image
releases its last slots.

Line store
----------

The eight macros form four pairs. A row of a level is stored as words that
hold the left and right half samples of one column pair, with even column
pairs in the first macro of the pair and odd ones in the second, so that one
access of both macros gives a whole beat.

==== ======================= =============================================
pair macros                  holds
==== ======================= =============================================
0    0, 1                    even rows ``e(n)`` with ``n mod 4`` = 0 and 1
1    2, 3                    even rows with ``n mod 4`` = 2 and 3
2    4, 5                    high rows ``d(n)`` with ``n mod 2`` = 0 and 1
3    6, 7                    four LL1 rows and four LL2 rows
==== ======================= =============================================

A row of level 1 is ``W/2`` column pairs, 512 words a macro at 2048 pixels,
level 2 half of that and level 3 a quarter, so each macro of pairs 0 to 2
holds 2 x (512 + 256 + 128) = 1,792 words. Pair 3 holds four LL1 rows of 256
words and four LL2 rows of 128, 1,536 words a macro. In samples that is
3 x 2 x 3,584 for the lifting window and 6,144 for the row buffers, about
27,600 of the 32,768 that the macros hold.

In pass A every slot of a pair is read in its own cycle of the beat (even
slots in cycle 0, odd ones in cycle 1), and a write waits in a register for a
cycle in which its pair is not read. Pass B reads one slot on both macros
every cycle and writes the row buffer, which pass B never reads.

Output
------

The packer drops padding rows (the last ``pad_rows`` of the image) and the
beats of padding columns, clamps each sample to the pixel range, and puts the
beat into a 12-entry queue. Each queued pixel keeps only the 12 bits that
the clamped value can need. The output register then sign-extends or
zero-extends it to 16 bits and shifts it left by ``16 - pixel_depth`` when
the image is left-aligned. Pixel ``x`` sits in bits ``16 (x mod 4)`` up. A
row ends with ``tlast``, and its last beat keeps only its valid pixels in
``tkeep`` and carries zeros in the others. The first beat of an image has
``tuser`` set. Reset clears the count, first and last bits of the output
register along with ``tvalid``, so ``tkeep``, ``tuser`` and ``tlast`` are low
rather than unknown until the first beat.

The alignment needs the settings of the image whose beat leaves the queue,
which may not be the image that the engine works on. The packer therefore
holds two formats (sign and shift): the one of the image being sent, and the
one taken from the engine's image when a first beat enters the queue. The
second replaces the first when that beat leaves. An image has at least 17
rows of 5 beats, far more than the queue holds, so the queue never contains
two image starts.

Level 1 issues a beat only when ``in_flight + queue_count + 2`` is at most
12, where ``in_flight`` counts the beats between issue and the engine's
output. The 2 is the beat being issued and the one in the clamp register. A
stall of ``m_axis_tready`` then never has to stop a pipeline that is reading
a macro. Pass B of level 1 has about 8 beats in flight, and with the queue
holding a beat or two besides, it needs 12 entries to run at full rate while
the sink takes every beat. The throughput set takes 9,495 cycles a strip with
12 entries, 9,747 with 11 and 10,071 with 10. A thirteenth entry gains
nothing.

Verification and results
------------------------

The unit bench (``tests/unit/transform/run.sh``) builds the block in
Verilator, fills the band store the way the gather does (strip ``n`` only after
strip ``n-4`` is released) and checks every pixel, ``tkeep``, ``tlast``,
``tuser``, the ``ev_pixels`` total and the ``ev_image_done`` count against the
reference model. The band words and the expected pixels come from the model's
forward and inverse transform of its synthetic images, and for two images from
its encoder and block decoder. Each set runs its images back to back.

============ ========================================================== ======
set          images                                                     result
============ ========================================================== ======
smoke        24 x 24, 48 x 17                                           pass
small        widths 24 and 48, every height 17 to 64, depths 4 to 12    pass
medium       widths 136, 200, 1001, 1002, six heights each              pass
wide         2048 x 17, 33 and 64                                       pass
clamp        disturbed coefficients, two encoded images (one truncated) pass
back         1002 x 40, 24 x 17, 200 x 64 in one stream                 pass
throughput   2048 x 128 then 2048 x 64                                  pass
============ ========================================================== ======

``STALL=30 tests/unit/transform/run.sh`` drops ``m_axis_tready`` on 30% of the
cycles. The bench compares all four pixels of every beat, so the unused
pixels of a row's last beat must be zero. The bench was seen to fail on real
faults while the block was brought up (row buffer slots off by two rows, beat
counts too narrow at 2048 pixels, unused pixels not cleared), on a
deliberately wrong odd-sample formula in the model, on a packer that took the
format of the wrong image, and on a release at the start of A(4s+5) in place
of its end.

The steady-state figure is the mean time between strip releases 4 and 19 of
the throughput set, which ``tests/unit/transform/run.sh throughput`` prints.
The wide set has short images, so its window takes in image boundaries.

============ ===================== ==================== =====================
set          cycles a strip        pixels a cycle       with ``STALL=30``
============ ===================== ==================== =====================
throughput   9,495                 1.73                 10,360
wide         9,857                 1.66                 10,636
============ ===================== ==================== =====================

Synthesis of ``idc_transform`` alone runs the project's synthesis script on
the unit's own constraints (``tests/unit/transform/transform.sdc``: 952 ps,
30 ps uncertainty, the derates and port delays of the functional mode):

.. code-block:: sh

   make synth TOP=idc_transform SDC_FUNC=tests/unit/transform/transform.sdc \
        SYNTH_DIR=build/transform/synth

Timing is judged by the tool's estimate of the layout, which includes repair.
SLVT cells must stay at or below a quarter of the instances.

======================================= ======== ====== ============ =====
design                                  cells    flops  slack (ps)   SLVT
======================================= ======== ====== ============ =====
three level engines                     34,440   11,294 2            9.8%
one shared engine                       15,910   4,200  5            4.2%
one shared engine, 12-entry queue       16,115   4,254  2            4.2%
======================================= ======== ====== ============ =====

The shared engine accounts for most of the saving (a little over 17,000
cells). The rest came from writing ``d(n)`` and ``e(n)`` back early, one band
store address register a slot in place of one a macro, 12-bit pixels in the
output queue, and one queue entry less, which we later put back for speed.
The largest single part left is the output queue, which holds 648 of the
flops. The timing report before repair shows the path from ``m_axis_tready``
through the queue's pop to ``queue_count`` short by 275 ps with 12 entries
(137 ps with 11), because the pop enables about 120 registers. Repair covers
it in the estimate, and in the synthesis of the whole block it is not among
the ten latest paths, but the layout should be watched there.

Ports
-----

The block is ``idc_transform``. It contains the band store (``idc_band_store``),
the line store (``idc_line_store``), the level engine
(``idc_transform_level``) with its column lifting (``idc_transform_column``)
and row synthesis (``idc_transform_row``), and the packer (``idc_output``).
The engine and the packer each have a clock gate. The band store registers
one read address a slot, because the engine never reads two words of one
slot in the same cycle, and the gather and the engine never share a slot.

================== ===== ============== ==================================================
port               dir   width          meaning
================== ===== ============== ==================================================
clk, rst_n         in    1              clock and synchronized reset
test_enable        in    1              test enable of the two clock gates
band_slot          in    2              slot the gather writes
band_address       in    11             word ``8 * column + k``
band_write         in    1              write strobe
band_data          in    4 x 39         words for L23, HL1, LH1, HH1
strip_valid        in    4              slot holds a complete strip
strip_record       in    4 x strip_t    record of the strip in each slot
strip_release      out   1              one-cycle pulse, slot ``release_slot`` is free
release_slot       out   2              slot released
m_axis_tdata       out   64             four pixels
m_axis_tkeep       out   8              byte enables, short only on the last beat of a row
m_axis_tuser       out   1              first beat of an image
m_axis_tlast       out   1              last beat of a row
m_axis_tvalid      out   1              beat valid (the top ANDs it with the reset)
m_axis_tready      in    1              sink takes the beat
ev_pixels          out   3              pixels in a beat that was taken, else 0
ev_image_done      out   1              pulse with the last beat of an image
busy               out   1              an image is open, a strip is valid, a pass runs, or a beat is queued or on the port
================== ===== ============== ==================================================
