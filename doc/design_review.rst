Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan and the requirements later added cases P1 to P6. When the lane
count, the lane's segment start and its state-word handling changed, a
reader with no part in the design got the requirements and the changed
specification alone, found the segment start and the state-word handling
sound, and added cases S1 to S6. When the lane's state word path changed
to write every word back within four cycles of its read, another reader with
no part in the change got the requirements and the changed plan and lane
specification alone, worked cases through them cycle by cycle, and added
cases S7 to S10. The table keeps
each failing case, its severity, the fix in the specification, and the test
or run that covers it. Test names are the testbench's runs (``+test=NAME``).

Before the review, the plan's own budget had already shown that 16 SRAM
macros hold neither the three-strip delay of the 9/7 synthesis at 2,048
pixels (65,536 live samples against 32,768 slots) nor a segment for each
lane, and the plan was moved to 36 macros. The readers rechecked that
derivation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` falls just after an edge while ``s_axis_tvalid`` is high. A
       flopped ``s_axis_tready`` stays 1 until the next edge, the source
       retires the beat, and the reset dispatcher loses it. The same holds
       for ``m_axis_tvalid`` and the ring outputs.
     - serious
     - The four handshake outputs are ANDed with their domain's synchronized
       reset, so they fall with the asynchronous assertion.
     - ``resets``
   * - R2
     - With valid and data alone on the ring, a frame that arrives as
       ``ring_rst_n`` is released loses its header, and the node parses data
       as a header and writes an unaddressed register.
     - serious
     - Ready and valid are held low in reset, a ``first`` bit marks each
       frame start, and after a ring reset the node drops bytes to the next
       frame start.
     - ``resets``, ``ring``
   * - R3
     - Event counters on ``ring_clk`` fed by toggles from ``clk`` count at
       most 195 of 4,096 beats a strip, and ``rst_n`` alone clears a toggle
       and fakes an event.
     - serious
     - Counters and status live on ``clk`` and are read as a held snapshot
       by request and acknowledge, and each side sees the other's reset.
     - ``errors``, ``resets``
   * - R4
     - At widths of 1,001 or 1,002 pixels the last beat of a row holds one or
       two pixels, and without ``tkeep`` the sink takes four.
     - serious
     - ``m_axis_tkeep`` marks the valid bytes of a short last beat.
     - ``widths``
   * - R5
     - At 1,000 pixels segment 15 ends strip 3 and starts strip 4. A gather
       that waits on it, or on a finished lane of a later strip, deadlocks
       while an earlier segment is still decoding. At 48 pixels one segment
       spans six strips against four slots.
     - serious
     - Slot is strip mod 4. The gather drains block by block while the
       block's strip may be written, leaves the rest in the lane, and serves
       the oldest lane whose next block may be written.
     - ``narrow``, ``workload``
   * - R6
     - Segment buffers, lane stores four high a side and 24 store macros in
       two rows leave 6 um for the transform spine in 250 x 870 um.
     - serious
     - Lane stores two by two a side and store macros in three rows of four
       a side. The outer lane stores' signals cross the inner ones on M6.
     - floorplan and placement run with its global route, in the run records
   * - R7
     - Fed only at the north and south ends of 870 um M7 straps, 291 mA of
       SRAM current alone drops 7.3%, even with every M7 track on VDD.
     - serious
     - The supply pins are the M7 straps over their whole length, where the
       chip's M7 grid lands on them, and the strap pitch over cells is set by
       the M1 rail drop. The integration notes state the feed.
     - the sign-off drop check on the routed layout with the workload's power
   * - R8
     - A single-port lane store cannot overlap the 256-cycle drain with the
       next DC stage, and a one-segment buffer cannot take the next segment
       during a decode, which gives 1.58 pixels a cycle.
     - serious
     - The lane period budget is 10,240 cycles, and each lane has a 4 KB
       ring that takes the next segment during a decode. The gather asks the
       next lane for a block while the previous block's beats arrive, so a
       drain takes eight cycles a block, and the dispatcher hands packets to
       the lanes in turn so that no lane holds two segments of one strip.
     - ``workload`` (``pixels_per_kcycle`` and ``worst_segment_cycles``)
   * - R9
     - A lane that never clears its state reads old "significant" types in
       the next segment's stage 1, skips a codeword and loses step, and a
       flat block's unwritten words drain stale coefficients.
     - serious
     - The lane writes zeros over its store before each segment, so no
       state survives from the previous one.
     - ``flat``
   * - R10
     - Level 2 at four samples a cycle needs 1.5 band words a cycle from the
       single L23 macro.
     - minor
     - Level 2 is budgeted at about 2.7 samples a cycle. No target depends
       on it.
     - ``workload``
   * - P1
     - With eight 32-bit coefficients a word in entry order, a 2x2
       grandchild group spans two words, so a stage-3 pass visits 24 words a
       block. At one port and four cycles from read to write-back, nine
       busy passes take 13,824 cycles, beyond the 10,000 of a segment.
     - serious
     - Each block has one state word with all its significance and sign
       bits, held in registers for the block's visit, and its samples in
       words laid out by drain beat. A pass touches one state word a block
       and the sample updates run in the background. The word is held
       longer than the four cycles that the requirements fix (35 cycles in
       the workload), which stays listed as ``state_word_cycles``.
     - ``workload`` (``worst_segment_cycles``), state word watch in every
       run (``state_word_cycles``)
   * - P2
     - At 48 pixels, segment 1 is short and finishes first while every
       slot is empty. Its strips 5 to 8 take slots 1, 2, 3 and 0, and strip
       0 of the still-decoding segment 0 then has no slot. The decoder
       hangs.
     - serious
     - Strip ``n`` may be written only after strip ``n - 4`` has been
       released, with strips numbered continuously across images.
     - ``narrow``
   * - P3
     - Starting segment ``n + 1`` clears the word-valid vector that the
       drain of segment ``n`` still needs, so the drain either sends zeros
       or stale words.
     - serious
     - The next segment starts only after the drain has finished, with a
       zero pass over the store, so no valid vector is needed.
     - ``flat``
   * - P4
     - Consecutive images overlap in the pipeline. One shared settings latch
       gives image A's last rows image B's width, and latches in each unit
       let a ring write between two units' image starts split one image's
       settings.
     - serious
     - The dispatcher latches the settings once and they travel with every
       segment and strip record.
     - ``backtoback``
   * - P5
     - Nothing said how the stream resumes after ``rst_n`` alone. The
       dispatcher would take the middle of a segment as a header.
     - serious
     - After ``rst_n`` the stream resumes at an image's first segment, and
       segments before it are discarded as BAD_HEADER.
     - ``resets``
   * - P6
     - A node that drops ring bytes after ``rst_n`` truncates a frame passing
       through it to another decoder, and that write is lost.
     - serious
     - Only ``ring_rst_n`` makes the node drop bytes. During and after
       ``rst_n`` the node forwards every frame, and accesses to registers
       in the ``clk`` domain get an error response.
     - ``ring``
   * - S1
     - Three lanes were chosen on a standalone lane of about 14,500 cells.
       In the block a lane takes about 15,600, so three lanes give 69,344
       cells and four give 84,296: four come nearer the planned 80,000, and
       three give up a quarter of the throughput.
     - serious
     - The block is built with four lanes. Five would still fit a sign-off
       run but take the block to about 100,000 cells.
     - lane count record in the run records
   * - S2
     - The workload's eight-strip image left the lanes working ahead of the
       output inside the throughput window, so the figure (854 at three
       lanes, 1,170 at four) was above what the lanes can sustain (667 and
       889).
     - serious
     - The workload is a 24-strip image and the window runs from strip 6 to
       strip 18. It reads 1,006 at four lanes, and 1,003 with 32 strips.
     - ``workload``
   * - S3
     - The outline, the macro area, the lane walls and the SRAM power were
       still given for eight lanes, and the outline is frozen at RTL freeze.
     - serious
     - The specification gives the outline, macro area and SRAM power at
       four lanes. The floorplan script derives the outline and the walls
       from the netlist.
     - floorplan check in CI, the floorplan document
   * - S4
     - With fewer than ten lanes, a LANE_MASK that enables only lanes the
       block does not have could leave the stream stopped.
     - minor
     - Already handled: the dispatcher ignores the bits of absent lanes and
       treats a mask that enables none of its lanes as all lanes. The
       interface description now says so.
     - ``mixed`` writes random CONTROL values; no run writes a mask of absent
       lanes alone
   * - S5
     - The zero pass was tied to the drain of a previous segment, but the
       SRAM keeps its contents through ``rst_n``, so the first segment after a
       reset could read stale state.
     - minor
     - Already handled: every segment starts with the zero pass, the first
       after a reset included, and MAX_SEGMENT_CYCLES counts it. The
       interface description now says so.
     - ``resets``
   * - S6
     - Strip timing, the period budget and the bounding unit were still
       stated for eight lanes.
     - minor
     - The specification states them for four lanes next to eight.
     - none needed
   * - S7
     - The write half of a sample read-modify-write outranks the state word
       accesses, and the specification gave no rule for a read that meets
       it. A 19-element visit whose update engine starts a read half in the
       cycle before the visit ends loses the port for the next block's read
       in the end cycle, and the next visit would load a sample word. The
       same holds for the first read of a pass and for flush reads.
     - serious
     - A visit ends, and any state word read is issued, only in a cycle in
       which no write half holds the port, and the age goes on counting
       while it waits; a word of age 4 goes back before the read. The lane
       specification says so.
     - state word watch in every run: a visit that starts with a word other
       than the SRAM's, and a write-back refused by the port, fail the run
   * - S8
     - A stage-4 visit that must wait for the update engine went on making
       checkpoints, so the engine got one read-modify-write in four cycles
       just when the parser waited on it, and the specification did not say
       what the visit holds while it waits.
     - serious
     - A waiting stage-4 visit writes its folded word at once and makes no
       more checkpoints, and the next word is read in the cycle the engine
       takes the previous update.
     - ``workload`` and ``make budget`` (segment figures), state word watch
   * - S9
     - Nothing in the specification tied the drain to the last sample
       update, so the gather could read block 31 before its last planes were
       written.
     - minor
     - Already handled: the segment becomes ready to drain only after the
       update engine is idle. The lane specification now says so.
     - ``workload`` and ``flat`` drain every segment as soon as it is ready
   * - S10
     - The cost of a cycle more a visit was added to figures measured before
       the change, and visits that end at age 4, or that wait on the update
       engine, cost more again. The worst segment could pass 10,000 cycles.
     - serious
     - Measured: reading at the visit end gave 11,264 cycles and 793 pixels
       per 1,000 cycles in the workload. The next word is now read in the
       cycle of the visit's last element, checkpoints come at age 3 and a
       waiting stage-4 visit stops making them, which gives 9,072 and 962.
     - ``workload`` (``worst_segment_cycles``, ``pixels_per_kcycle``),
       ``make budget``
