Throughput window across simulators
===================================

The workload's throughput window starts at the first output beat of image
0's row 48 and ends at the first beat of row 144. With the same pixels, our
simulator put it at ``clk`` cycles 102,073 to 306,405, the open simulator
on the RTL at 102,101 to 306,436, and sign-off's runs of the netlists at
102,073 to 306,416. Sign-off's power is counted between those two beats of
its own run, so we looked for the cause before the next power run.

Cause
-----

The design is not the cause. The bench draws ``m_axis_tready`` in the
workload from ``$urandom_range`` in every ``clk`` cycle, and is low in 3% of
them (``tb/idc_tb.sv`` line 315, ``READY_MOSTLY``). Each simulator gives the
bench other numbers:

- The open simulator draws every ``$urandom`` of the bench from one
  generator, seeded by ``+verilator+seed+N``. Sign-off passes seed 1 to its
  bench and power runs and seeds 1 to 3 to the gatesim starts.
  ``tests/run_bench.sh`` passes none, and the simulator then seeds the
  generator from the C library's default. The ring's draws in the
  ``ring_clk`` process (lines 538 to 540, four a ring cycle) come from the
  same generator, so they move the ``tready`` sequence as well.
- Our simulator accepts the same plusarg and runs without it as with seed
  1, but its generator is its own and gives other numbers from the same
  seed.

A ``tready`` low in another cycle can hold an output beat back by a cycle.
The decoder absorbs most of these, but over 100,000 cycles the beats of rows
48 and 144 drift by some tens of cycles. The window's length moves by
about 30 cycles in 204,343 (204,332 to 204,364 in the runs below), so
``pixels_per_kcycle`` reads 962 in every run below.

Evidence
--------

We bound a probe into the bench of each simulator that prints both stream
handshakes and ``m_axis_tdata`` at every rising ``clk`` edge, and compared
our simulator with the open simulator at seed 1 on the same RTL. The first
difference is in the bench's own output, long before the decoder sends
anything:

::

    first difference at clk cycle 37 ['m_axis valid,ready']
      ours: (37, '00', '01', ...)   open, seed 1: (37, '00', '00', ...)
    tready low cycles after reset: 11600 11615 first: [164, 180, 190, 290, 416] [180, 182, 187, 234, 300]
    first beat at another cycle: beat 70 11493 11492
    beats 98304 98304, beat data identical: True

The decoder's own outputs (``s_axis_tready``, ``m_axis_tvalid``) first part
at cycle 11,513, after the first output beats have met a different
``tready``, and every beat carries the same pixels in both runs.

We then built a scratch copy of the bench in which each of its ten draw
sites takes its numbers from a counter of its own through a fixed hash, so
that every simulator draws the same values in the same order. The RTL and
every other file stayed as they were. With those draws both simulators give
the same window, whatever the seed and start state:

::

    ours:                       throughput window: rows 48 to 144, clk cycles 102060 to 306416, 196608 pixels
    open, seed 1:               throughput window: rows 48 to 144, clk cycles 102060 to 306416, 196608 pixels
    open, no seed:              throughput window: rows 48 to 144, clk cycles 102060 to 306416, 196608 pixels
    open, seed 2, random start: throughput window: rows 48 to 144, clk cycles 102060 to 306416, 196608 pixels
    open, seed 1, all ones:     throughput window: rows 48 to 144, clk cycles 102060 to 306416, 196608 pixels

The probe's traces of our simulator and of the open simulator at seed 1
are the same in every cycle up to the open run's last one. The random and
all-ones starts differ from them only at cycle 0, before reset has acted,
and on ``m_axis_tdata`` while ``m_axis_tvalid`` is low before the first
beat. So no register that reset leaves alone, no SRAM read and no clock gate
moves a beat, in either simulator.

Sign-off's logs of release 1.2's run R5 show the same for the netlists. Its
workload on the synthesized and on the final netlist, with each of its four
starts, reads the window that the open simulator gives the RTL at the same
seed from a start of zeros:

======================== ======================= ============================
Start (sign-off's name)  Netlists, synth, final  Open simulator, RTL, zeros
======================== ======================= ============================
seed 1, random start     102,073 to 306,416      102,073 to 306,416 (seed 1)
all ones, seed 1         102,073 to 306,416
seed 2, random start     102,100 to 306,443      102,100 to 306,443 (seed 2)
seed 3, random start     102,065 to 306,429      not run
======================== ======================= ============================

Windows
-------

The window as each run puts it. This record changes no file that a
simulation reads, so the windows after it are those before it. Commit
e87555b has the RTL, bench and cases of release 1.2 (a15462f).

======================================= =================================================================== ======== ====================
Run                                     Command                                                             Commit   Window (``clk``)
======================================= =================================================================== ======== ====================
our simulator, RTL                      ``make bench``                                                      e87555b  102,073 to 306,405
our simulator, RTL, seed 2              ``build/bench/obj/idc_tb +test=workload +period_ns=0.952`` with
                                        ``+verilator+seed+2``                                               e87555b  102,059 to 306,416
open simulator, RTL, no seed            ``BENCH_OUT=build/tb-open sh tests/run_bench.sh workload``          e87555b  102,101 to 306,436
open simulator, RTL, seed 1             ``build/tb-open/obj/idc_tb +test=workload +period_ns=0.952``
                                        with ``+verilator+seed+1``                                          e87555b  102,073 to 306,416
sign-off's bench, RTL                   R5, ``make signoff SIGNOFF_FLAGS=--release``                        a15462f  102,073 to 306,416
sign-off's gatesim, both netlists       R5, as above (seed 1 and all ones)                                  a15462f  102,073 to 306,416
sign-off's power, final netlist         R5, as above (the activity run, seed 1)                             a15462f  102,073 to 306,416
both simulators, RTL, draws fixed       scratch copy of the bench, as under "Evidence"                      e87555b  102,060 to 306,416
======================================= =================================================================== ======== ====================

``make bench`` passed all twelve runs in 48.6 s. Sign-off's gatesim group
was not rerun, since neither the RTL nor the bench changed. R5's logs were
read from its build folder.

The power window
----------------

The ``[power]`` window of the sign-off configuration should stay at
``from_ns = 97174`` and ``to_ns = 291708``. Those are the beats of the run
whose activity sign-off counts, the final netlist's workload at seed 1
(102,073 to 306,416), and not those of our bench, which would end the
window 11 cycles early. A new seed, or a new generator in the open
simulator, would move that run's window by some tens of cycles. After each
sign-off run, the window line of the activity run's log should still read 102,073
to 306,416.

Also found
----------

The ring responses show a race of the bench itself. ``ring_receive`` waits
for a rising ``ring_clk`` edge and then looks into ``ring_rx`` (lines 580 to
590), while the receiver's ``always`` block pushes a finished frame into
``ring_rx`` at the same edge (lines 518 to 533). Where the task runs first,
it finds nothing and waits one ring cycle more. With the fixed draws, the
ring traces of the two simulators match up to the response to the first of
the final register reads. The open simulator's bench takes that response at
the edge that completes it, and ours one ring cycle later. Each probe line
gives the time in ps, the ``clk`` cycle, the ring input and output ports
(valid, first, data and ready), the chain's last valid with the bench's
ready, and the crossing handshakes:

::

    ours: R 366468300 384946 001 300 11 0000     (last byte taken, frame pushed)
          R 366498300 384977 681 301 01 0000     (next request's first byte)
    open: R 366468300 384946 001 300 11 0000
          R 366488300 384967 681 301 01 0000

By the end of the run the lag has grown to 53 ``clk`` cycles (387,341 in
ours against 387,288 with the fixed draws). The workload's window lies
before those reads, so the race does not touch it, but the ``ring`` and
``resets`` runs, which read registers while images go through, can see their
requests at other times in each simulator. Both this race and the draws are in
the locked bench, which we left as it is.

Not run
-------

- Sign-off's gatesim and power groups. Their windows above are R5's.
- The netlists with the fixed draws. The equal windows of the netlists and
  of the RTL at seeds 1 and 2 stand in for that.
- Our simulator from random or all-ones starts with the bench's own draws.
- Synthesis and the layout, as no RTL changed.
