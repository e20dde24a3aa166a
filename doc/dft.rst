Scan and clock gating
=====================

The idc block has full scan in 16 chains, 11 clock gates in front of
registers and one in front of each of the 30 SRAM macros. Every flop but the
six of the three reset synchronizers is a scan flop, and every register
gate is held open by ``scan_en``, so a shift clocks every scan flop. This page
describes the scan and clock gating as they were built on the placed layout,
and the three checks that we run on them beside sign-off.

Scan chains
-----------

Synthesis maps the registers onto DFFHQNx1 to x3 only. After the floorplan,
``flow/scan_swap.tcl`` replaces each of them by the SDFH flop of the same
drive and Vt. Both cells have only the inverted output QN, so the swap keeps
every functional net and adds the SI and SE pins. SE goes to ``scan_en``,
which placement then builds into a buffer tree of fanout 64 or less. The
asynchronous DFFASRHQNx1 flops of the reset synchronizers have no scan twin
and stay off the chains.

``flow/scan_stitch.tcl`` stitches the chains after a first global placement.
The ``clk`` flops are first grouped by the clock gate that they sit behind,
with the ungated flops as a group of their own. Two neighbours on a chain
behind different gates see the skew between the gated branches, which the
hold repair would pad with a buffer at ``SI``. Within a group the flops are
ordered along a serpentine, in strips 5.4 um tall from north to south, so
that neighbours on a chain are neighbours on silicon, and the groups follow
each other by their mean height, also from north to south. This list is cut
into chains 0 to 14, whose lengths differ by one flop at most, so a chain
changes gated branch only where one group ends. The ``ring_clk`` flops form
chain 15 along a serpentine of their own, and no chain crosses a domain. A
chain may not end on the first stage of a synchronizer, so such a flop swaps
places with the one before it. Each ``scan_out`` port is driven through a
BUFx2 from the last flop. The stitching writes
``build/layout/scan_chains.txt``, with the clock, length and end flops of each
chain.

The order by gate took the hold buffers at ``SI`` from 1,486 to 82 in the
layout of commit 144b48f (record "Scan chain order and the hold buffers at
scan inputs"). In that layout the chains are these:

================================ ============ ============== ===============
Chains                           Clock        Length (flops) Output inverted
================================ ============ ============== ===============
0 to 2, 4 to 6, 8 to 10, 12, 13  ``clk``      1,003          yes
3, 7, 11, 14                     ``clk``      1,004          no
15                               ``ring_clk`` 86             no
================================ ============ ============== ===============

The 15,135 scan flops of the final layout are 15,068 SDFHx1, 61 SDFHx2 and
6 SDFHx3.

Inversion along a chain
~~~~~~~~~~~~~~~~~~~~~~~

An SDFH flop stores the complement of the bit at SI and drives it on QN, and
the next flop's SI takes that QN. Each flop therefore inverts once, and a bit
leaves a chain inverted when the chain has an odd number of flops, as in
chain 0 above. A tester program must take the parity from the chain list of
the layout it tests, since a new stitch can move a flop from one chain to the
next.

Clock gating
------------

Each clock gate is an ICGx2 cell behind ``rtl/idc_clock_gate.sv``. The cell
latches ``enable | test_enable`` while its clock is low, and ``test_enable`` is
``scan_en`` at every register gate. The functional enables also include the inverted
synchronous reset, so a gated register sees clock edges while its reset is
asserted.

=========================================== ================== =============
Gate                                        Clocks             Flops behind
=========================================== ================== =============
``g_lane[0..3].u_lane.u_clock_gate``        one lane each      2,071 each
``u_gather.u_clock_gate``                   gather             818
``u_transform.u_engine_gate``               level engine       2,534
``u_transform.u_output_gate``               output             794
``u_dispatcher.u_stage_gate``               input stage        (RTL) 145
``u_dispatcher.u_hold_gate``                hold words         (RTL) 131
``u_dispatcher.u_parse_gate``               header parts       (RTL) 165
``u_dispatcher.u_free_gate``                free word queues   (RTL) 176
=========================================== ================== =============

The four dispatcher gates came after the layout at commit 1aae34c, so their
counts are RTL bits. In synthesis of the RTL with them, 13,033 of the 15,143
registers are behind a gate (12,450 without them).

In the layout at commit 1aae34c that puts 12,430 of the 15,115 scan flops
behind a gate. The other 2,685 run on the ungated clocks: 1,272 in the
dispatcher, 911 in the transform outside the level engine and the output, 340
in the status registers, 76 in the segment buffer and the 86 of the ring node
on ``ring_clk``.

The SRAM wrappers (``rtl/idc_sram_2048x39.sv`` and
``rtl/idc_sram_256x256.sv``) put a gate in front of the macro's clock, with
the access enable (the macro's ``ce_in``) as its enable. The macro takes its
clock-edge energy in idle cycles too, so its clock now runs only in cycles
that access it. Nothing in a macro is on a chain, so the test enable of these
30 gates is tied low. Synthesis ties them to one TIELO cell, and the layout
gives each gate a TIELOx1 of its own (``..._u_icg_330`` and so on). Note that
during shift the access enables follow the shifting flops, so a macro can
still be clocked and written with any data. The read data reaches only the
capture, which we do not run.

============================================== ============ =====
Wrapper                                        Macro        Gates
============================================== ============ =====
``g_lane[0..3].u_lane.u_store.u_sram``         256x256      4
``u_segment_buffer.g_macro[0..1].u_ram``       2048x39      2
``u_transform.u_band_store.g_macro[0..15]``    2048x39      16
``u_transform.u_line_store.g_macro[0..7]``     2048x39      8
============================================== ============ =====

Each gate is ``u_clock_gate.u_icg`` inside the wrapper.

Checks
------

Three checks cover what sign-off does not. They take their inputs from the
layout folder and write into ``build/dft``. The netlist, DEF and chain list
can be pointed elsewhere with ``SCAN_NETLIST``, ``SCAN_CHAINS``,
``XPROP_NETLIST``, ``TARGETS_DEF`` and ``TARGETS_NETLIST``, which is how they
will run on the routed layout.

========================= ====================================================
Command                   Checks
========================= ====================================================
``make scan-sim``         shift through all 16 chains of the placed netlist
``make xprop``            control outputs known after each reset, RTL and
                          synthesized netlist, in four states
``make check-targets``    block targets of the layout that sign-off does not
                          measure
========================= ====================================================

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The kit's Verilog views cover only the RVT cells, while the netlist is mostly
LVT and SLVT. ``tests/scan/cell_models.py`` therefore writes zero-delay models
of exactly the cells that the netlist uses, from the function, ``ff`` and
clock gate attributes of the kit's slow-corner Liberty files, into
``build/dft/scan/cells.v``. The SRAMs use the models in ``tb/models``.

``tests/scan/scan_tb.sv`` holds ``scan_en`` at 1 and runs both clocks at 10 ns.
It first shifts zeros for longer than the longest chain, then the same 56-bit
pattern into every chain: a walking one, seven zeros, the chain number in
eight bits and 40 alternating bits, then zeros again. The chain number makes
two exchanged chains of equal length visible. ``tests/scan/check_shift.py``
compares each ``scan_out`` bit with the bit that went in one chain length
earlier, inverted for a chain of odd length, and prints the length at which
the walking one came out.

On the placed netlist of the earlier eight-lane block all 16 chains passed,
in about half a minute:

.. code-block:: text

   chain    clock  length   seen parity  result
       0      clk    2169   2169    odd  PASS
       1      clk    2170   2170   even  PASS
     ...
      14      clk    2170   2170   even  PASS
      15 ring_clk      90     90   even  PASS
   scan shift: 16 of 16 chains pass

To see the check fail, we exchanged the SI nets of two flops in a copy of the
netlist and ran the check on it::

   python3 tests/scan/swap_scan_inputs.py build/layout/placed.v build/dft/broken.v
   make scan-sim SCAN_NETLIST=build/dft/broken.v SCAN_DIR=build/dft/broken

The two flops sat on chains 0 and 12, and both chains failed:

.. code-block:: text

       0      clk    2169    679    odd  FAIL (717 of 2259 bits wrong, first at cycle 2169)
      12      clk    2170   1474   even  FAIL (44 of 2258 bits wrong, first at cycle 3660)
   scan shift: 14 of 16 chains pass

Reset state
~~~~~~~~~~~

``tests/xprop/xprop_tb.sv`` runs ``clk`` at 0.952 ns and ``ring_clk`` at 10 ns
with every register starting unknown and no stream traffic. It asserts both
resets for ten ring cycles, releases ``rst_n`` and then ``ring_rst_n``, and
repeats this in the opposite order. From the fourth cycle after a release on
their own clock, these outputs must be 0 or 1 at every falling edge until the
reset is asserted again:

==================== ==================== =========================
Output               Clock and reset      Result on the current RTL
==================== ==================== =========================
``s_axis_tready``    clk, rst_n           known
``m_axis_tvalid``    clk, rst_n           known
``m_axis_tuser``     clk, rst_n           **unknown**
``m_axis_tlast``     clk, rst_n           **unknown**
``m_axis_tkeep``     clk, rst_n           **unknown**
``ring_in_ready``    ring_clk, ring_rst_n known
``ring_out_valid``   ring_clk, ring_rst_n known
``ring_out_first``   ring_clk, ring_rst_n known
==================== ==================== =========================

The check fails on the RTL and on the synthesized netlist alike:

.. code-block:: text

   rtl: rst_n released: clk-side controls still unknown after 200 cycles: m_axis_tuser m_axis_tlast m_axis_tkeep
   rtl: ring_rst_n released: ring-side controls known after 0 cycles
   rtl: 1022 clk and 0 ring_clk samples with an unknown control output
   rtl: XPROP FAIL

The cause is the output register in ``rtl/idc_output.sv``. Its reset clears
``m_axis_tvalid`` but not ``head_count``, ``head_first`` and ``head_last``,
which drive ``m_axis_tkeep``, ``m_axis_tuser`` and ``m_axis_tlast`` until the
first beat. With those three registers cleared under ``rst_n`` in a scratch
copy, the check passes with every output known during reset and after each
release. The netlist run takes about ten seconds, so it stays in the check.

Layout targets
~~~~~~~~~~~~~~

``flow/check_targets.py`` reads the DEF and the netlist written with it. It
reuses the outline, utilization, pin, chain and router-setting checks of
``flow/check_floorplan.py``, but gives the pin check the edges of the
requirements instead of those that the floorplan step recorded. It adds these:

- SLVT is at most 25% of the logic instances (taps and fill left out), with the
  LVT, SLVT and RVT counts printed.
- The DEF and the netlist hold the same cells.
- No layer or via above M7 appears anywhere in the DEF, and on a routed DEF
  every signal wire is on M2 to M7.
- There is one register clock gate in each lane plus three (7 with four
  lanes), each clocked from ``clk`` and with its test enable on ``scan_en``.
- Each of the 30 SRAM macros has a gate of its own. The gate is clocked from
  ``clk``, its output drives the macro's ``clk`` pin and nothing else, and
  its test enable is tied low. Tied low means that the ``SE`` net is driven
  by the ``L`` pin of a TIELO cell (or is a constant ``1'b0`` in the
  netlist). The netlist and the DEF are both checked, and a gate counts as an
  SRAM gate when its output reaches a macro's clock pin.

================================= ==========================================
Target                            Placed layout, earlier eight-lane block
================================= ==========================================
starting utilization              61.2% (60% to 64%)
placed utilization                62.9% (70% at most)
Vt mix                            164,041 LVT, 37,266 SLVT, 0 RVT
SLVT share                        18.5% (25% at most)
pin edges                         all on north or south as required
layers                            nothing above M7, router set to M2 to M7
scan chains                       16, ``clk`` chains within 5% of each other
clock gates                       11, all on ``scan_en``
================================= ==========================================

All 22 checks pass. A copy of the DEF with every LVT INVx1 changed to SLVT
fails two of them, at an SLVT share of 36.2% and on the cell counts against
the netlist.

With the SRAM gates of commit b4d44de, the check of commit 278a93a passes
25 of 25 on the placed layout and 27 of 27 on the final layout of that
commit's build (``make check-targets`` with ``TARGETS_DEF`` and
``TARGETS_NETLIST`` set to ``final.def`` and ``final.v``). It found 7
register gates and 30 SRAM gates, whose test enables sit on 30 tie nets. Two
hand-edited copies of the placed layout fail as they must:

.. code-block:: text

   FAIL  in the DEF every SRAM gate drives one macro clock pin alone and has its test enable on a tie-low cell:
         g_lane[0].u_lane.u_store.u_sram.u_clock_gate.u_icg gated clock on [(...u_macro, 'clk'),
         ('g_lane[0].u_lane.u_parser.ac_width[0]$_DFFE_PP_', 'CLK')]; ... test enable net net330 without a tie-low cell
   FAIL  every SRAM gate runs from clk, drives one macro clock pin alone and has its test enable tied low in the
         netlist: g_lane[0].u_lane.u_store.u_sram.u_clock_gate.u_icg test enable on scan_en, not a tie-low cell

In the DEF copy the gated clock of lane 0's store also reaches a flop and its
tie cell is taken off the ``SE`` net, and in the netlist copy that ``SE`` pin
is moved onto ``scan_en``. The check needs a DEF, so it was not run on the
synthesized netlist alone.

What is not checked
-------------------

- The placed layout has no routed wires yet, so only the router setting
  stands for the signal layers, and the scan shift runs on the placed netlist.
  Both checks must be repeated on the routed layout.
- Shift is simulated without delays. Shift timing and hold at 10 ns are left
  to the sign-off timing in the ``shift`` mode.
- No capture cycle and no test pattern generation are run, so fault coverage
  is unknown.
