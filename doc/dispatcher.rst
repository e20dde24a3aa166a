Dispatcher and segment buffer
=============================

The dispatcher turns the compressed stream into work for the lanes. It takes
one packet at a time, writes the whole packet, header included, into the 4 KB
ring of one free lane, and keeps the first 20 bytes aside. Once ``tlast`` has
passed, it parses those bytes as the segment header of the CCSDS 122.0-B-2
Image Data Compression standard (section 4.2, parts 1 to 4), applies the
error rules, and hands the lane a ``segment_t`` record. Because the record
leaves only after the packet has ended, its length and every error verdict
are final, and no lane ever has to undo work.

The segment buffer holds the rings. It is ``ceil(LANES/2)`` macros of
``idc_sram_2048x39``, and lane ``i`` owns words ``1024 * (i % 2)`` to
``1024 * (i % 2) + 1023`` of macro ``i / 2``. A word carries four stream
bytes, the first in bits 31:24, so a lane reads its bit stream MSB first.

Packet flow
-----------

A packet goes through these steps. The numbers are cycles at the nominal
clock, for a packet that finds a lane at once.

============ ========== ==========================================================
step         cycles     what happens
============ ========== ==========================================================
peek         2          ``s_axis_tuser`` and byte 0 are read before the first beat
                        is taken, and a new image waits here while ENABLE is 0
choose       1          the packet waits until the lane whose turn it is has a free
                        record slot and room for the TUSER length
data         5 a beat   each beat is registered, then written as up to four words
parse, check 3          header fields, verdicts and the record are built
advance      1 to 11    strip and column move past the segment's blocks
send         1 or more  the record waits for the last ring write, then for ``seg_ready``
============ ========== ==========================================================

The input side takes 16 bytes in five cycles, 3.2 bytes a cycle. The lanes
consume about 1.2 bits a cycle each, so eight lanes need about 1.2 bytes a
cycle, and the stream is never the bottleneck. ``s_axis_tready`` comes
straight from flops. The top ANDs it with a second copy of the synchronized
reset, which drives nothing else and so keeps the port path short.

Lane choice and ring space
--------------------------

The enabled lanes take packets in turn. A register holds the lane whose turn
it is, and a packet goes to the first enabled lane from there on, so a lane
outside the mask is passed over. The packet waits until that lane can take
it, which means ``seg_ready`` is high and its ring has room for
``ceil(min(TUSER, 4096) / 4)`` words, and the turn then moves to the next
lane. The mask is CONTROL.LANE_MASK as it stood when the image's first segment
was let in. A mask that enables none of the lanes that exist counts as all
ones, so a stale mask cannot stall the block. A first segment is chosen under
the new mask, and the image's later segments under the same one. The empty
records that close an image go to the lowest lane with a free record slot and
leave the turn alone.

We wait for the lane in turn even when another lane is free. At 2,048 pixels
a strip is exactly eight segments, so with eight lanes every lane gets one
segment of each strip. When a packet went to the lowest free lane instead,
lane 0 took segments 0 and 1 at the start. A lane decodes its segments one
after the other, so such a strip waits a whole decode longer. With the lane
as it was before its rework, which freed its record slot as soon as a decode
ended, one lane often held two segments of a strip later on too, and the
workload ran at 1,327 pixels per 1,000 cycles in place of 1,565. The
reworked lane frees its slot only at its last drain request, and then the
old choice settles into one segment per lane after the first two strips, so
the workload gains nothing more (1,564 and 1,565). The turn keeps the
spread from the first strip on, whatever the decode times. The wait is
safe, because the lane in turn only holds segments that are older than the
waiting packet, and those never depend on it.

Every packet starts on a word boundary at the lane's ring head. The record's
``start_byte`` is the head in bytes plus the header length, so the lane skips
the header itself. For example, a first segment with parts 1 to 4 has a
19-byte header. At head word 100 it gets ``start_byte`` = 419.

The dispatcher books space per lane: a count of used words and a queue of four
entries with the word count of each record handed over. Each ``seg_free``
pulse releases the oldest entry. We expect exactly one ``seg_free`` for every
record, in order, also for records with ``data_bytes`` = 0. A missing pulse
leaks ring space, and an extra one lets a later packet overwrite live bytes.
Bookings are made a cycle after the hand-off and the free, to keep the ring
adders off the lane ports. A packet is chosen at least two cycles after the
last hand-off, so it never sees a stale count.

Words are written only while the packet fits the room it was given at the
choice. A packet longer than its TUSER (a LENGTH error) can therefore lose its
tail when its lane is nearly full. It then decodes as a truncated segment.
Stalling instead could deadlock, because the lane may be waiting on the band
store, which may be waiting on this very packet.

Header parse and image settings
-------------------------------

The header parts follow one another, so their offsets depend on the flags of
part 1A:

======= =========== ======================================================
part    bytes       offset
======= =========== ======================================================
1A      3           0
1B      1           3, present with EndImgFlag
2       5           3 or 4
3       3           after part 2, when present
4       8           after part 3, when present
======= =========== ======================================================

The image settings (width, blocks a row, depth, signedness, ALIGN_MSB and the
lane mask) are latched from a valid first segment and go into every record of
that image. Part 2 values and S carry from segment to segment within an image.
A first segment without part 2 starts from no byte limit, DCStop 0,
BitPlaneStop 0 and StageStop 3. A SegByteLimit of 0 means no limit. Otherwise
``data_bytes`` = min(stored bytes, SegByteLimit) minus the header length, and
never below 0. Part 4 on a later segment is checked but never changes the
settings.

Strip and column
----------------

Each record carries the strip and block column of its first block. Strips
are numbered on from image to image and wrap at 2^16. Only ``rst_n`` sets
them back to 0. After a record of n blocks, the dispatcher adds n to the
column and subtracts the blocks a row once a cycle while the column is at or
past it, counting a strip each time. At 24 pixels (3 blocks a row) a 32-block
segment starting at column 2 takes 11 cycles and ends at strip + 11,
column 1.

Errors
------

Every packet gives one ``ev_segment`` pulse, and one ``ev_error`` pulse with
a bit for every kind it raised, so ERRORS counts it once. The header verdict
takes the first that applies:

#. no image open and no StartImgFlag: BAD_HEADER,
#. a header cut by ``tlast``, or a reserved field that is not 0: BAD_HEADER,
#. a bad S in part 3 (0 or above 32), or part 4 with the float DWT, extended
   depth, a depth of 0 or above 12, a width outside 17 to 2,048, TransposeImg
   or custom weights: UNSUPPORTED,
#. a first segment without part 3 or part 4: BAD_HEADER,
#. S other than 32 without EndImgFlag: UNSUPPORTED.

LENGTH (TUSER differs from the bytes received) and OVERSIZE (more than 4,096
bytes or a TUSER above 4,096) are raised beside the verdict. Bytes after the
4,096th are never stored.

================================================ ============================================
case                                             outcome
================================================ ============================================
verdict on a first segment                       the image is rejected, no record
later segments of a rejected image               discarded, BAD_HEADER each
verdict on a later segment of an open image      a record of 32 empty blocks, EndImgFlag ignored
first segment while an image is open             empty records complete the open image's
                                                 strip (a whole strip if it had just ended),
                                                 the last one marked end, and BAD_HEADER is
                                                 added to the new packet's pulse
a last segment that leaves its strip short       its record goes out without the end mark,
                                                 and empty records complete the strip with
                                                 the end mark and PadRows
================================================ ============================================

Empty records have ``data_bytes`` = 0 and zero bit depths and stop fields.
They need a free record slot but no ring space. These rules match the
reference model's decode.

Segment buffer arbitration
--------------------------

Each macro serves one access a cycle: a read of either of its lanes or a
dispatcher write. Reads go first, alternating between the two lanes when both
ask. A write that has lost three cycles in a row takes the next one, so two
lanes that read every cycle still leave it a quarter of the slots. The grant
is combinational from ``buf_req``, the macro is accessed in that cycle, and
its data is registered once, so ``buf_valid`` and ``buf_data`` arrive exactly
two cycles after ``buf_gnt``. The two lanes of a macro share the data
register, because only one of them can read in a cycle.

Ports
-----

Dispatcher ports other than ``clk``, ``rst_n``, ``test_enable`` (unused, the
dispatcher has no clock gate) and the ``s_axis`` stream:

================================ ======= ============= =================================================
port                             dir     width         meaning
================================ ======= ============= =================================================
``cfg_enable``                   in      1             CONTROL.ENABLE, checked at a first segment
``cfg_lane_mask``                in      10            CONTROL.LANE_MASK, latched at a first segment
``cfg_align_msb``                in      1             CONTROL.ALIGN_MSB, latched at a first segment
``seg_valid``, ``seg_ready``     out, in LANES         record handshake, one lane at a time
``seg_record``                   out     ``segment_t`` shared record bus
``seg_free``                     in      LANES         one pulse for each record once its bytes are read
``write_valid``, ``write_ready`` out, in 1             ring write and its same-cycle grant
``write_lane``                   out     4             lane whose ring is written
``write_address``                out     10            word in that lane's ring
``write_data``                   out     32            four stream bytes, the first in bits 31:24
``ev_image_start``               out     1             a valid first segment opened an image
``ev_segment``                   out     1             a packet has ended
``ev_error``                     out     4             kinds raised by that packet, in the same cycle
``busy``                         out     1             a packet or record is in progress
================================ ======= ============= =================================================

The segment buffer takes ``buf_req``, ``buf_addr``, ``buf_gnt``, ``buf_data``
and ``buf_valid`` of every lane as the interface description gives them, and
the dispatcher's write port above.

Verification
------------

``python3 tests/unit/dispatch/run_dispatch.py`` builds the dispatcher and the
segment buffer with behavioural lanes and runs five streams, each once with
patient lanes and once with greedy readers and a stalling source. The lanes
read every record's bytes back through the buffer. The script compares the
records, those bytes, the lane choice (the lane in turn, taken as soon as it
is ready) and the event counts with its own expectation, and holds that expectation to the reference model's decode of
the same packets.

=============== ==============================================================================
stream          contents
=============== ==============================================================================
model           five model-coded images with byte limits, fill, stops and a code word length
basic           five back-to-back images of widths 17 to 2,048, one under a two-lane mask
errors          every error rule, a closing image, a short last segment, a zero byte limit
backpressure    slow lanes and 4 KB segments at 2,048, 136 and 1,000 pixels
enable          a first segment held by ENABLE, then a reset and a stream that resumes
=============== ==============================================================================

All ten runs pass. The check was seen to fail when the depth limit in the
RTL was moved from 12 to 13, and when the lane choice went back to the
lowest free lane.

``python3 tests/unit/dispatch/smoke_top.py`` builds the whole ``idc_top``
around a 48 x 24 model-coded image and checks every output pixel, and it
passes. ``tests/unit/dispatch/build_top.sh`` builds the top alone, with
stand-ins for a unit that has not landed.

Both benches run at three lanes, the block's default. Their builds go to
``build/dispatch`` unless ``BUILD`` names another folder.

Clock gating
------------

The dispatcher holds four banks of registers that load on a known condition
and keep their value otherwise, so each sits behind its own
``idc_clock_gate`` with that condition as the enable and ``test_enable``
(``scan_en`` at the top) holding it open in shift. The registers keep their
``if`` and their names, so the gate only removes clock edges on which
nothing would load.

================ ============================ =========================================== =========== ===========
Gate             Enable                       Registers                                   RTL bits    Enable high
================ ============================ =========================================== =========== ===========
``u_stage_gate`` ``input_accept``             ``stage_data``, ``stage_keep``,             145         4.2%
                                              ``stage_last``
``u_hold_gate``  ``beat_accept`` or a         ``hold_words``, ``hold_count``              131         21%
                 granted ring write
``u_parse_gate`` ``state == S_PARSE``         ``part1a`` to ``part4``, ``header_length``  165         0.05%
``u_free_gate``  ``pushed``                   ``free_words`` of every lane                176         0.04%
================ ============================ =========================================== =========== ===========

The last column is the share of the workload's throughput window (rows 48 to
144) in which the enable is high, from ``make register-gating``. The free word
queues load on a booking for their own lane only, so their common gate opens
on any booking (``pushed``) and each queue still checks ``push``.

Timing
------

Synthesis of the dispatcher alone (slow corner, 952 ps, 400 ps on every input
and output) gives 6,908 cells with 1,556 registers. With ideal clocks the
worst slack is -67 ps, and the twenty worst paths all start at ``rst_n``.
In the top that net comes from the reset synchronizer's flop and fans out
over the whole block, so its timing is settled after buffering in the layout.
The synthesis estimate with wires, clock tree and port buffers meets the
clock with 3 ps to spare. The worst path between flops runs from the ring
counts through the room compare and the lane priority into ``word_limit``.
