Throughput
==========

A strip of 2,048 pixels passes four stages on its way out. Eight lanes decode
its eight segments side by side, the gather copies their blocks into a band
store slot, and the transform reads the slot and sends the pixels. Strip
``n`` can only be written after the transform has released strip ``n - 4``,
so the band store couples the two ends. The transform releases strip ``s``
about 2,900 cycles before it needs strip ``s + 4``, which sits in the same
slot. Whatever the lanes and the gather take beyond that after a release is
added to the strip period.

This page studies the block at the plan's eight lanes, where the
requirements' 1,600 pixels per 1,000 cycles is a strip period of at most
10,240 cycles. On the workload of that study the block ran at 1,772 (9,242
cycles a strip), and the transform was the limit. The four lanes that the
block is built with, their goal of 819 and the workload as it is now are in
the specification (Throughput).

How we measured
---------------

We added counters to a private copy of the testbench, which is never
committed. Each ``clk`` cycle inside the bench's throughput window (the first
beats of rows 8 and 56) they sort every lane into one of the states below,
and they count the gather's band store writes and the state of the
transform's level engine. They also print the cycle of every slot release and
every ``strip_valid``. The workload of the study held a single image of
eight strips, so the lanes ran out of work well before the window ended. The lane figures
therefore stop at the cycle in which the last strip becomes valid.

.. code-block:: sh

   build/thru/run_probe.sh "$PWD" build/thru/probe workload

============ ==============================================================
lane state   meaning
============ ==============================================================
decode       a segment is being decoded
record       no record to decode
slot         blocks are decoded, and the strip of the next one does not
             own its slot yet
gather       blocks are decoded and may be written, and the gather serves
             another lane
drain        beats are requested or on their way
============ ==============================================================

Before
------

With the lane as it was before its rework (1,327), the dispatcher gave a packet to
the lowest free lane. Lane 0 took segments 0 and 1 at the start, and later
one lane often held the first and the last segment of a strip. It could
only decode them one after the other, so strips 4, 6 and 7 became valid 7,600
to 8,400 cycles after their slot was released. With the reworked lane, which
frees its record slot only at its last drain request, the same choice settles
after the first two strips into one segment per lane and strip. That version
(1,564) is the baseline of the tables below.

The gather drained one block at a time in 15 to 17 cycles, so a strip of 256
blocks took 4,097 cycles after its slot was released. The transform then
waited for it, and the strip period was about 11,000 cycles.

After
-----

Two changes remove the wait. The dispatcher now hands packets to the enabled
lanes in turn and waits for the lane in turn, so every strip is spread over
all eight lanes from the first strip on. The gather asks the next lane while
the beats of the previous block still arrive, so a block costs 8 cycles and
a strip is written 2,057 cycles after its release. The transform now finds
every strip in time.

====================================== ========= =========
figure                                 before    after
====================================== ========= =========
``pixels_per_kcycle``                  1,564     1,733
cycles in the window (6 strips)        62,820    56,708
slot release to ``strip_valid``        4,097     2,057
``strip_valid`` to the next release    6,908     7,410
transform waiting for a strip          9.7%      0%
transform engine busy (levels 1 to 3)  87.3%     96.7%
transform waiting for queue room       2.8%      3.2%
gather writing the band store          13.0%     14.4%
``worst_segment_cycles``               7,846     7,846
====================================== ========= =========

The lane figures are shares of the cycles from the start of the window until
the last strip became valid (37,077 cycles before, 30,452 after). Lanes 0 and
7 hold the first and the last segment of a strip.

========== ======== ======== ======== ======== ======== ======== ======== ========
lane       decode   record   slot     gather   drain    decode   slot     gather
           before   before   before   before   before   after    after    after
========== ======== ======== ======== ======== ======== ======== ======== ========
0          56.5%    9.7%     29.0%    1.4%     3.4%     68.8%    19.9%    2.1%
3          56.7%    5.5%     16.4%    17.9%    3.5%     69.1%    14.5%    8.8%
7          56.6%    0.0%     1.5%     38.4%    3.5%     68.9%    4.8%     22.1%
========== ======== ======== ======== ======== ======== ======== ======== ========

After the change a lane waits 0 to 5% for a record and 4.2% of its time is
the drain itself.

Output queue
------------

With the strips in time, the transform spent 3.2% of the window waiting for
room in its output queue. A twelfth queue entry removes most of that wait,
and the workload rose from 1,734 to 1,772 on the lane as it then stood, whose
longest segment takes 8,692 cycles.

====================================== =========
figure (12-entry queue)                value
====================================== =========
``pixels_per_kcycle``                  1,772
cycles in the window (6 strips)        55,455
slot release to ``strip_valid``        2,057
transform engine busy (levels 1 to 3)  98.9%
transform waiting for queue room       1.0%
transform waiting for a strip          0%
lane decoding                          77 to 80%
lane waiting for its slot              0.4 to 11%
lane waiting for the gather            2 to 18%
====================================== =========

What limits it now
------------------

The transform runs 98.9% of the window and never waits for a strip, so its
9,250 cycles a strip set the rate. Its own breakdown is in the transform
description, and the remaining overhead is mostly the drain at the end of
each of its 14 passes a strip.

The lanes have some spare time. A lane restarts after its own drain, which
ends between 256 and 2,057 cycles after the release, and then decodes for up
to 8,692 cycles. Because the transform needs the next strip only about 2,900
cycles after a release, a segment may take up to about 10,000 cycles before
it delays the transform, which is also the limit on the segment time. A lane
that could decode its next segment while its blocks wait for the slot and
the gather (up to about 20% of a lane) would add margin, but the goal does
not need it.
