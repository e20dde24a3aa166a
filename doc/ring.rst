Ring node and status
====================

The configuration ring is a chain of nodes that pass six-byte frames from
``ring_in_*`` to ``ring_out_*`` on ``ring_clk``. Our node (``idc_ring_node``)
stores a whole frame, decides what to do with it, and then sends it on. The
registers that change at ``clk`` rate (status and counters) live in
``idc_status`` on ``clk``, and the node reaches them through two handshakes.
CONTROL lives in the node and is handed to ``clk`` through a third.

Frames
------

====== =============== ====================================================
byte   bits            meaning
====== =============== ====================================================
0      7:6             op: 0 write request, 1 read request, 2 response, 3 error response
0      5:0             hops, nodes still to pass before the target
1      7:0             register byte address
2..5   7:0             data, least significant byte first
====== =============== ====================================================

The node takes bytes while ``ring_in_ready`` is high. A byte with
``ring_in_first`` starts a frame, and the next five bytes complete it. A byte
that arrives with no frame open is dropped, and a ``first`` byte in the
middle of a frame throws the partial frame away and starts a new one. After
the sixth byte the node stops taking bytes until the frame has left, so a
seventh byte waits upstream and is dropped later as a byte without a frame.
The node ANDs ``ring_in_ready`` and ``ring_out_valid`` with its own
synchronized reset, so both are low while it is in reset and open on the
edge at which it leaves reset.

A complete frame is handled as follows:

* a response (op 2 or 3) leaves unchanged,
* a request with hops above 0 leaves with hops decremented,
* a request with hops 0 is carried out here and leaves as a response with
  hops 0 and the same address. Its data is the written data for a write, the
  register value for a read, and zero for an error response.

A frame costs six cycles in, one to decide and six out. An access to a
``clk`` register adds about five ``ring_clk`` cycles for its handshake.

Registers
---------

========= ==================== ======= ====== ============================================================
address   name                 bits    access meaning
========= ==================== ======= ====== ============================================================
0x00      ID                   31:0    RO     0x49444301
0x04      CONTROL              0       RW     ENABLE, reset 1
0x04      CONTROL              1       RW     ALIGN_MSB, reset 0
0x04      CONTROL              25:16   RW     LANE_MASK, reset 0x3FF (0 means all lanes)
0x08      STATUS               0       RO     BUSY
0x08      STATUS               7:4     RO     sticky BAD_HEADER, UNSUPPORTED, LENGTH, OVERSIZE (bit 4 to 7)
0x0C      IMAGES               31:0    RO     images started
0x10      SEGMENTS             31:0    RO     segments accepted
0x14      PIXELS               31:0    RO     pixels sent
0x18      ERRORS               31:0    RO     segments flagged or discarded
0x1C      COMMAND              0       WO     CLEAR: counters, sticky flags and MAX_SEGMENT_CYCLES to zero
0x20      MAX_SEGMENT_CYCLES   15:0    RO     longest segment decode in ``clk`` cycles
========= ==================== ======= ====== ============================================================

Bits not listed read as zero, and a write to CONTROL keeps only the listed
bits (the response still echoes the written data). An address that is not in
the table, a write to a read-only register and a read of COMMAND give an
error response. An access to 0x08 to 0x20 also gives an error response while
the ``clk`` domain is in reset, as the node sees it through its synchronized
copy of that reset.

Counters wrap at 2^32. ERRORS counts one per segment whatever the number of
error bits raised with it. Events are registered once before they count, and
a CLEAR takes effect one cycle after the ``clk`` side takes it, so an event
near a CLEAR is either cleared or counted once. MAX_SEGMENT_CYCLES is the
largest ``cycles_last[i]`` reported with ``ev_segment_done[i]`` by any lane.
Each lane keeps its own maximum, and a scan over the lanes folds them into
the register one lane a cycle, to avoid a ten-way compare in one cycle. A
new maximum therefore shows up to ``LANES`` cycles late, far less than one
ring access. ``ev_image_done`` is not used.

Crossings
---------

Every crossing is a four-phase request and acknowledge handshake. The
sender raises a level request with its data already held, the receiver sees
the request through an ``idc_sync`` pair of flops, acts once, and raises its
acknowledge. The sender lowers the request only after it sees the
acknowledge, and starts the next transfer only after it sees the acknowledge
low again. The data never changes while the request or the acknowledge is
high, so it can be sampled directly in the other domain.

================ ======= ===== ===================================================================
signal           from    width meaning
================ ======= ===== ===================================================================
control_request  ring    1     CONTROL copy to be taken
control_word     ring    12    {LANE_MASK, ALIGN_MSB, ENABLE}, held with the request
control_acknowledge clk  1     copy taken into ``cfg_*``
access_request   ring    1     snapshot read or COMMAND write
access_index     ring    4     register address bits 5:2 (2 STATUS to 8 MAX_SEGMENT_CYCLES)
access_clear     ring    1     COMMAND write with CLEAR set
access_acknowledge clk   1     snapshot held in ``access_data``, or CLEAR done
access_data      clk     32    register snapshot, held while ``access_acknowledge`` is high
clk_running      clk     1     the ``clk`` domain is out of reset and the node has seen its reset
clk_reset_noted  ring    1     the node has seen ``clk_running`` low
================ ======= ===== ===================================================================

The node sends CONTROL to ``clk`` after every write of it, after its own
reset, and after it sees ``clk_running`` rise. A write that comes while a
copy is still in flight is sent when that transfer ends. The ``cfg_*``
outputs of ``idc_status`` change in one cycle, so the dispatcher never sees
a mix of an old and a new CONTROL.

A read of 0x08 to 0x20 raises ``access_request``. The ``clk`` side copies the
register into ``access_data`` in the cycle it sees the request, so the value
is that of one ``clk`` cycle, and acknowledges. The node then takes the
value into the response. A COMMAND write goes the same way, and the
response leaves only after the ``clk`` side has acknowledged, so the
counters are cleared by the time the host sees it.

Resets
------

Each side must see the other side's reset, or a handshake could count a
stale acknowledge as a new one. We handle the two resets differently.

``rst_n`` drops ``clk_running`` at once and holds it low until the node has
answered with ``clk_reset_noted``. A short ``rst_n`` pulse therefore always
reaches the ring side, however slow ``ring_clk`` is. While ``clk_running`` is
low the ``clk`` side ignores both requests, and the node ends a pending
access with an error response and lowers its requests. When ``clk_running``
rises the node sends CONTROL again, because ``rst_n`` put ``cfg_*`` back to
their reset values, with ENABLE at 0. Until that copy arrives, about five
``ring_clk`` cycles after the release, the dispatcher starts no image.

``ring_rst_n`` clears the node's requests, which the ``clk`` side sees as an
ordinary end of a handshake. The synchronized ring reset lasts at least one
``ring_clk`` edge, long enough for the ``clk`` side to lower its acknowledges
before the node samples them again. After the release the node drops bytes
until the next ``first`` and sends the reset value of CONTROL to ``clk``.
Decoding goes on, and an image in progress keeps the settings it latched.

================ =============================================== =============================================
reset            ring node                                       ``clk`` side
================ =============================================== =============================================
``rst_n``        keeps CONTROL and forwards frames; accesses to  counters, flags, ``cfg_*`` reset, ENABLE 0;
                 0x08 to 0x20 get error responses                CONTROL taken again after release
``ring_rst_n``   frame dropped, CONTROL to reset value, drops    counters kept; CONTROL reset value taken
                 bytes until ``first``                           for the next image
================ =============================================== =============================================

Unit test
---------

``tests/unit/ring/run.sh`` runs the node and ``idc_status`` with the reset
synchronizers, in a chain of four nodes: a behavioral node, ours, and two
more behavioral nodes. It checks every register, hops to each node and past
the last, passing responses, back-to-back frames with a stalling sink, every
kind of error response, dropped bytes and cut frames, counters against a
model of random events, CLEAR, and the resets below. All 149 checks pass.

=============================================== ==================================================
case                                            expected
=============================================== ==================================================
``rst_n`` while a read of PIXELS comes in        error response, other nodes and ID still answer
``rst_n`` while the snapshot request is up       error response
``rst_n`` just after the ``clk`` acknowledge     OK with the right value, or error
``rst_n`` pulse of 1.5 ns                        CONTROL handed over again, counters cleared
frame starting as ``rst_n`` is released          OK, counters at zero
``ring_rst_n`` in a CONTROL write                no response, CONTROL and ``cfg_*`` back to reset
``ring_rst_n`` while the snapshot request is up  no response, counters kept
frame waiting upstream as ``ring_rst_n`` ends    taken in the first cycle, OK with the right value
both resets overlapping                          registers at reset values, CONTROL written again
=============================================== ==================================================

The short ``rst_n`` pulse is the case that needs ``clk_reset_noted``. A
version in which ``clk_running`` rose without it left ``cfg_*`` at the reset
values. The test also runs in the four-state simulator. Synthesis alone at
the slow corner gives about 1,660 cells for ``idc_status`` (952 ps met) and
410 cells for the node (10 ns met with 5 ns to spare).
