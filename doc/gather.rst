Gather
======

The gather copies finished blocks from the lanes into the band store, one
block at a time. It asks a lane for its next block with a one-cycle
``drain_req``, takes the eight beats that follow, and writes beat ``k`` into
the four macros of the block's strip slot at word ``8 * column + k``. While
the beats of one block arrive it already asks another lane for the next
block, so that beats of two lanes follow each other without a gap. Each
word holds two samples, ``{1'b0, sample 2m+1, sample 2m}`` for macro ``m``
(L23, HL1, LH1, HH1). When a strip has all its ``blocks_per_row`` blocks the
gather raises ``strip_valid`` for its slot and holds it until the transform
releases the slot.

Ports
-----

================= ===== ====================== ==========================================================
port              dir   width                  meaning
================= ===== ====================== ==========================================================
drain_avail       in    LANES                  lane holds blocks not yet drained
drain_record      in    LANES x segment_t      record of that segment
drain_next        in    LANES x 6              index of the lane's next block
drain_req         out   LANES                  one-cycle request for the next block
drain_valid       in    LANES                  beat of the requested block
drain_data        in    LANES x 152            eight 19-bit samples
band_slot         out   2                      slot written
band_address      out   11                     word ``8 * column + k``
band_write        out   1                      write strobe
band_data         out   4 x 39                 words for L23, HL1, LH1, HH1
strip_valid       out   4                      slot holds a complete strip
strip_record      out   4 x strip_t            record of that strip
strip_release     in    1                      transform is done with ``release_slot``
release_slot      in    2                      slot released
busy              out   1                      a block is asked for or arriving, or a slot holds blocks
================= ===== ====================== ==========================================================

Every output except ``busy`` comes from a register. The band store sees a
write one cycle after its beat arrives, and ``strip_valid`` rises two cycles
after the last beat of the strip, so the last word is in the macro before the
transform can read it.

``busy`` is the OR of the transfer and queued-request flags and of every
slot's block count. A slot therefore counts from its first block until its
release, whether its strip is complete or still waits for blocks, and an open
image whose next segment has not arrived yet keeps STATUS.BUSY high even when
the lanes and the transform are idle.

Slot rule
---------

Strip ``n`` uses slot ``n mod 4``. We give each slot an owner, the one strip
that may write it. After reset slot ``k`` is owned by strip ``k``, and each
release of the slot hands it to the strip four further on. A block may be
written only while its strip owns its slot, which is the same as strip
``n - 4`` having been released. An empty slot is not enough.

Take a 48-pixel image (six blocks a strip). Segment 0 holds strips 0 to 4
and two blocks of strip 5, and segment 1 the rest of strip 5 and strips 6 to
10. If segment 1 finishes first, its first block belongs to strip 5, whose
slot 1 is owned by strip 1, so the lane waits. Strips 6, 7 and 8 are never
considered, because a lane drains in block order. Segment 0 then fills
strips 0 to 3, strip 4 waits for the release of strip 0, and so on. The
transform holds strip ``n`` until strip ``n + 3`` is valid, and the owners
are always the four oldest strips not yet released, so the decoder cannot
deadlock whatever order the lanes finish in.

Strip numbers wrap at 2^16 and the owners wrap with them. The dispatcher
must number the first strip after ``rst_n`` as 0, and the transform must
release strips in order, because the gather keeps its notion of the oldest
slot by counting releases. A release of a slot that is not valid is ignored.

Choosing a lane
---------------

For each lane the gather keeps the position (strip and column) and index of
its next block. It loads them from ``drain_record`` (``strip``, ``column``,
index 0) when the lane first shows ``drain_avail``, and steps them itself
after each block, so no division is needed. A lane is a candidate when its
block's strip owns its slot, the index is below ``num_blocks`` and the lane's
``drain_next`` agrees with our index.

The oldest candidate wins. Age is the strip's distance from the oldest
unreleased strip (two bits), then the column, so within a strip the lane
with the earlier segment goes first. The choice is a tournament in groups of
four lanes in two registered stages, after a registered stage of candidate
flags, so it lags the state by three cycles. A lane is held from its request
until its block is complete, and a held lane is no candidate. Because of the
lag, the request also checks that the chosen lane is writable and not held
in the current cycle.

Back-to-back blocks
-------------------

A lane sends its beats a fixed number of cycles after the request (its
latency, 1 to 4). The gather measures the latency of each lane on the first
beat of every block and counts a lane that it has not seen yet as latency 1.
While block A arrives, the request for block B of another lane goes out in
the cycle after beat ``k`` of A has been taken, where ``k + latency(B) >= 7``.
B's first beat then comes after A's last. For example, with latency 3 the
request follows beat 4 of A, and B's first beat follows A's last beat with no
gap. The same lane is asked again only after the last beat of its block has
been taken, as the lane requires.

With at least two lanes to choose from, a block therefore costs eight cycles,
64 pixels in 8 cycles. A strip of 2,048 pixels (256 blocks) is written in
about 2,060 cycles, where one block at a time took 15 to 17 cycles a block and
about 4,100 cycles a strip. That time matters, because the transform releases
a slot about 2,900 cycles before it needs the strip that follows in that slot,
and the lanes holding that strip can only drain after the release. A single
lane drains at ``8 + latency + 4`` cycles a block, because the choice
pipeline sees its new position four cycles after the block ends.

What the gather expects of a lane
---------------------------------

* ``drain_record`` and ``drain_next = 0`` are valid whenever ``drain_avail``
  is high with a new segment.
* ``drain_next`` may trail a drained block by some cycles. The gather waits
  until it matches.
* The latency from ``drain_req`` to the first beat is the same for every
  block of a lane. A lane whose beats came earlier than it showed before would
  collide with the beats of the previous block.
* ``drain_avail`` may stay high for some cycles after the last beat, with any
  ``drain_next``. The gather ignores the lane from the request of its last
  block until it has seen ``drain_avail`` low, so ``drain_avail`` must be low
  for at least one cycle between two segments.

Strip records
-------------

``strip_record`` takes ``image`` and ``strip`` from the blocks written.
``first_strip`` is set by block 0 of a segment with ``start_img``, and
``last_strip`` and ``pad_rows`` by the last block of a segment with
``end_img``. A release clears the flags and the block count of the slot.

Clock gating
------------

All gather flops run on one ``idc_clock_gate``. The clock runs while a lane
shows ``drain_avail``, while a transfer, a queued request, a write or a
pending ``strip_valid`` is in progress, while a lane waits to be seen with ``drain_avail`` low, during
reset and in the cycle of a release. Note that the last two matter: a
release must never be missed, and a lane held back after its last block
would otherwise stay held when the clock stops.

Unit test
---------

``tests/unit/gather/run.sh`` runs the gather against three lane models, as
many as the block has by default
(a latency of 1 to 4 drawn for each lane at every reset, ``drain_next`` up
to 12 cycles late, ``drain_avail`` up to 8 cycles long after the last block),
a band store and a transform model that holds four strips. Every word of
every strip, every strip record and the slot of every write are checked, and
a stall is a failure. The lane models also fail the run when two lanes send a
beat in the same cycle and when a lane is asked again before the gather has
seen the last beat of its previous block. The first check was seen to fail
with every lane taken as latency 4, and the second with the held lanes left
in the choice.

==================================================== ========= =========== ============= =============
case                                                  strips    result      cycles, one   cycles, back
                                                                            block a time  to back
==================================================== ========= =========== ============= =============
48 wide, segment 1 finishes 6,000 cycles before 0    11        pass        7,577         7,539
2048 wide, lanes finishing out of order              6         pass        25,452        19,121
2048 wide, every lane ready at once                  8         pass        30,742        17,345
1000 wide, segment 14 slower than 15                 8         pass        25,057        19,867
widths 200, 136, 48, 24 and 17 back to back          73        pass        13,210        11,987
40 single-segment images                             40        pass        11,801        11,184
12 images of random width and height                 varies    pass        69,169        77,328
==================================================== ========= =========== ============= =============

The random cases draw their sizes afresh in each build, so their cycle counts
do not compare.

The "every lane ready at once" case found a stall in a first version, which
held a lane back from its last block's completion. With a lane that lowered
``drain_avail`` for only two cycles the flag was set after the low cycles and
never cleared, so it is now set at the request.

The test also runs in the four-state simulator.

Synthesis alone at the slow corner (LVT, 952 ps, 200 ps input and 150 ps
output budgets, 8 lanes) gives the figures below. The choice stages now keep
registers only for the lanes that exist, which pays for the second block
context and the latencies.

===================================== ======== ========== ==================
design                                cells    registers  slack (estimate)
===================================== ======== ========== ==================
one block at a time                   5,488    1,121      4 ps
back-to-back blocks                   5,455    1,043      6 ps
===================================== ======== ========== ==================
