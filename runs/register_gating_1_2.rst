Register clock gating for release 1.2
=====================================

Release 1.1 spent 16.4 mW of its 283.7 mW at TT in the registers and 8.5 mW
in the clock network (record "Power by group on release 1.1"), with seven
clock gates for 15,143 registers. We measured which registers run on an
ungated clock although they load only on a condition, and gated the
dispatcher's four largest such banks in the RTL.

How the figures were made
-------------------------

``make register-gating`` (``tests/gating/register_banks.py``) makes every
figure below:

- The share behind a gate is read from the synthesized netlist
  ``build/synth/idc_top.v``. A register counts as gated when its CLK net is
  the GCLK output of an ICG cell. The script stops on a register whose clock
  is neither a clock port nor a gate output.
- The banks come from the RTL. Yosys reads it (``read_slang``), then runs
  ``proc``, ``flatten``, ``memory`` and ``opt_dff -nosdff``. With ``-nosdff``
  a synchronous reset stays in the data path, so each ``$dffe`` enable is
  exactly the condition under which the register can change. A bank is the
  bits of one register name with one enable and an ungated clock, and the
  table lists those of eight bits or more. The RTL has 15,699 register bits
  here against the 15,143 that synthesis keeps.
- The duty is counted in a simulation of the flattened RTL. The script adds
  a named wire for every enable of an ungated register (157), the netlist is
  written with ``write_verilog`` and built with the testbench and a monitor
  bound into it, and the ``workload`` run counts each enable's high cycles
  over clk cycles 102,073 to 306,416. The report stops unless the run ends in
  ``BENCH PASS``, the monitor saw exactly 204,343 window cycles, every enable
  has a count, and the bench's own window lies within a thousandth of the
  given one.

Run on commit f76102f (before) and 3c723c4 (after), `make synth` first. The
first runs of the report showed its checks failing. A run built with the open
simulator instead of ours reported its window at clk cycles 102,101 to
306,436 and stopped with ``the bench's throughput window in
build/gating/workload.log is not clk cycles 102073 to 306416``. That
simulator puts the window there for the unflattened RTL too, so the
flattened netlist follows the RTL cycle for cycle, and the two simulators
order some event differently. With our simulator, the flattened run puts the
window at 102,073 to 306,405, 11 cycles short of the given end, which the
report accepts and prints.

Before: ungated banks
---------------------

Synthesis put 12,450 of the 15,143 registers (82.2%) behind the seven gates,
with 2,603 on ``clk`` and 90 on ``ring_clk``. In the RTL, 1,606 ungated bits
have an enable and 1,242 have none. The 69 ungated banks of eight or more
bits hold 1,398 bits. The largest of them:

==== ======= ================ ======================= =========================
Bits Duty %  Instance         Register                Enable
==== ======= ================ ======================= =========================
128  4.21    u_dispatcher     stage_data              ``input_accept``
64   0.05    u_dispatcher     part4                   ``state == S_PARSE``
44   0.01    u_dispatcher     free_words (each lane)  ``g_ring[i].push``
40   0.05    u_dispatcher     part2                   ``state == S_PARSE``
32   20.97   u_dispatcher     hold_words 0 to 2       beat or ring write
32   4.21    u_dispatcher     hold_words 3            ``beat_accept``
32   8.38    u_segment_buffer buf_data (two macros)   read of a macro
32   0.00    u_status         access_data             ring register read
27   0.05    u_dispatcher     byte_limit              part 2 taken
24   0.05    u_dispatcher     part1a, part3           ``state == S_PARSE``
20   0.05    u_dispatcher     segment_size            part 2 taken
18   0.01    u_transform      step (three)            each pass
17   82.29   u_dispatcher     bytes_received          header count
16   4.21    u_dispatcher     stage_keep              ``input_accept``
16   0.00    u_status         lane_max (four)         counter update
==== ======= ================ ======================= =========================

The enables are Yosys nets, named in the table by the RTL condition they
come from. The full list is ``build/gating/report.txt``.

What was gated
--------------

Four banks in the dispatcher pay clearly, as each has well over a hundred
bits and an enable that is low at least 79% of the window. Each has an
``idc_clock_gate`` on its existing enable with ``test_enable`` on
``scan_en``, which the dispatcher already had as a port. The registers keep
their names and their ``if`` (dispatcher document, "Clock gating").

============== ================================= ========= ===========
Gate           Enable                            RTL bits  Enable high
============== ================================= ========= ===========
u_stage_gate   ``input_accept``                  145       4.2%
u_hold_gate    beat or granted ring write        131       21%
u_parse_gate   ``state == S_PARSE``              165       0.05%
u_free_gate    ``pushed`` (any lane's booking)   176       0.04%
============== ================================= ========= ===========

The rest were left alone. The status and transform banks have 16 to 32 bits
with separate enables, so each would need its own gate for little, and the
status unit has no ``scan_en`` yet. The segment buffer's ``buf_data`` is
read data of the SRAM wrappers, which this change does not touch, and
``bytes_received`` is enabled 82% of the window.

Before and after
----------------

===================================== =============== ===============
Figure                                f76102f         3c723c4
===================================== =============== ===============
registers behind a gate (synthesis)   12,450 (82.2%)  13,033 (86.1%)
register bits behind a gate (RTL)     12,851 (81.9%)  13,468 (85.8%)
clock gates                           7 (+30 SRAM)    11 (+30 SRAM)
cells, registers                      84,141, 15,143  85,273, 15,143
area (um2)                            109,588.9       109,711.8
estimate of the layout (FLOW-040)     met by 23 ps    met by 12 ps
worst slack, ideal clocks (results)   -273.1 ps       -324.2 ps
ungated banks of 8 bits or more (RTL)  69, 1,398 bits  57, 790 bits
own bench (``make bench``)            not rerun       12 of 12 pass
===================================== =============== ===============

Neither the ten worst estimated paths nor the worst with ideal clocks runs
through the dispatcher or a new gate. The worst estimated path moved from a
lane's window to ``u_transform.strip_count`` to ``pass_new_row``, which the
change does not touch, so we take the 11 ps as synthesis moving with a small
change. The ideal-clock slack is before any repair.

Saving
------

We estimate the saving from release 1.1's power, not from a new power run.
Spread over its 15,143 registers, the registers' 16.4 mW and the clock
network's 8.5 mW are about 1.08 uW and 0.56 uW for a register clocked every
cycle. The gated banks skip about 583 register-cycles a cycle (145 x 0.958 +
131 x 0.79 + 165 + 176), so about 0.96 mW, less four ICG cells clocked
every cycle. That is roughly 0.9 mW, or 0.3% of the block's 283.7 mW. The
average underrates an ungated register, since most of the 15,143 are already
behind a gate.

Not run or not checked
----------------------

- The layout, the equivalence check, scan shift simulation, the reset check
  and sign-off's power were not run on the gated RTL, so the saving is an
  estimate and the new gates' enable timing is only the synthesis estimate's.
- The own bench was not rerun on f76102f. Its workload run on 3c723c4 puts
  the window at clk cycles 102,073 to 306,405, where sign-off's run of the
  netlist reads 306,416. The 11 cycles are older than both gating changes:
  our bench on commit 20fb32c, before the SRAM gates, gives 102,073 to
  306,405 as well, and the open simulator gives 102,101 to 306,436 on
  20fb32c and on b4d44de alike. The runs differ by simulator, not by design,
  which is listed as open in the README.
- The register names in the table come from a rule of the script (the wire
  of the register's own instance). Those of memories mapped by Yosys and of
  the 16 bits without a public name were not checked by hand.

Layout, and the gates taken out again
-------------------------------------

With the four dispatcher gates on top of the SRAM gates (commit 32f0846),
``make synth && make handoff`` stopped at the route stage:

::

    Error: route.tcl, 70 global route overflow: 6 gcell edges over their adjusted capacity

The six edges lie at 36 to 43 um by 633 to 637 um, beside the clock pin
corner of lane 0's store, over by one track each. In an 18 x 16 um box
there the clock tree stage had placed 2,477 cells, 994 of them hold buffers
on the store's address and data pins, which the gated SRAM clock needs (record
"SRAM clock gates on the layout"). The same RTL without the dispatcher gates
routed without overflow. So the crowding comes from the SRAM gates' hold
buffers, and the dispatcher gates only moved the placement enough to tip it.
Their estimated 0.9 mW does not pay for a layout that no longer routes, so
release 1.2 leaves them out (``rtl/idc_dispatcher.sv`` back to its form
before 3c723c4). The report and its make target stay, and the four banks
stay first in line once the SRAMs' hold buffers are cut.
