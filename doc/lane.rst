Decoder lane
============

A lane decodes one segment of up to 32 blocks of bit-plane coded data
(CCSDS 122.0-B-2, Image Data Compression, section 4) into its own
256x256 coefficient store, then hands the decoded blocks to the gather
one block at a time. The lane reads its coded bytes from its ring in the
segment buffer, so it never waits on the input stream once the record is
accepted.

We split the work into a serial parser and a store. The parser owns the bit
window and walks the coded data in stream order: the quantized DC values, the
further DC bit planes, the AC bit depths, and then every bit plane as stage 0
followed by four passes over the blocks (stages 1, 2, 3 and 4). It takes one
element from the window a cycle. The store keeps everything that belongs to a
block (its state word, its DC value and its samples) in the SRAM, turns the
plane bits of each block into read-modify-write cycles in the background, and
drains the finished blocks.

A lane works on one segment at a time. The store is zeroed when the segment
starts, so decoding begins only after the previous segment has been drained.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_enable``
     - in
     - 1
     - test enable of the lane clock gate
   * - ``seg_valid``, ``seg_ready``
     - in, out
     - 1
     - record handshake; ready while the waiting slot is empty
   * - ``seg_record``
     - in
     - ``segment_t``
     - shared record bus from the dispatcher
   * - ``seg_free``
     - out
     - 1
     - one pulse per record, when the lane has finished reading its bytes
   * - ``buf_req``, ``buf_gnt``
     - out, in
     - 1
     - segment buffer read request and same-cycle grant
   * - ``buf_addr``
     - out
     - 10
     - word in the lane ring (4 bytes a word, byte 0 in bits 31:24)
   * - ``buf_data``, ``buf_valid``
     - in
     - 32, 1
     - read data, two cycles after the grant
   * - ``drain_avail``
     - out
     - 1
     - blocks are waiting for the gather; falls when the last one is asked for
   * - ``drain_record``
     - out
     - ``segment_t``
     - record of the segment being drained
   * - ``drain_next``
     - out
     - 6
     - index of the next block to drain
   * - ``drain_req``
     - in
     - 1
     - pulse asking for the next block
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 152
     - eight beats on consecutive cycles, 3 cycles after the request
       (``DRAIN_LATENCY``)
   * - ``segment_done``
     - out
     - 1
     - pulse when a segment becomes ready to drain
   * - ``cycles_last``
     - out
     - 16
     - cycles from the start of decoding to ``drain_avail``, saturating at
       65,535
   * - ``busy``
     - out
     - 1
     - a record is held, decoded or drained

The lane holds two records. The current one is decoded and then drained, and
``drain_record`` is that same register. A second record can wait behind it, and
it moves up when the gather asks for the last block of the current one.
Decoding starts when the store has finished the last drain beat, and
``cycles_last`` counts from that cycle.

Every register of the lane sits behind one ``idc_clock_gate``. Its enable is
``busy``, ``seg_valid`` or reset, so a record on offer wakes the lane and the
reset reaches every flop. The SRAM runs on the ungated ``clk``. Note that
``busy`` includes the last drain beat, because a frozen clock would otherwise
hold ``drain_valid`` high.

Submodules
----------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``idc_lane``
     - record slots, clock gate, cycle counter, drain bookkeeping
   * - ``idc_lane_window``
     - segment buffer requests (two in flight), a two-word FIFO and the
       64-bit bit window
   * - ``idc_lane_parser``
     - the serial decode, the block depths and the block visits
   * - ``idc_lane_code``
     - codeword tables of the 2, 3 and 4 bit words, with the inverse word
       mapping
   * - ``idc_lane_store``
     - SRAM port, clearing, DC writes, sample updates and the drain

Storage
-------

Block ``j`` owns words ``8j`` to ``8j+7``. Word ``8j`` is its state word and
words ``8j+1`` to ``8j+7`` hold its 64 samples.

The state word holds four 64-bit vectors indexed by entry (the drain entry
order of the block). Entry 0 is the DC, which has no significance, so bit 0 of
each vector carries one of the transition flags B and D instead.

.. list-table::
   :header-rows: 1

   * - bits
     - vector
     - bit 0
   * - 63:0
     - significant before the current plane
     - B
   * - 127:64
     - newly significant in the current plane
     - D of family 0
   * - 191:128
     - sign
     - D of family 1
   * - 255:192
     - pending plane bits, not yet in the samples
     - D of family 2

The G and H flags are not stored. When a visit starts, G of a family is the OR
of the significance of its grandchildren and H of a group the OR of its four
coefficients. This equals the coder's own flags on any stream the encoder can
produce, because a G or H flag set in an earlier plane always made one of its
coefficients significant in the same visit. B and D are different: stage 2 can
set them in a plane whose coefficients only arrive in stage 3, so they are
kept. The lane also keeps B as one flop a block, so that stage 3 can skip
blocks without reading their state words.

A sample field is a sign and an unweighted 19-bit magnitude: a bit that arrives
in plane ``b`` for a subband of weight shift ``w`` goes to bit ``b - w``.
Planes below ``w`` are never coded, so the drain only has to turn sign and
magnitude into two's complement. A sample word holds twelve 20-bit fields.
Sample word ``k`` (address ``8j+1+k``, ``k = 0..6``) holds drain beat ``k`` in
fields 0 to 7, and beat 7 is split over fields 8 to 11 of sample words 0 and 1
(samples 0 to 3 of the beat in word 0). For example, the HL1 entry 16 is sample
2 of beat 0 and sits in field 2 of word ``8j+1``, while the HH1 entry 63 is
sample 7 of beat 7 and sits in field 11 of word ``8j+2``.

The DC field (field 0 of word ``8j+1``) is kept in two's complement with a zero
sign, so it passes the drain unchanged. The parser writes it as soon as the
sample coder has mapped the block's quantized value, already shifted into
place and sign extended from the DC bit depth. The sign bit always lies in the
quantized part, because the quantization factor is below ``BitDepthDC`` once
the depth is above 3, and a depth of 3 or less gives a zero value. The lower DC
bit planes (the further DC planes and stage 0) arrive as one bit a block in a
single element. The parser hands that 32-bit vector to the store, which sets
each 1 bit with a read-modify-write of the block's word ``8j+1``. The next
plane of DC bits waits until the vector is done.

The AC bit depths (5 bits a block) and B stay in flops. While the sample coder
works on a gaggle, the unary high parts of its samples are kept in the
parser's state word buffer, which has nothing else to hold at that time.
Each 10-bit slot of the buffer is written under its own compare with the
sample index. Yosys turned the earlier variable part-select write into a
write that never took effect, so every bench run failed on the RTL as Yosys
reads it.

Segment start
-------------

When decoding starts, the store writes zeros to words 0 to ``8 * num_blocks - 1``
(256 cycles for a full segment), and the parser begins the DC stage only when
this is done. No state word, DC value or sample of the previous segment can
therefore reach a visit or the drain. A block that the data never reaches
drains as zeros, as the reference model decodes it.

Visits and sample updates
-------------------------

A pass visits its blocks in order. The parser reads the state word of the
next block in the cycle that decodes the current visit's last element, and
the next visit starts, straight from the SRAM output, in the cycle the
current one ends. At the start of a visit the
parser also registers the summaries that the item selection needs (G, H,
which coefficient groups are complete and how many refinement bits each chunk
has), so that no wide reduction of the significance sits in the bit window
loop. The visit decodes its elements one a cycle: a types word with its sign
bits, a transition word, an option identifier, or a group of up to 16
refinement bits. Refinement bits are collected in the newly significant
vector, which holds the whole plane of the block by the end of stage 4.

Each element is decided one cycle before it is decoded. The parser keeps a
table of the 16 items of the current stage (kind, candidate mask, word length
and the word bit of each candidate), read straight from the visit registers.
This works because an item changes only its own transition flags, so its
entry is already final when the item comes up. In every cycle the parser
assumes that the current element is taken, works out the flags it would set,
picks the first open item from the table and registers its description along
with the option that will then stand for its word length. The result is kept
only if the element is actually taken. The first cycle of a visit has no
element, because the description of its first item is made in that cycle.

How the state word goes back to the SRAM while the visit runs is described
under the state word path below.

Stage 4 makes the plane bits of the block. Sending them to the samples at once
would cost up to seven read-modify-write cycles per block and plane, which the
single port cannot keep up with on a busy segment. We keep the bits of one
plane in the pending vector and send two planes in one update every second
plane. Odd and even blocks take turns, so each pass sends about half of its
blocks, and the last plane always sends. The update engine in the store works
directly from the parser's update registers, which hold until the engine has
written the last sample word, so one update can be in progress and the parser
waits at the next one.

After the last plane the parser flushes the blocks only when the segment
stopped inside a plane (StageStop or the end of the data). It then sends the
newly significant and pending bits that never reached stage 4.

Timing
------

The bit window advance must close in one cycle, from the element length
through the codeword decode to the next window. We keep the loop down to
these steps:

1. The element description is a register (see above), so the loop starts at
   the word length, option and candidate mask of the element.
2. The codeword tables decode the top eight window bits for that description,
   and the element length is the codeword length plus one sign bit for each
   newly significant candidate. Refinement groups, raw bits and option
   identifiers take their lengths from registers alone.
3. No element is longer than 32 bits. When the window and the remaining data
   both hold at least 32 bits, the element is taken at once with no length
   compare. With fewer bits (near the end of the data, or when the segment
   buffer falls behind) the element is compared with the bits first and
   taken, or cut, in the following cycle. Only the element itself can move
   the parser's state, so the compare still holds in that cycle.
4. The window shifts by the take. The next buffer word is placed behind the
   valid bits of the old window before the take is known, then shifted with
   it, and the merge is a compare of the take with
   ``window_bits - 32``, which is also known early.

The DC and AC depth coder maps a sample the cycle after it is read, and its
bounds are registered a cycle after the sample width changes. The width always
changes at least two cycles before the first sample that uses it is mapped. A
sample read-modify-write takes two cycles, read then write with the merge on
the SRAM output.

The lane is timed inside the whole block's synthesis (``make synth``), where
SLVT is limited to a quarter of all instances. The figures below are from the
layout estimate of that run. The SLVT share of the lanes is attributed by
connectivity to the lane registers, so it is approximate.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - worst lane path, layout estimate
     - -193 ps (``u_parser.in_stage[1]`` to ``u_window.window[56]``, about
       40 cells)
     - +18 ps (``u_window.window[59]`` to ``u_window.window[28]``)
   * - worst block path, layout estimate
     - -193 ps (the lane path above)
     - -25 ps (``u_reset_sync.stage2`` to ``s_axis_tready``, outside the lane)
   * - worst slack, ideal clock
     - -519 ps
     - -434 ps
   * - SLVT share of the lanes
     - about 13%
     - about 9%
   * - cells of the eight lanes
     - about 112,600
     - about 115,300

The ideal clock figure is taken before any repair, with wires by fan-out
alone. Its worst paths run from ``window_bits`` through the take and the merge
into the buffer FIFO, on nets of 26 to 67 loads that the layout will buffer.

State word path
---------------

Later stages of a plane revisit the state words that earlier stages have
just updated, so a lane writes every state word back within four cycles of
its read. A cycle count below runs from the cycle in which an access is
issued at the SRAM port, and "age" is the number of cycles since the word
was last read or written.

The parser reads a state word only in two places: at the start of a visit,
and in the flush after the last pass. The visit registers (significance,
newly significant, sign and pending vectors, B and the three D flags) are
the word while the visit runs, and every element updates them in the cycle
it is decoded. The word goes back as follows.

- Read. A types word or a refinement group changes no transition flag, so
  in the cycle it is decoded the item table already shows whether any item
  is left once it is taken, and a B bit of 0 closes the visit. When none is
  left, the port reads the next block's word in that cycle, the visit ends
  in the next one (cycle ``E``) and the next visit starts in ``E`` straight
  from the SRAM output. The same holds in the cycle that describes a
  visit's first element, for a visit that has no item at all. A transition
  word can open items, and its codeword decode is kept away from the SRAM
  pins, so a visit whose last element is a transition word reads the next
  word in ``E`` and the next visit starts in ``E + 1``. A word read for an
  element that is not taken in that cycle is dropped and read again. The
  first visit of a pass reads in the pass's first cycle. No word is read
  ahead at age 4.
- Checkpoint. While a visit runs, it writes its word back from the visit
  registers at age 3, or at age 4 when the write half of a sample
  read-modify-write holds the port at age 3, whether or not an element
  changed it. The write data is also the word that the rest of the visit
  works on, so a checkpoint is a read through a bypass as well as a
  write-back, and the age restarts. Stage 4 writes the word unfolded here
  (newly significant and refinement bits still in their own vector). There
  is no checkpoint in a cycle that reads ahead.
- Last write-back. A visit that ends with a change since its last read or
  checkpoint writes its word back in ``E`` when the next word was read
  ahead, and the age is then at most 4. Otherwise the port reads the next
  word in ``E`` and the write-back follows in ``E + 1``, when the visit
  registers still hold the old block, because the new visit loads them at
  the end of that cycle. At age 4, and when the pass has no next block, the
  write-back goes in ``E`` and the next read follows. In stage 4 the word
  changes whenever the newly significant or pending vector is not zero,
  because the last write-back folds the plane: the newly significant bits
  join the significance, and the plane bits are sent to the samples or kept
  in the pending vector.
- Stage-4 wait. A stage-4 visit whose plane bits must wait for the update
  engine writes its folded word at once, and holds no change from then on,
  so it makes no more checkpoints and the engine has the port until the
  visit ends. In the cycle the engine takes the previous update, the port
  reads the next block's word.
- Port. A visit ends, and a read is issued, only in a cycle in which the
  write half of a sample read-modify-write does not hold the port, and the
  age goes on counting while it waits. In the cycle before a checkpoint
  falls due at age 4 the store starts no sample read-modify-write, so the
  write half of one cannot hold the port then. Neither can it in the cycle
  after a read, because a read keeps the store from starting one. Clearing
  and the drain never overlap a pass.

No word is read while an update of it is in flight, so the state words need
no forwarding beyond the checkpoint's own bypass. A pass visits each block
once, so a read ahead or at a visit end is always of another block. A new
pass, and the flush, start only after the last visit of the previous pass
has ended and its last write-back has been issued, so with a single block
the next pass's read comes at least one cycle after that write-back. The
flush reads words without changing them and writes no state word. A segment
becomes ready to drain only when the update engine has written its last
sample word.

The SRAM port serves, in each cycle, the first of these that asks for it:

.. list-table::
   :header-rows: 1

   * - order
     - access
     - cycles
   * - 1
     - write half of a sample read-modify-write
     - 1, the cycle after its read
   * - 2
     - clear at segment start
     - 8 a block
   * - 3
     - drain read
     - 8 a block, after the decode
   * - 4
     - state word: last write-back, checkpoint, read of the next visit's
       word, flush read
     - 1 each
   * - 5
     - DC value write
     - 1 a block, in the DC stage
   * - 6
     - read half of a sample read-modify-write (not at age 3, and not in a
       cycle with a state word access)
     - 1

A sample update reads a sample word, merges the plane bits on the SRAM
output and writes it back in the next cycle, so sample words are always
written one cycle after their read. The update engine takes one block at a
time.

An example. Block 5 has a stage-2 visit with six elements, and block 4's
last element is decoded in cycle 99. The port reads block 5 in cycle 99,
and in cycle 100 block 4's visit ends and writes its word back while block
5's visit starts. Cycle 101 describes the first element, and the elements
are decoded in cycles 102 to 107. The checkpoints come in cycles 102 (age 3
from the read) and 105, and the element of cycle 107 is the last, so the
port reads block 6 in cycle 107. Block 5's visit ends in cycle 108 with age
3 and writes its word back in that cycle, while block 6's visit starts.

A visit keeps the length it had when the word was fetched ahead: a cycle to
end and start, a cycle to describe the first element, and one cycle an
element. The checkpoints take one port cycle in three while a long visit
runs, so the sample updates get one read-modify-write in three cycles then,
against one in two before. The figures for the worst segment and the
throughput are given under results below.

The bench checks this in every run. A watch bound into each lane
(``tb/idc_tb_state_watch.sv``, built by ``tests/run_bench.sh``) follows the
store port and the visit registers. It fails the run when a state word is
written more than four cycles after its last read or write, when a write is
refused by the port, when a visit starts with a word other than the one the
SRAM holds, when a visit holds a changed word at age 4 or more without
writing it, when a visit ends with a change that is not written in that
cycle or the next, and when a word is read while a change of it is still
held. It prints the longest read to write-back of the run as ``FIGURE
state_word_cycles``, and ``make signoff`` fails when the workload's figure
is above four.

Drain
-----

The gather asks for a block with ``drain_req`` and gets beats ``k = 0..7``
three cycles later. Sample words 0 to 6 are read in the seven cycles after the
request and word 0 once more in the eighth. Beat ``k`` is taken from fields 0
to 7 of the word read in the cycle before, and beat 7 from fields 8 to 11 of
the second read of word 0 and of word 1, whose four fields are kept from its
first read.

Results
-------

The unit testbench (``tests/unit/lane``, ``make`` and ``make budget``) feeds
segments coded by the reference model through a segment buffer that grants
60% of requests, drains every block with random gaps and compares every
sample. With the clear cut down to one word the bench fails 27 of the 28
segments, which shows that it sees state left over from an earlier segment.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - state words by age 4, read at the visit end
     - state words by age 4, read ahead
   * - ``make`` (28 segments: lossless 12, 10, 8 and 1 bit, signed, flat,
       random code options, SegByteLimit with and without fill, DCStop,
       BitPlaneStop with each StageStop, empty and cut segments)
     - 28 passed, worst 8,636 cycles
     - 28 passed, worst 11,311 cycles
     - 28 passed, worst 9,241 cycles
   * - ``make budget`` (24 segments of 12-bit images at 5.8 to 6.7 bits a
       pixel, one record at a time)
     - 24 passed, worst 8,726 cycles
     - 24 passed, worst 11,485 cycles
     - 24 passed, worst 9,317 cycles
   * - top-level ``workload`` run, four lanes
     - 1,006 pixels per 1,000 cycles, worst segment 8,579 cycles
     - 793 and 11,264
     - 962 and 9,072

The budget figure includes the 256-cycle clear. A lane's period is its decode
plus the drain of its 32 blocks. The middle column is the first design of the
state word path, which read the next word only as a visit ended and wrote
back at age 4. Each visit took a cycle more, a visit with a single element
ended at age 4 and then took a second one, and the sample updates got one
read-modify-write in four cycles while a visit ran. Over the 24 budget
segments the passes took 236,794 cycles against 179,899, of which 40,631
went between visits and 17,256 to stage-4 visits waiting for the update
engine. Reading ahead, checkpoints at age 3 and the folded write at the
start of a stage-4 wait bring this to 191,500 cycles. The records in
``runs/`` give both attempts.

Synthesis of the lane at the slow corner (952 ps clock, 30 ps uncertainty,
200 ps at the ports) gives the figures below. Each submodule was also
synthesized alone, and the rest is the record slots, the counter and the
clock gate. The worst estimated path is the bit window loop, from the top
window bits through the codeword decode and the shift back to the window.

.. list-table::
   :header-rows: 1

   * - part
     - cells (registers), first version
     - cells (registers), now
   * - ``idc_lane_parser`` with ``idc_lane_code``
     - 17,639 (2,996)
     - 8,772 (1,346)
   * - ``idc_lane_store``
     - 5,981 (1,031)
     - 3,019 (298)
   * - ``idc_lane_window``
     - 1,416 (184)
     - 1,866 (184)
   * - rest of ``idc_lane``
     - 2,531
     - about 600
   * - ``idc_lane``
     - 27,567 (4,585)
     - 14,223 (2,081)
   * - worst slack, layout estimate
     - -29 ps
     - +3 ps
   * - worst slack, ideal clock
     - -48 ps
     - -116 ps
   * - SLVT share of the cells
     - 18%
     - 4%

Open points
-----------

The lane is still well above its cell budget of about 9,000. Every flop costs
about three cells here (the flop, its output inverter and a hold multiplexer),
so the next steps are the remaining wide registers and the logic that selects
within them. The largest are the visit registers and the state word buffer
(about 510 flops), the update registers (about 200), the block depths (160)
and the merge of the sample update, which selects the plane bits of up to
twelve entries out of the 64-bit vectors.

The empty first cycle of a visit costs about 1,400 cycles on a budget segment
(33,535 visits over the 24 segments). It could be saved by describing the
first element from the state word as it leaves the SRAM, but that puts the
significance summaries of a whole block behind the SRAM's output, in front of
the element registers, which we have not timed.

A visit whose last element is a transition word still reads the next word in
its end cycle and costs one cycle more, because the transition word's decode
is kept off the SRAM pins. The checkpoints leave the sample updates one
read-modify-write in three cycles while a long visit runs, and a stage-4 visit
that waits for the engine still waits longer than in release 1.0 (38,417
against 29,592 cycles over the 24 budget segments).

On a stream that the encoder cannot produce (a G or H flag set with no
coefficient following it), the derived flags can differ from the reference
model's. The lane still ends the segment normally, with different samples.
