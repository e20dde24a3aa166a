Four cycles from read to write-back
===================================

Release 1.0 held a block's state word in the parser's visit registers for
the whole visit, up to 35 cycles in the workload, against the four cycles
from read to write-back that the requirements fix. Two designs of the state
word path were built and run on the bench. Both keep one single-port
256x256 SRAM per lane, four lanes and the frozen outline. The figures come
from the top-level bench (``tests/run_bench.sh``, all twelve runs) and the
lane's unit bench (``tests/unit/lane``, ``make`` and ``make budget``), run in
the working tree at the commits named.

First design (commit b5d9399)
-----------------------------

The next block's word was read in the cycle the current visit ended, the
visit wrote its word back at age 4 and at its end, and the store started no
sample read-modify-write in the cycle before a checkpoint. Every run passed
with ``FIGURE state_word_cycles 4``, but both goals were missed:

::

    FIGURE pixels_per_kcycle 793
    FIGURE worst_segment_cycles 11264
    FIGURE state_word_cycles 4

To find where the cycles went, we counted cycles over the 24 segments of
``make budget`` (one lane) with a counter module bound into the lane, which
is not part of the repository:

=================================== ============= ==============
count over 24 segments              release 1.0   first design
=================================== ============= ==============
cycles in passes                    179,899       236,794
cycles in a pass between visits     3,757         44,388
stage-4 visits waiting for engine   29,592        46,848
visits                              33,535        33,535
last write-backs at age 4 in ``E``  n/a           9,192
=================================== ============= ==============

Each visit took one cycle more, because the word was no longer read ahead,
and a visit with a single element ended at age 4, so its write-back took
the end cycle and the next read a further one. The blocked starts and the
checkpoints left the update engine one read-modify-write in four cycles,
also while a stage-4 visit waited on it, which cost 17,256 cycles more.

Second design (commit 1b6c15b)
------------------------------

- The next word is read in the cycle that decodes the visit's last element,
  so the next visit starts as this one ends, as before. The last element is
  known from registers only: a types word or a refinement group when no
  other item is open, or a B bit of 0. After a transition word, and for a
  word read for an element that was then not taken, the read falls back to
  the end cycle.
- Checkpoints come at age 3, or at age 4 when the write half of a sample
  read-modify-write holds the port at age 3.
- A stage-4 visit waiting for the update engine writes its folded word at
  once and makes no more checkpoints, and the next word is read in the cycle
  the engine takes the update.

A first build of this design took the last element from the item table
after the codeword decode. Its synthesis put the decode in front of the
SRAM's write data select (an ideal-clock path of -309 ps from
``u_window.window[60]`` to ``u_macro/wd_in[235]``), so the prediction now
uses registers and the top window bit alone. That costs 2,065 cycles over the
24 budget segments.

==================================== ============ ============ ============
figure                               release 1.0  first design second design
==================================== ============ ============ ============
workload, pixels per 1,000 cycles    1,006        793          962
workload, worst segment (cycles)     8,579        11,264       9,072
``make budget``, worst segment       8,726        11,485       9,317
``make``, worst segment              8,636        11,311       9,241
state word read to write-back        35           4            4
cycles in passes, 24 budget segments 179,899      236,794      191,500
==================================== ============ ============ ============

Synthesis of the second design (``make synth``) gives 84,578 cells and
15,143 registers against 84,296 and 15,123 at release 1.0, and the layout
estimate meets the clock with 14.7 ps to spare (25.1 ps at release 1.0). The
worst lane path by that estimate is the bit window loop, ``window[32]`` to
``window[60]`` in lane 2, at +22.3 ps against +25.1 ps at release 1.0; the
estimate varies by about 10 ps between runs of the same transform logic,
whose worst path moved from +25.3 to +14.7 ps with no change to it. The
routed figures are in ``release_1_1.rst``.

Both designs were checked by the state word watch in every bench run.
``tests/watch_selfcheck.sh`` breaks the second design in four ways (the next
read picks the block in its visit, a last write-back left to the cycle after
an end at age 4, a word read ahead kept for a later visit, a lost last
write-back), and the watch must fail each. Its run at commit 1b6c15b:

::

    state_word: caught (lossless.log workload.log )
    late_write_back: caught (lossless.log workload.log )
    stale_read: caught (lossless.log )
    lost_write_back: caught (lossless.log workload.log )
    request: caught (ring.log )
    record: caught (backtoback.log workload.log )
    every watch caught its broken design

``make signoff`` now fails when the workload's ``FIGURE state_word_cycles``
is above four or missing. The same test on the logs of release 1.0's bench
printed ``FIGURE state_word_cycles 35`` and failed, as it must.
