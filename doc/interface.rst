Interface of the idc decoder block
==================================

The block takes CCSDS 122 coded segments on one AXI4-Stream port and sends
reconstructed pixels on another, in raster order. A byte-wide register ring on
its own clock carries configuration, status and counters. This page gives what
a user sees at the ports and registers. The stream format itself is the one of
the CCSDS 122.0-B-2 Image Data Compression standard (section 4 for the segment
header and the coded data), within the profile below.

Ports
-----

The top module is ``idc_top`` with the parameter ``LANES`` (default 4, 3 to
10). The four handshake outputs are ANDed with a synchronized reset of their
domain, so they fall as soon as the reset pin is asserted.

=================== ===== ===== =====================================================
port                dir   width meaning
=================== ===== ===== =====================================================
``clk``             in    1     main clock, 1.05 GHz
``rst_n``           in    1     reset of the ``clk`` domain, active low, asynchronous
``ring_clk``        in    1     ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1     reset of the ring domain, active low, asynchronous
``s_axis_tdata``    in    128   coded segment bytes, byte 0 of a beat in bits 7:0
``s_axis_tkeep``    in    16    valid bytes of the beat
``s_axis_tuser``    in    16    segment byte length, read on a packet's first beat
``s_axis_tlast``    in    1     last beat of a segment
``s_axis_tvalid``   in    1
``s_axis_tready``   out   1
``m_axis_tdata``    out   64    four 16-bit pixels, pixel x of a row in bits 16*(x mod 4) and up
``m_axis_tkeep``    out   8     byte enables, all ones except on a short last beat of a row
``m_axis_tuser``    out   1     first beat of an image
``m_axis_tlast``    out   1     last beat of a row
``m_axis_tvalid``   out   1
``m_axis_tready``   in    1
``ring_in_valid``   in    1     ring byte from the previous node
``ring_in_first``   in    1     first byte of a frame
``ring_in_data``    in    8
``ring_in_ready``   out   1
``ring_out_valid``  out   1     ring byte to the next node
``ring_out_first``  out   1
``ring_out_data``   out   8
``ring_out_ready``  in    1
``scan_en``         in    1     scan shift enable, 0 in functional use
``scan_in``         in    16    scan chain inputs
``scan_out``        out   16    scan chain outputs
=================== ===== ===== =====================================================

The crossings work at any ratio of the ``clk`` and ``ring_clk`` frequencies.

Both streams follow the AXI4-Stream rules: a beat moves in a cycle where
valid and ready are both 1, and a source holds its beat until then. The ring
ports follow the same rule on ``ring_clk``: a byte moves in a cycle where
valid and ready are both 1, and the sender holds it, with ``first`` and
``data``, until then.

Compressed stream
-----------------

Each coded segment is one packet. Its bytes fill each beat from byte lane 0
upwards, and only the last beat may be partial, with ``s_axis_tkeep``
contiguous from bit 0. ``s_axis_tuser`` on the first beat gives the segment's
length in bytes, header included. The other beats' ``s_axis_tuser`` is ignored.

The block decodes this profile of the standard:

- the integer 9/7 DWT with three levels and the standard's subband weights,
- 32 blocks a segment, with fewer in an image's last segment,
- image widths of 17 to 2,048 pixels and any height of at least 17 rows,
- pixel depths of 1 to 12 bits, signed or unsigned,
- all four header parts, DCStop, BitPlaneStop, StageStop and SegByteLimit
  with or without fill, every CodeWordLength and every code option that an
  encoder may choose.

A packet that is accepted is stored whole before its segment is decoded, so
``s_axis_tready`` can stay low for a while when every lane's buffer is full.
While CONTROL.ENABLE is 0, a packet whose first byte has StartImgFlag set waits
with ``s_axis_tready`` low. The rest of an image that has started is still
taken.

Pixel stream
------------

Each image leaves as its rows from top to bottom, each row from left to right
in beats of four pixels. The last beat of a row has ``m_axis_tlast`` set and
holds the row's last one to four pixels. Its ``m_axis_tkeep`` has two bits set
for each of them, from bit 0 upwards, and the unused pixels are zero. The first
beat of each image has ``m_axis_tuser`` set. Rows and columns that the encoder
added as padding are not sent.

Each pixel takes 16 bits. With CONTROL.ALIGN_MSB at 0, an unsigned pixel is
right-aligned with zeros above, and a signed pixel is sign-extended. With
ALIGN_MSB at 1, the value is shifted left by 16 minus the pixel depth, with
zeros below. A reconstructed value outside the pixel's range is clamped to
it. Bits below the last bit plane that a truncated segment carries are
reconstructed as zero.

Example: a 1,001-pixel row takes 251 beats. The last one holds pixel 1,000
alone, with ``m_axis_tkeep`` = 8'h03.

Errors
------

Every accepted packet counts in SEGMENTS. A packet can also raise errors of
one or more kinds. Each sets the sticky flag of its kind in STATUS, and the
packet counts once in ERRORS however many kinds it raised.

=============== ============================================================ =========================================================
kind            cause                                                        outcome
=============== ============================================================ =========================================================
LENGTH          ``s_axis_tuser`` differs from the packet's real byte count   the segment decodes from the bytes actually received (see below)
OVERSIZE        a packet of more than 4,096 bytes, or a TUSER above 4,096    bytes after the 4,096th are dropped, and the segment decodes as a truncated one
BAD_HEADER      a header cut short by ``s_axis_tlast``, a reserved field      see below
                that is not zero, Part 3 or Part 4 missing from an image's
                first segment, or a segment without StartImgFlag while no
                image is open
UNSUPPORTED     the float DWT, custom weights, TransposeImg, a width          see below
                outside 17 to 2,048, a depth above 12, or S not 32 on a
                segment that is not the image's last, or S above 32
=============== ============================================================ =========================================================

A BAD_HEADER or UNSUPPORTED segment that has StartImgFlag set rejects its
image. That segment and every later one up to the next segment with
StartImgFlag are discarded, nothing of the image is sent, and each of the
later segments counts as BAD_HEADER. The same fault on a later segment of an
open image makes that segment decode as 32 empty blocks (all coefficients
zero), and its EndImgFlag is not trusted.

A segment with StartImgFlag that arrives while an image is still open (its
last segment was lost) first closes the open image. Empty blocks complete the
open image's current strip, that strip becomes its last with no padding rows,
and the image is sent with them. This counts once as BAD_HEADER.

The dispatcher books a lane's buffer space from ``s_axis_tuser``. A packet
that runs longer than its TUSER keeps its bytes up to the free space of its
lane's buffer when it was let in, which is at least the
ceil(min(TUSER, 4,096) / 4) words booked for it, and the rest are dropped, so
the segment decodes as a truncated one. Stalling the stream instead could deadlock it.

SegmentCount is not checked.

After ``rst_n`` the stream must resume at the first segment of an image.
Segments that arrive before it are discarded as BAD_HEADER, because no image
is open.

Register ring
-------------

The ring is a chain of nodes, one a decoder, that pass bytes from
``ring_in_*`` to ``ring_out_*`` in frames of six bytes. The first byte of a
frame is marked by ``first``.

===== ===================== ==========================================================
byte  field                 meaning
===== ===================== ==========================================================
0     op (bits 7:6)         0 write request, 1 read request, 2 response, 3 error response
0     hops (bits 5:0)       nodes still to pass before the target
1     address               register byte address
2..5  data                  32-bit data, least significant byte first
===== ===================== ==========================================================

A node takes a whole frame in before it sends it on. A request whose hops
field is 0 is carried out, and the frame leaves as a response with the same
address and with the written data (write), the register's value (read), or
zero (error response). A request with hops above 0 leaves with hops
decremented. Responses pass unchanged. The node drops bytes that do not
follow a ``first`` byte, a frame that a new ``first`` byte cuts short, and
bytes after the sixth.

========= ================== ===== ======= =========================================================
address   name               bits  access  meaning
========= ================== ===== ======= =========================================================
0x00      ID                 31:0  RO      0x49444301
0x04      CONTROL            0     RW      ENABLE, reset 1
0x04      CONTROL            1     RW      ALIGN_MSB, reset 0
0x04      CONTROL            25:16 RW      LANE_MASK, reset 0x3FF, lanes that may take segments (see below)
0x08      STATUS             0     RO      BUSY, a packet is offered on ``s_axis``, or a packet, segment, decoded block or pixel of an image is in the block, including the blocks of an open image that waits for its next segment; after an image's last pixel BUSY falls once the transform has also computed the padding rows that it drops.
0x08      STATUS             7:4   RO      sticky flags BAD_HEADER, UNSUPPORTED, LENGTH, OVERSIZE (bit 4 to 7)
0x0C      IMAGES             31:0  RO      images started
0x10      SEGMENTS           31:0  RO      packets accepted
0x14      PIXELS             31:0  RO      pixels sent
0x18      ERRORS             31:0  RO      segments flagged or discarded
0x1C      COMMAND            0     WO      CLEAR, clears the counters, the sticky flags and MAX_SEGMENT_CYCLES
0x20      MAX_SEGMENT_CYCLES 15:0  RO      longest segment decode in ``clk`` cycles since reset or CLEAR
========= ================== ===== ======= =========================================================

Other bits read as zero. Counters wrap. Any other address, and a write to a
read-only register, gives an error response.

Bit ``16 + i`` of LANE_MASK enables lane ``i``. Bits of lanes that the block
does not have (``LANES`` and above) are ignored, and a mask that enables none
of the block's lanes enables them all, so no value can stop the stream.

CONTROL sits in the ring domain. Each write of it is handed to the ``clk``
domain with a request and acknowledge handshake, and the dispatcher takes the
handed-over copy when it starts an image, so a change affects the next image
and never one in progress. Registers 0x08 to 0x20 sit in the ``clk``
domain. A read of one of them takes a snapshot there through a handshake
with the data held stable, and a write of COMMAND completes there before its
response leaves. An access to 0x08 to 0x20 gets an error response while the
``clk`` domain is in reset.

MAX_SEGMENT_CYCLES counts from the cycle a lane starts decoding a segment,
including the zero pass over its coefficient store that begins every
segment, to the cycle its blocks are ready to drain, and saturates at
65,535. Time
that a record spends waiting behind the lane's current segment is not
counted.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each is asserted
asynchronously and released through two flip-flops of its own clock.

``rst_n`` alone resets everything on ``clk``: dispatcher, lanes, gather,
transform, output, counters and status. ``s_axis_tready`` and
``m_axis_tvalid`` fall with its assertion and stay low until two ``clk``
edges after its release. The image in progress is lost. The ring keeps
forwarding frames for other nodes throughout, CONTROL keeps its value and is
handed to the ``clk`` domain again after the release, and accesses to
registers 0x08 to 0x20 get error responses while it lasts. Until that
handover, about six ``ring_clk`` cycles after the release, the ``clk``
domain holds ENABLE at 0, so no image starts with settings that the ring
never wrote. The same holds at power-up, where the first handover follows
the release of both resets.

``ring_rst_n`` alone resets the ring node and CONTROL. ``ring_in_ready`` and
``ring_out_valid`` fall with its assertion and stay low until two
``ring_clk`` edges after its release, and the node then drops bytes until the
next ``first`` byte. Decoding goes on. An image in progress keeps the settings
it took at its start, and the reset value of CONTROL applies from the next
image.

Each end of a crossing sees the other end's reset state, so a handshake that
a reset cuts short starts again cleanly and never counts a false event. A
COMMAND write that a reset cuts short has cleared once or not at all.

Where requests meet
-------------------

================================================== =================================================================
case                                               outcome
================================================== =================================================================
several lanes can take a segment                   the enabled lanes take packets in turn, and a packet waits for the lane whose turn it is
a lane's buffer read and the dispatcher's write    the lanes' reads go first, the write waits
on one segment buffer macro
two finished lanes both have a block whose strip   the gather serves the lane whose segment is older
may be written
a CONTROL write while an image starts              the image takes whichever copy the ``clk`` domain holds in the
                                                   cycle it starts, old or new, never a mix
CLEAR in the same cycle as a counted event         the order is free: the event is either cleared or counted once
a read of a counter while it counts                the snapshot holds the value of one ``clk`` cycle
================================================== =================================================================
