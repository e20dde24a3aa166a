Verification
============

The top-level testbench ``idc_tb`` (``tb/idc_tb.sv``) checks the decoder
through its ports alone. It plays a coded segment stream into
``s_axis``, compares every output beat with the pixels of the reference
model (``model/idc_model``), and talks to the registers over a ring of four
nodes: the decoder and three behavioral nodes of the bench
(``tb/idc_tb_ring_node.sv``). It was written from the interface description
and the CCSDS 122.0-B-2 standard, not from the RTL.

The bench has twelve runs, each selected by a plusarg (``+test=NAME``). A run
passes when its last line is ``BENCH PASS``. Anything that goes wrong prints
``ERROR`` or ``BENCH FAIL`` with the place and the simulation time, and a
failed assertion stops the run at once.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - what it does
   * - clocks
     - ``clk`` at the period of ``+period_ns`` (0.952 ns by default) and
       ``ring_clk`` at 10 ns, first rising at 8.3 ns, so its edges slide
       against ``clk`` through the run
   * - resets
     - ``rst_n`` and ``ring_rst_n`` start low. ``ring_rst_n`` rises after
       16 ring cycles and ``rst_n`` 8 ``clk`` cycles later, 0.3 ns after an
       edge
   * - stream driver
     - offers the case's beats in order, with random idle cycles at the run's
       gap rate, and holds each beat until it is taken
   * - backpressure
     - drives ``m_axis_tready`` in one of four patterns: always high, 3% low,
       30% low, or long stretches (low for 200 to 3,000 cycles, high for 20
       to 1,500)
   * - scoreboard
     - follows image, row and column of every output beat and checks data,
       ``tkeep``, ``tlast`` and ``tuser``, including zeros in the unused
       pixels of a short beat. The first mismatch is printed with its image,
       row and column
   * - ring master
     - sends six-byte frames into ``ring_in`` 1 ns after a ``ring_clk`` edge,
       with 20% idle cycles, and collects frames from the last node with 20%
       of cycles not ready. The behavioral nodes also stall their input 20%
       of the time
   * - watchdogs
     - a run fails when neither stream moves for 300,000 ``clk`` cycles, when
       ``ring_in_ready`` or a response does not come within 2,000 ring
       cycles, or at its time limit (800 us for the workload, 500 us for the
       others)

The decoder is node 0 of the ring, so a request for it has ``hops`` = 0, and
the behavioral nodes follow as nodes 1 to 3. Each behavioral node has an ID
register (0x4E4F4400 plus its number) and a scratch register at 0x04, and
keeps the same frame rules as the decoder. Requests for them pass through the
decoder, and a request with more hops than the chain has comes back as a
request with four hops taken off.

These assertions hold in every run:

- ``m_axis`` and ``ring_out`` hold their beat while ready is low, and the
  bench's own ``s_axis`` source does the same.
- ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk`` edge while
  ``rst_n`` is low, and 10 ps after ``rst_n`` falls. ``ring_in_ready`` and
  ``ring_out_valid`` are held to ``ring_rst_n`` the same way.
- No handshake output is unknown after the first reset, and no field of a
  valid output beat is unknown.

The sign-off bench sees only the ports, so six watches on internal signals
are bound in by ``tests/run_bench.sh`` alone:

- the state word watch in each lane (see the lane section on the state
  word path), which fails a write-back more than four cycles after the
  word's last read or write-back, a change held past age 4 or lost at a
  visit end, a visit that starts with a word the SRAM does not hold and a
  read of a word whose change is in flight, and prints ``FIGURE
  state_word_cycles``,
- the record watch in each lane, which fails when the dispatcher offers a
  record while the lane's waiting slot is full,
- the plane and cut watches in each lane, which check the claims behind
  mutants 23 and 26 (see "Coverage and mutants"),
- the request watch on the ring node's two requests to ``clk``, which fails
  when a request falls before its acknowledge was seen or rises while the
  acknowledge is still high,
- the SRAM gate watch in both SRAM wrappers, on all 30 macros (below).

``tests/watch_selfcheck.sh`` breaks one line of the RTL, or one bind of a
watch, in a scratch copy for each case and expects that watch's message in the runs it names. The state
word watch has four cases: the next read picks the block still in its
visit, a last write-back left to the cycle after a visit end at age 4, a
word read ahead of an element that was not taken kept for a later visit, and
a last write-back that never comes. The SRAM gate watch has three, each
caught in ``ring``:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - case
     - broken copy
     - message
   * - ``sram_gate_write``
     - the 2048x39 gate enabled by ``enable & ~write``, so writes get no
       clock edge
     - access ... while the macro's clock is gated
   * - ``sram_gate_idle``
     - the 256x256 gate's test enable tied high, so the lane stores are
       clocked in every cycle
     - macro clock edge ... without an access
   * - ``sram_gate_count``
     - the watch's bind into ``idc_sram_256x256`` taken out
     - SRAM gate watch on 26 macros, not 30

One run of the whole script (``tests/watch_selfcheck.sh``, on the sources of
commit bfe8369, three cores, 81 minutes) caught all twelve broken copies and
the count check of the claim watches, and ended with ``every watch caught
its broken design``.

SRAM gate watch
~~~~~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock with the access enable. The watch
``idc_tb_sram_gate_watch`` (``tb/idc_tb_sram_gate_watch.sv``) is bound into
``idc_sram_2048x39`` and ``idc_sram_256x256`` and holds every macro to these
rules:

- A cycle with ``enable`` or ``write`` high at the rising ``clk`` edge must
  give the macro's clock a rising edge.
- A cycle without an access must leave the macro's clock low.
- No cycle gives the macro's clock two edges.

The gated clock rises in the same time step as ``clk``, and the simulator may
run the watch before or after the gate's output changes. So the watch
samples the access at the rising edge of ``clk`` and looks for the gated edge
at the falling edge, when it has surely come.

At the end of a run the watch prints one line with the run's ``clk`` cycles
and, for each group of macros, the number of macros, clock edges and
accesses. The run fails with ``BENCH FAIL`` unless the watch was bound to
exactly 30 macros. The workload at commit 87abd17 (``make bench``, 387,288
``clk`` cycles) gave these counts, with edges equal to accesses in every
group:

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - accesses
     - cycles with an access
   * - lane store (256x256)
     - 4
     - 863,910
     - 55.8%
   * - segment buffer (2048x39)
     - 2
     - 109,823
     - 14.2%
   * - band store (2048x39)
     - 16
     - 522,240
     - 8.4%
   * - line store (2048x39)
     - 8
     - 1,038,592
     - 33.5%
   * - all
     - 30
     - 2,534,565
     - 21.8%

The share is taken over the macros of a group and the whole run, fill and
drain included, not over the window of the power figure. ``make bench``
took 47.0 s before the watch was added (commit b4d44de) and 43.8 s with it,
each time with the build and all twelve runs passing. The machine was
shared, and the workload alone took 24.2 and 24.6 s of CPU time without the
watch against 22.2 and 27.1 s with it, so the difference is within the
noise.

Read data in four states
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM models in ``tb/models`` make the read data unknown after a rising
clock edge without an access, so that a four-state run shows an owner that
takes read data later than the cycle right after its read. Behind the gate,
a model sees an edge only in a cycle that accesses it, so its read data now
holds the last word read until the next access. A late use of read data is
no longer turned into an unknown.

The XPROP check (``make xprop``) does not lose anything by this. It sends no
stream, and a counter bound into the two macro models for one trial run
found no access on any of the 30 macros in either view, so the read data is
unknown from the start of the run to its end, as it was before the gates.
The loss would show only in a four-state run with traffic, and none of our
own checks is one.
The bench runs in two states, where the model's unknown read data was never
seen as unknown anyway. A model that also watched the free ``clk`` could
restore the old behaviour, but we have not added one, because no four-state
run accesses the SRAMs.

``make xprop`` on the synthesized netlist of commit b4d44de passes in both
views, before and after the watch was added:

.. code-block:: text

   rtl: 0 clk and 0 ring_clk samples with an unknown control output
   rtl: XPROP PASS
   netlist: 0 clk and 0 ring_clk samples with an unknown control output
   netlist: XPROP PASS

Running the bench
-----------------

``tests/run_bench.sh`` builds the bench with the simulator and runs every
run, or only the runs named on its command line, from the project root
with ``+period_ns=0.952``, as the sign-off bench does. It takes every file in
``rtl/``, so units that are not yet listed in the design description still
build. The build log and one log per run are written to ``build/tb/``, and
the script prints each run's time and last line and exits non-zero when a
run fails. ``make bench`` runs the runs listed in ``design.json``.

Sign-off also gives every run ``+verilator+seed+1``, which the script leaves
out, and our simulator has a random generator of its own. The bench's random
draws (``tready``, input gaps and the ring's stalls) therefore differ between
the three, and so do the cycles of the workload's throughput window, by some
tens of cycles (102,101 to 306,436 here, 102,073 to 306,405 in ``make
bench`` and 102,073 to 306,416 in sign-off). With the draws fixed, both
simulators give the same cycles. ``pixels_per_kcycle`` and
``worst_segment_cycles`` read 962 and 9,070 in every one of these runs
(record "Throughput window across simulators").

Cases
-----

``tests/cases/generate.py`` writes three files for each run from the
reference model. They are committed together with the generator, and are
written again with ``python3 tests/cases/generate.py [NAME ...]``. The option
``--model DIR`` takes the model from another folder, for example from a clean
export of the last commit while the model is being edited.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``NAME.stream.hex``
     - one input beat a line: ``tlast``, ``tuser``, ``tkeep`` and ``tdata``
       (161 bits). The segment length is on the first beat of a packet, and
       its complement on the other beats, which the decoder must ignore
   * - ``NAME.pixels.hex``
     - one expected output beat a line, 64 bits, unused pixels zero
   * - ``NAME.table.hex``
     - 32-bit words: a head of eight (input beats, output beats, marks,
       images, first timed mark, timed images, timed images per picture),
       eight words for each mark, then four for each output image (width,
       height, mark, first output beat)

A mark is a place in the stream where the bench may pause, reset or change
CONTROL. The generator puts one at the first packet and one at every image
start. Its words are the first beat, the CONTROL value that the images from
there on need, the counters and sticky flags that the model gives for the
stream from that mark to the end, and the first output image after it. So
after ``rst_n`` or CLEAR at a mark, the bench still knows the final counter
values.

When a mark's CONTROL differs from the current value, the bench writes it
while the previous image is halfway in, and holds the stream at the mark
until 10 ring cycles after the write's response. The node hands the value
to ``clk`` a few ring cycles after the write, well before the response has
passed the three behavioral nodes, so the new value reaches the image it is
meant for, and the image in flight shows that it kept its own settings.
After the last output beat of a case the bench waits 200 ``clk`` cycles
before it reads the counters.

Throughput figures
------------------

The workload prints two figures for the sign-off goals. ``pixels_per_kcycle``
is the sustained output rate over whole strips: the bench notes the ``clk``
cycle of the handshake of the first beat of image row 48 (strip 6) and of row
144 (strip 18). The 96 rows between them (196,608 pixels at 2,048 wide) are
divided by that cycle count and multiplied by 1,000. The image has 24 strips,
so the window leaves out both the pipeline fill and the end of the image.
The output of a strip waits for three more strips to be decoded, so with a
short image the lanes are still working ahead while the window runs, and the
rate comes out higher than the lanes can sustain. An eight-strip image with
the window from strip 1 to strip 7 read 1,170 at four lanes, against 1,006
with the 24 strips, and 1,003 with 32. The goal is at least 819 for the
four lanes (specification, Throughput).

Strips 0 to 5 of the workload are flat, so the fill takes little decoding.
The output of strip 6 waits for strip 9, and strips 6 to 9 are textured, so
the lanes reach the window in the same state as with a textured image from
the top.

``worst_segment_cycles`` is MAX_SEGMENT_CYCLES, read through the ring after
the last pixel. The goal is at most 10,000.

Runs
----

Review cases are the ids of the design review table.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - run
     - stimulus and checks
     - backpressure
     - review cases
   * - ``workload``
     - A 2048 x 192 image at 12 bits (24 strips, 192 segments), flat in
       strips 0 to 5 and lossless at about 5.8 coded bits a pixel below,
       streamed without gaps. Every pixel, then the counters. Prints
       ``FIGURE pixels_per_kcycle`` and ``FIGURE worst_segment_cycles``
       (below)
     - 3% low
     - R5, R8, R10, P1
   * - ``lossless``
     - Eleven lossless images, 17 to 128 wide, depths 1, 2, 4, 6, 8, 10 and 12,
       signed and unsigned, with several CodeWordLength values, headers on
       every segment, and random code options. One image has BitDepthAC of 1
       and one ends in a segment of a single block. The generator also checks
       that the model gives back the original image. A twelfth image has no
       Part 2 in any header, so the default limits apply. Two 256 x 32
       images at 8 bits close the run on lane 1 alone (LANE_MASK 0x002),
       with every packet filled to 2,400 bytes in the first and 4,000 in
       the second, so each packet waits for the free of the one before
     - 30% low
     -
   * - ``widths``
     - Widths 17, 1001 and 1002 (one, one and two pixels in the last beat
       of a row), the wider two cut by SegByteLimit, one with fill. Every
       pixel and ``tkeep``
     - 30% low
     - R4
   * - ``narrow``
     - Widths 200, 136, 48 and 24. At 24 and 48 pixels one segment spans
       five or six strips, more than the four band slots. A 48 x 64 image whose textured segment 0 is still decoding when the
       flat segment 1 finishes, and a 1000 x 40 image whose textured
       segment 14 ends strip 3 while the flat segment 15, which starts strip
       4, finishes first
     - 3% low
     - R5, P2
   * - ``backtoback``
     - Four images without a gap: 2048 x 17, 1024 x 24 signed, 24 x 20 at 6
       bits and 32 x 18 at 11 bits. CONTROL changes LANE_MASK and ALIGN_MSB
       for the last three, each written while the image before is going in
     - 3% low
     - P4
   * - ``truncation``
     - Ten images cut by SegByteLimit with and without fill, BitPlaneStop,
       StageStop 0 to 2 and DCStop, with Part 2 on the first or on every
       segment. Four flat 12-bit images are cut at 46 to 56 bytes, in the DC
       samples and the further DC planes, and one is filled to 2,000 bytes a
       segment, far past its coded data. A 64 x 24 image on lane 1 alone
       (LANE_MASK 0x002) is cut at 366 bytes inside the stage 0 DC bits of
       a plane, so the bits read before the cut must be kept
     - 30% low
     -
   * - ``errors``
     - Every error rule: a segment with no image open, TUSER above and below
       the real length, a 4,400-byte packet, TUSER of 5,000, a header cut by
       ``tlast``, reserved fields (Part 2 among them, on a first and on a
       later segment), Part 3 or Part 4 missing, the float DWT, custom
       weights, TransposeImg, widths 16 and 2049, depths 13 and extended, S
       of 16 and 40 on a first segment, bad later segments (empty blocks), a
       bad last segment and a lost last segment (closed by the next start).
       EndImgFlag on a segment in mid-strip, at 512 and at 1,024 pixels with
       two padding rows, and a 1,024-pixel image lost in mid-strip, which
       take one to three empty records to close. Every output pixel, then
       the counters and flags, which a CLEAR must then zero
     - 30% low
     - R3
   * - ``backpressure``
     - Two images with 40% input gaps and long stretches of
       ``m_axis_tready`` low
     - long
     -
   * - ``resets``
     - Eight 96 x 24 images. ``rst_n`` falls 0.2 ns after an edge at which an
       output handshake is set up, and again at an input handshake in the
       middle of an image. Each time the next image is offered in the first
       cycle after release, and its output must match. ``ring_rst_n`` cuts a
       frame in mid-flight while an image with ALIGN_MSB goes in, which
       must keep its settings while the next image takes the reset value. A
       read in the first ring cycle after the release gets the CONTROL reset
       value. ``rst_n`` at four points of a snapshot read, a read in the first
       ring cycle after ``rst_n`` ends, and ``ring_rst_n`` during a snapshot
       read, followed by stray bytes that must be dropped. The counters at
       the end must count the last image alone
     - 30% low
     - R1, R2, R3, P5
   * - ``ring``
     - Reads and writes of every node of the chain, a request past the end,
       every error response, stray bytes, a frame cut short, bytes after the
       sixth, and responses passed unchanged. One PIXELS read with the
       output held back and released for one ring cycle after the snapshot,
       whose beats it must not count, and PIXELS read while it counts, each
       within the pixels handed over around its request,
       STATUS.BUSY read high while the first segment of the first image is
       in the block and no output beat has left, and seen high during the
       image, a CLEAR, ENABLE at 0 holding an image start for 3,000 cycles, and
       ``rst_n`` asserted while a frame for node 2 is inside the decoder,
       which must arrive intact. During that reset the ``clk``-side registers
       give error responses and CONTROL keeps its value, which the next image
       must use
     - 30% low
     - R2, P6
   * - ``flat``
     - Four 128 x 32 images with LANE_MASK set to one lane each, so every
       lane decodes a flat segment right after a textured one, then a
       256 x 32 image whose strips alternate textured and flat, on all lanes
       through a LANE_MASK of absent lanes alone (0x3F0),
       and a 3-bit transition word sent as symbol 7 on lane 2. Two timed
       pictures close the case, each run on every lane alone after a CLEAR:
       a textured 64 x 24 image at 6 bits, and a flat 64 x 24 image at 12
       bits (BitDepthAC of 0) filled to 1,000 bytes. MAX_SEGMENT_CYCLES must
       be the same on every lane of a picture
     - 3% low
     - R9, P3
   * - ``mixed``
     - Twelve images with random widths (17 to 300), heights, depths,
       signedness, CodeWordLength, code options, header parts, truncation and
       CONTROL values (LANE_MASK and ALIGN_MSB), from a fixed generator seed.
       Then a 256 x 17 image at 12 bits on lane 0 alone (LANE_MASK 0x001),
       whose block 8 has a stage-4 visit at plane 7 that waits on the
       update engine after a late checkpoint wrote its refinement bits
     - 30% low
     -

Results
-------

All twelve runs pass on the RTL of commit 8dbdc14, which builds three lanes.
They take about 16 s of CPU time together on a loaded machine, inside the
40 s that sign-off allows. The ``truncation`` figures below include the
lane 1 cut added for the mutants.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20

   * - run
     - result
     - ``clk`` cycles
     - CPU time (s)
   * - ``workload``
     - pass
     - 227,740
     - 4.48
   * - ``lossless``
     - pass
     - 37,540
     - 0.59
   * - ``widths``
     - pass
     - 59,641
     - 1.01
   * - ``narrow``
     - pass
     - 71,616
     - 1.10
   * - ``backtoback``
     - pass
     - 95,376
     - 1.70
   * - ``truncation``
     - pass
     - 52,299
     - 0.86
   * - ``errors``
     - pass
     - 146,647
     - 2.51
   * - ``backpressure``
     - pass
     - 38,034
     - 0.55
   * - ``resets``
     - pass
     - 67,435
     - 0.79
   * - ``ring``
     - pass
     - 59,200
     - 0.52
   * - ``flat``
     - pass
     - 67,404
     - 0.86
   * - ``mixed``
     - pass
     - 75,282
     - 1.06

The workload meets both goals. At four lanes, with the 24-strip image, it
gave 1,006 pixels per 1,000 cycles against the 819 of the goal, and
MAX_SEGMENT_CYCLES read 8,579 against the 10,000 allowed
(``tests/run_bench.sh`` at the commit that set four lanes).
The run times in the table above were taken at three lanes with the
eight-strip workload.

The sign-off bench of commit a3fb6be (``signoff run signoff/idc.toml --only
design,bench,coverage -j 4``) passed all twelve runs, which took 48 s in all
while the coverage build ran beside them, against 59 s in the release run.
It read ``pixels_per_kcycle`` 962 and ``worst_segment_cycles`` 9,070 (9,072
with the workload textured from the top, because the flat strip 6 now
borders the slowest segment in strip 7), and covered 99.5% of lines and
98.6% of branches, leaving the same points uncovered as the release run.
Run one after another from that build on an otherwise quieter machine, the
twelve runs took 32.0 s, and those of commit 531f70d 42.1 s. The workload
takes 15.2 s of the 32.0, and its throughput window alone spans 204,343 of
its 387,455 cycles.

Every check was seen to fail once. The scoreboard flagged nonzero unused
pixels in the last beat of a row, which the RTL then fixed, and a run against
a stand-in top with injected faults tripped the hold, reset-gating, ``tkeep``,
ring response and counter checks. The cases added for coverage were checked
the same way: the reserved bits of Part 2 fail the ``errors`` run when the
dispatcher ignores them, and a first version of the mid-strip EndImgFlag case
with an image of one strip (below the supported height of 17 rows) failed the
scoreboard at row 1.

Coverage and mutants
--------------------

Sign-off judges the twelve runs together (``signoff run signoff/idc.toml
--only coverage`` and ``--only mutants``). The figures below come from five
points: the bench as we took it over (RTL of commit 0215a9e, eight lanes),
the bench while the first new cases went in, the bench with the cases for
coverage, the bench with the lane 1 cut of ``truncation`` that was added for
the survivors, and the bench with a timed snapshot read and a filled flat
picture. The RTL moved under the second column: its mutants ran on commit
3247e13 and its coverage on commit 8dbdc14, both at three lanes. The third
and fourth columns are on commit 8dbdc14. The last column is the mutants run
at commit f60df14, on the frozen RTL with four lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - figure (bar)
     - as taken over
     - first new cases
     - cases for coverage
     - lane 1 cut
     - timed read and fill
   * - lines covered (90 %)
     - 98.5 % (2,278 of 2,312)
     - 99.3 % (2,393 of 2,410)
     - 99.3 % (2,393 of 2,410)
     - 99.5 % (2,398 of 2,410)
     - 99.5 % (2,398 of 2,410)
   * - branches covered (90 %)
     - 97.2 % (1,034 of 1,064)
     - 98.2 % (1,073 of 1,093)
     - 98.4 % (1,076 of 1,093)
     - 98.5 % (1,077 of 1,093)
     - 98.6 % (1,077 of 1,092)
   * - mutants caught, all modules (26 of 30)
     - not run
     - 28 of 30
     - 24 of 30, fails
     - 25 of 30, fails
     - 26 of 30
   * - mutants caught, control logic (14 of 20)
     - not run
     - 18 of 20
     - 19 of 20
     - 19 of 20
     - 20 of 20

The first mutants run failed before any mutant was tried, because every run
failed on the RTL as Yosys reads it. Yosys dropped the parser's variable
part-select write of a gaggle's high parts, so the DC values came out wrong.
The parser was then changed to write the slots one by one, and every run
passes on that reading.

The drop from 28 to 24 at commit 8dbdc14 comes from the draw, not from the
bench. That commit rewrote parts of the parser, so four parser mutants were
drawn afresh, and all four survived every run. The control figure rose to 19
because the Part 2 reserved-bit mutant is now caught by ``errors``. Of the
seven survivors of that draw, one could be caught, and the lane 1 cut of
``truncation`` catches it.

The four-lane RTL brought a new draw. The mutants run at commit d8b6268
caught 25 of 30 and 19 of 20, and left mutants 0, 1, 23, 25 and 26 in the
all-modules draw and 104 in control logic. Two of them show at the ports, and
a run now fails on each. The other four are equivalent, as shown below, but
sign-off left them undecided, so they stay survivors. The mutants run at
commit f60df14 caught 26 of 30 (three more proved equivalent by sign-off and
one set aside) and 20 of 20 (two more proved equivalent), so both bars are
met. Its mutants step took 26 minutes on four threads. The step failed in
that run only because the pending row for the all-modules figure in
``signoff/pending`` had no failure left under it, and the row has since been
taken out of the list.

In the same run sign-off timed the twelve runs at 53 s together, which is
above the 40 s it asks for. The workload took 24 s of that, ``flat`` 4.2 s
and ``ring`` 0.8 s.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - answer
   * - 25
     - lane 3 goes on to the AC bit depths when BitDepthAC is 0
       (``depth_ac == 5'd0`` stuck at 0, parser line 987)
     - Caught by ``flat``. With BitDepthAC of 0 no AC bit depth and no bit
       plane is coded, so the coded data of the segment ends with the
       further DC bit planes (CCSDS 122.0-B-2, Image Data Compression,
       sections 4.3.3, 4.4 and 4.5). The mutant makes lane 3 read on as if
       AC bit depths followed. Fill is zero, so the pixels stay right, but
       the lane reads the fill to its end. ``flat`` now runs a flat 64 x 24
       picture at 12 bits, filled to 1,000 bytes, on each lane alone. On a
       copy of the sources of commit f60df14 with the mutant written into
       lane 3, MAX_SEGMENT_CYCLES read 832 on lane 3 against 444 on the
       others.
   * - 104
     - the ring node's snapshot request falls while it waits for the
       acknowledge (the held value of ``access_request`` stuck at 0, ring
       node line 196)
     - Caught by ``ring``. The request pulses, so the ``clk`` side copies
       the register a second time, one ring cycle after the first (and a
       CLEAR acts twice). The interface
       description leaves the moment of the copy open within the access,
       but the ring design fixes it: the ``clk`` side copies in the cycle it
       sees the request, which rises two ``ring_clk`` edges after the
       frame's last byte. ``ring`` now holds ``m_axis_tready`` low through
       one PIXELS read and releases it for the ring cycle after the third
       edge from the last byte, so the value read must be the count from
       before the release. On a copy of the sources of commit f60df14 with
       the mutant written in, that read gave 284 against 256.
   * - 0
     - ``seg_ready`` of lane 2 stuck at 1 in its ``accept``
     - Equivalent: argued and asserted, its claim proved (below)
   * - 1
     - bit 0 of lane 3's BitDepthDC stuck at 1 in the third case of the DC
       quantization factor
     - Equivalent
   * - 23
     - bit 3 of lane 0's ``plane`` stuck at 1 at the end of a gaggle of DC
       values or AC bit depths
     - Equivalent: argued and asserted, its claim proved (below)
   * - 26
     - lane 1's ``visit_tran_b`` cleared instead of held on a cut
     - Equivalent: argued and asserted (below)

The line numbers below are those of release 1.1's RTL (commit b28c9ca),
which the current RTL keeps.

Mutant 0 (``rtl/idc_lane.sv`` line 101). The mutant differs from ``accept``
only in a cycle where ``seg_valid`` is high and ``seg_ready`` low, and no
such cycle exists. ``seg_ready`` is ``!waiting_valid`` (line 100), and
``waiting_valid`` rises only through ``accept`` (lines 141 and 146). In the
dispatcher, ``seg_valid[i]`` is ``offer`` for the lane held in ``lane``
(``rtl/idc_dispatcher.sv`` lines 514 and 520), and ``offer`` is high only in
``S_SEND`` and ``S_CLOSE_SEND`` (line 523). ``lane`` is written only in
``S_CHOOSE`` (line 591) from ``candidates`` and in ``S_CLOSE`` (line 569)
from ``close_candidates``, and both require ``seg_ready`` (lines 505 and
506). From either state the dispatcher reaches an offer only through states
without one, so no lane accepts a record in between, and the chosen lane is
still ready at the offer. ``lane_ready`` (line 517) is then high, and both
offering states leave at that edge (lines 575 to 587 and 656 to 671). The
lanes and the dispatcher share ``reset_n`` (``rtl/idc_top.sv`` lines 148
and 200), which clears ``waiting_valid`` and puts the dispatcher in
``S_IDLE``, as a start of zeros does. A lane whose clock is gated still
takes the offer, because ``seg_valid`` enables its clock (line 90).

Mutant 1 (``rtl/idc_lane_parser.sv`` line 863). With bit 0 of
``bitdepth_dc`` forced to 1 the compare changes only for an even BitDepthDC
equal to ``half`` + 10, where ``half`` is 1 + BitDepthAC / 2 rounded down
(line 860). There the original takes line 864 and sets ``q`` to ``half``,
and the mutant takes line 863 and sets ``q`` to BitDepthDC - 10, which is
again ``half``. Everything after line 863 is computed from ``q``. The
quantization factor rule of the standard (CCSDS 122.0-B-2, Image Data
Compression, section 4.3.1) is continuous at that boundary, so its two cases
give the same value.

Mutant 23 (``rtl/idc_lane_parser.sv`` line 1052). The mutated value reaches
``plane`` only at the end of a gaggle in the ``PHASE_DC, PHASE_DEPTH`` arm
(lines 977 to 1068), so the mutant changes ``plane`` only in those two phases.
``plane`` is read at line 653 (``stage_0_element``, used in
``PHASE_STAGE_0``), line 841 (``pass_needed``, taken in
``PHASE_PASS_END``), lines 1103 to 1159 (``PHASE_STAGE_0`` and
``PHASE_PASS_END``), line 1235 (``PHASE_PASS``) and line 1290
(``PHASE_FLUSH``). The only way from ``PHASE_DEPTH`` to ``PHASE_STAGE_0``
writes ``plane`` from ``depth_ac`` at line 1057, in the cycle that sets
``store_used`` (line 1056). The flush sends updates only with ``store_used``
set (line 1277), and every segment starts with it clear (line 945). Line 287
copies ``plane`` into ``plane_at_least`` a cycle later, and that reaches only
the visit registers through ``active``, which a visit start reloads. The
first visit starts at least two cycles after line 1057. So every value the
mutant writes is overwritten before anything reads it.

Mutant 26 (``rtl/idc_lane_parser.sv`` line 1184). The mutant clears
``visit_tran_b`` only in a cycle with ``cut`` high, since ``fits`` and
``cut`` never hold together (lines 681 and 682). The cut sets ``truncated``
and drops ``have_item`` (line 529), so the visit ends with no further
element, and no later visit of the segment starts (line 743). Until then the
flag reaches only bit 0 of the state word that the visit writes back (lines
805 and 808). After a cut only the flush reads state words, and it takes
bits 255:193, 191:129 and 127:65 (lines 1293 to 1299), never bit 0. The drain
reads words 1 to 7 of each block (``rtl/idc_lane_store.sv`` lines 183 and
275), never word 0, and the next segment zeroes the store before its first
visit (``PHASE_CLEAR``, line 973).

``tests/mutant_proofs.sh`` then tried to prove each of the four equivalent
to the unmutated RTL with the equivalence tool, at the smallest level that
holds the claim. It writes the mutant into a scratch copy by replacing one
line of text, as the sign-off's mutated netlist has it, synthesizes the
unmutated level once, proves that netlist equal to the unmutated RTL, and
then proves the mutated RTL equal to the same netlist. Both designs start
from one cycle of ``rst_n`` low, and registers without a reset power up
free. A proof that runs out of its wall-clock budget (exit 2) counts as
undecided, and only exit 0 counts as proved. The run below was made on the
RTL of release 1.0 (commit 44a59d2), on four threads, in 10 minutes 23 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - result
   * - 0
     - the dispatcher with one lane behind it as lane 2, the other lanes'
       handshake inputs free (``tests/mutant_proofs/idc_proof_dispatch_lane.sv``)
     - undecided: no answer within 180 s, nor within 600 s in a trial
   * - 1
     - ``idc_lane_parser``
     - proved, in 6 s
   * - 23
     - ``idc_lane_parser``
     - undecided: no answer within 180 s, nor within 900 s in a trial; an
       open model checker on a miter of the two parsers found no difference
       within 16 frames
   * - 26
     - ``idc_lane_parser``
     - not equivalent at the parser's ports: after a cut, bit 0 of the
       state word written back differs. The argument above is about the
       block, where the store and the drain never read that bit, and no
       level that the tool can take holds the SRAM's contents.
   * - 25 (killed by ``flat``)
     - ``idc_lane_parser``
     - not proved: a difference on ``take[1]`` in 30 s, as a check must

The same script on the RTL of release 1.1 (commit bc7647a) gave the same
four results in 7 minutes 39 s: mutant 0 undecided in 177 s, 1 proved in
5 s, 23 undecided in 168 s, and 26 a difference at the parser's ports in
72 s.

The bench, with mutants 0, 23 and 26 each written into all four lanes,
passes all twelve runs, so none of the three has a killing test. They stay
survivors, listed as open in the README. All three are argued and asserted:
our own bench checks the key claim of each on all four lanes in every run.
The key claims of 0 and 23 were also proved by induction, each on the
smallest level that holds it, while the step from each claim to the mutant
stays in prose.

.. list-table::
   :header-rows: 1
   :widths: 7 25 17 17 17 17

   * - mutant
     - claim
     - assertion
     - checked in
     - broken copy
     - induction
   * - 0
     - no cycle with a lane's ``seg_valid`` high and ``seg_ready`` low
     - record watch ``u_record_watch`` in each lane
     - every run, from 3 offers (``ring``) to 192 (``workload``)
     - ``close_record``: caught in ``errors``
     - claim proved (12 s)
   * - 23
     - ``plane`` is not read from a gaggle of DC values or AC bit depths
       until line 1057 writes it from BitDepthAC
     - plane watch ``u_plane_watch`` in each parser
     - every run, from 3 windows (``ring``) to 192 (``workload``)
     - ``plane_read``: caught in ``errors``
     - claim proved (111 s)
   * - 26
     - from a cut until the next segment's clear zeroes a block's word 0,
       only the flush reads that word
     - cut watch ``u_cut_watch`` in each lane
     - cuts in a pass in ``widths`` (24), ``backtoback`` (36),
       ``truncation`` (11), ``flat`` (11), ``mixed`` (6) and
       ``backpressure`` (1); ``errors`` cuts only ahead of the first pass
       (13 cuts)
     - ``read_after_cut``: caught in ``truncation``
     - undecided (no answer in 600 s)

The watches are ``idc_tb_record_watch`` in ``tb/idc_tb_handshake_watch.sv``
and ``idc_tb_plane_watch`` and ``idc_tb_cut_watch`` in
``tb/idc_tb_mutant_watch.sv``. A broken claim prints an assertion failure
that names the mutant. Each watch prints what it checked at the end of the
run, and the run fails when it saw no offer or no plane window, or when
``widths``, ``backtoback``, ``truncation`` or ``flat`` saw no cut in a pass.
The counts above are from ``tests/run_bench.sh`` on all twelve runs at
commit 1eb917d, in which every run passed with ``FIGURE state_word_cycles
4``. The cut watch checks every read of word 0 at the SRAM pins, so the
drain and the update engine are covered, but that the flush takes bits
255:65 alone is read from the RTL, not asserted. The watches check the
claims only for the inputs of the twelve runs.

The broken copies are cases of ``tests/watch_selfcheck.sh``, which breaks
one line of the RTL in a scratch copy: ``close_record`` lets the dispatcher
close an image on a lane whose waiting slot is full, ``plane_read`` lets
the flush after a cut ahead of the first bit plane send updates, and
``read_after_cut`` lets a pass that was cut read its next block's state
word. One run of the script with all its cases, on the sources of commit
147310c (the last case with the count wording of commit 1eb917d), caught
every broken design, the six earlier cases included. ``close_record`` was
not caught in ``truncation`` or ``mixed``, nor ``plane_read`` in
``truncation``, because those runs do not reach the case. The same run
started the bench with a case that it does not have, so that nothing is
decoded, and the count check failed it as it must.

``tests/mutant_proofs_claims.sh`` tried each claim once by induction with
the open model checker, on the smallest level that holds it: the dispatcher
with each lane reduced to a waiting slot that only an accepted offer fills
(``tests/mutant_proofs/idc_claim_offer.sv``), the parser
(``tests/mutant_proofs/idc_claim_plane.sv``), and the parser with the lane
store and the SRAM's read data left free
(``tests/mutant_proofs/idc_claim_cut.sv``). The runs were made with the
harnesses of commit 6751210 and 600 s for each claim, on two cores with
both engines and on one core for PDR alone. Property directed
reachability (ABC's PDR) proved the claim of 23 in 111 s. k-induction to
depth 24 failed its induction step on the claims of 0 and 26, then stopped
with an error while writing its trace, which ended those two runs, so PDR
was run again alone (``CLAIM_ENGINES="abc pdr"``). It proved the claim of 0
in 12 s and gave no answer on the claim of 26 within 600 s. k-induction's
base case found no counterexample from reset within 24 steps on 23 and 26.
On the broken copies of ``close_record`` and ``plane_read`` (the same line
broken), PDR found a counterexample in 23 s and 62 s. On that of
``read_after_cut`` it gave no answer within 300 s, so the claim of 26 was
not seen to fail there. The equivalence tool has no mode for a property, so
it was not tried here.

The release run of release 1.1 (commit b28c9ca, run record "State word
release: placement and route") drew the same four survivors in the
all-modules draw, 26 of 30 caught, and caught 18 of 20 in control logic.
Its two control survivors are 90, ``u_dispatcher.free_write[2]`` inverted,
which ``workload`` caught in release 1.0 before the lanes' timing moved, and
100, the parser's ``stored_fresh`` flag inverted at a checkpoint, which
decides whether a stage-4 visit still owes its folded write-back. With
mutant 100 written into every lane of a copy of the sources at commit
b7db006, the lane's unit bench (``tests/unit/lane``, ``make budget``) fails
one of its 24 segments (``wide/15``, one sample error), while ``make``
there and the top-level ``workload`` with our watches still pass. Coverage
in that run was 99.5% of lines and 98.6% of branches, and the twelve runs
took 59 s. The sign-off bench of that release had no run that reaches
either case, and two runs now do.

Mutant 90 leaves the lane choice alone. The draw's ``free_write[2]`` is bit 2
of the packed pointers, which is bit 0 of lane 1's, and the mutated netlist
writes that flop on a hand-off to lane 1. The pointer selects the entry of
the queue in which the dispatcher books the ring words of each record it
hands to the lane. With bit 0 of the flop's output inverted, its own hold
included, the bit toggles in every cycle without a hand-off, so a
record's word count lands in an entry picked by the parity of its hand-off
cycle. Each ``seg_free`` pulse releases what the entry in turn holds, which
may be an older record's count, or, in an entry never written, all ones as
the sign-off's simulation starts it, which books one word more instead of
releasing any. Lane 1's booked room drifts, so a packet that fits can wait
forever with every lane idle, or be let in over bytes the lane has not
read. This shows at the ports, so no equivalence proof was tried.
``lossless`` now ends with two images on lane 1 alone whose packets take
600 and then 1,000 ring words. No two of them fit the ring together, so
every packet waits for the free of the one before, and a wrong count either
stops the stream or lets a packet in over the one before.

Mutant 100 needs a stage-4 visit whose first checkpoint is put off from age
3 to age 4 by the write half of a sample read-modify-write started in the
visit's first cycle, so that a refinement bit is already in when it writes,
and which then waits on the update engine with nothing else to make it write
its folded word. The unit bench meets it in ``wide/15`` at block 27 and
plane 6, and no top-level run did. We searched random
pictures of 256 to 512 x 17 at 10 to 12 bits, decoded on lane 0 alone, for
one that fails with the mutant in lane 0, and ``mixed`` now ends with one
of them.

``tests/mutant_kills.py`` writes the two mutants into scratch copies of the
sources by hand (90 as a flop output with bit 0 inverted, 100 into every
lane and into lane 0 alone as drawn), builds the two bench files of the
design description without our watches, and starts each run as sign-off
does (seed 1, registers without a reset starting at ones). It exits 1 when a
mutant passes or the clean copy fails, as it did for mutant 90 with
``--runs ring,mixed``. On the sources and cases of commit 8eda350 it printed
the lines below (the clean copy was built by the same command in a scratch
folder and run with ``--reuse``):

.. code-block:: text

    90         lossless        1.0 s  killed    BENCH FAIL too many errors (at 32212348 ps, clk cycle 33836)
    100-lane0  mixed           1.5 s  killed    BENCH FAIL too many errors (at 70572236 ps, clk cycle 74130)
    100        mixed           1.3 s  killed    BENCH FAIL too many errors (at 70572236 ps, clk cycle 74130)
    clean      lossless        1.2 s  passes    BENCH PASS
    clean      mixed           1.5 s  passes    BENCH PASS

The mutants run of commit 8a49381 (``signoff run signoff/idc.toml --only
mutants -j 3 --out build/signoff-mutants``, 1,760 s) caught 26 of 30 in the
all-modules draw, with the same four survivors, and 19 of 20 in control
logic. ``mixed`` caught 100, and 90 survived, because that commit still had
the filled packets on lane 2. The bench that sign-off built on its mutated
netlist in that run, started as its ``runs/90.log.cmd`` starts it but with
``+test=lossless`` and the cases of commit 8eda350, fails at image 12
(``pixel mismatch at image 12 row 0 column 19``), because a packet was let
in over the one before, and passes with no mutant on.

In release 1.1.1's sign-off run (R2, ``make signoff`` on a clean checkout of
commit 6dabe20, run record "Release 1.1.1: sign-off from a clean
checkout") the mutants step caught 26 of 30 in the all-modules draw, with
the same four survivors, and 20 of 20 in control logic: its list gives
``test=lossless`` for 90 and ``test=mixed`` for 100.

With release 1.4's release bars (R13, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit c4992d1, run record
"Sign-off of release 1.4") sign-off counted the testbench alone: 26 of 30 in
the all-modules draw, with the same four survivors, and 20 of 20 in control
logic; its list gives ``test=ring`` for mutant 11, and coverage read 99.51%
of lines and 98.29% of branches.

The clean build of the two bench files took ``lossless`` from 34,116 to 57,866 ``clk`` cycles and from 0.81 to 1.16 s of CPU time
(cases of commit 531f70d against 8eda350, one run each on a loaded
machine), and ``mixed`` from 64,021 to 80,891 cycles and from 1.22 to
1.60 s. ``tests/run_bench.sh lossless mixed`` with our watches passes both,
with ``FIGURE state_word_cycles 4``.

For mutants 25 and 104 the sources were copied with the mutant
written in by hand (for 25 into lane 3 alone) and built with the two bench
files of the design description, without our watches. ``flat`` and ``ring``
failed there as described above, and pass on the RTL as it is.

Lines and branches that no input reaches are listed below, so that they can
be excluded if the coverage bar is ever raised:

- The dispatcher's ``default`` state.
- The dispatcher's wait for ``lane_ready`` in ``S_CLOSE_SEND`` and in
  ``S_SEND``. The lane was chosen because it was ready, and it stays ready
  until it gets the record.
- The parser's third gaggle (``blocks > gaggle_stop + 16``), because a
  segment has at most 32 blocks.

Unit benches and top-level cases
--------------------------------

Three cases reach no run of the testbench, so our own benches hold them, and
``make unit-benches`` runs them in CI:

- The transform unit bench (``tests/unit/transform``) runs its vector sets
  from the model's forward transform. The set ``onestrip`` has images of one
  strip, 24 to 2,048 pixels wide, as left by a segment that closes an open
  image after its first strip, and one of two strips. At level 3 such an
  image has one row pair.
- The top-level cases (``tests/unit/top``, ``make top-cases``) drive
  ``idc_top`` on its ports and force the reset synchronizers' first stages
  to release one edge late. They read STATUS.BUSY while the first segment of
  a 2,048-pixel-wide image waits in the band store, send an ID read at a late
  release of ``ring_rst_n``, offer a stream at a release of ``rst_n`` with
  either ``clk`` synchronizer late, and close a 300 x 24 image after its first
  segment. The bench's own description lists each case.
- The ring unit bench (``tests/unit/ring``) holds the node's synchronizer
  back one edge while the previous node offers a frame from the release on.

Two of the top-level cases, ``busy_gather`` and ``closed_one_strip``, also
stand as a port-only bench of their own (``tests/extra/idc_extra_tb.sv``,
with its vectors in ``tests/cases/extra_*.hex``), which sign-off runs beside
the testbench for coverage and mutants (``[[extra_bench]]``), though not at
a release. Mutant 11 of the draw, the BUSY term of the dispatcher, lanes and
gather stuck at 0, is caught by ``busy_gather`` and by the testbench's
``ring`` run, which reads STATUS while the first segment of an image is in
the block.

What the bench leaves out
-------------------------

- MAX_SEGMENT_CYCLES is only checked to be nonzero after an image, zero
  after CLEAR and the same on every lane for the same segment, because the
  model has no cycle count. Its saturation at 65,535
  and the wrap of the 32-bit counters are not reached, and neither is the
  dispatcher's byte count limit, which needs a packet of more than 131,000
  bytes.
- BitDepthAC of 16 or more is not reached. Pictures of 12 bits give at most
  15, and a larger value would need a header that overstates it.
- A lane that takes a record in the same cycle as a drain request other than
  the last, and a write to a segment buffer held back by reads for three
  cycles, were not seen in any run.
- The bench keeps ``LANES`` at its default of four and ``scan_en`` at 0.
  Scan shift is simulated elsewhere.
- The lane choice and the gather order in the table of meeting requests are
  not visible at the ports and are not checked. A CONTROL write in the very
  cycle an image starts, and CLEAR in the cycle of a counted event, are
  avoided, because their outcome is free.
- A read of a ``clk``-domain register that meets ``rst_n`` may get either
  response, and the bench accepts both. It requires only that a response
  comes and that later reads are right.
