Power baseline on release 1.1.1 in the throughput window
========================================================

From release 1.2 on, sign-off's power is taken over the workload's
throughput window and not over the whole run, and the specification's goal
of at most 250 mW applies to it. This record gives the figure of release
1.1.1's unchanged layout in that window, breaks it down by group and kind,
and gives each SRAM group's access duty in the same activity. It is the
baseline that the changes of release 1.2 are measured against.

The window
----------

The window is the one behind ``pixels_per_kcycle``: the bench starts it at
the first beat of image 0's row 48 and ends it at the first beat of row 144.
The workload run prints

::

    throughput window: rows 48 to 144, clk cycles 102073 to 306416, 196608 pixels

Those beats are accepted at the rising edges that end the two cycles. Because
``clk`` starts low and rises first at half a period, cycle C ends at
(C + 0.5) x 0.952 ns, which is 97,173.97 ns and 291,708.51 ns. Taken to the
nanosecond inside the window, that gives ``from_ns = 97174`` and ``to_ns =
291708`` in the ``[power]`` table of the sign-off configuration (commit
20fb32c).

The runs
--------

Every run was on commit 20fb32c (release 1.1.1's design with the window)
against release 1.1.1's build in ``/var/cache/idc-rel111``, the build of run
R2 of the record "Release 1.1.1: sign-off from a clean checkout". That build
was only read, and its ``final.def`` has sha256 4f46cf76...0193, the one
release 1.1 signed off. Our own ``build/tech`` was a link to its ``tech``
folder, and every output went to our own build folder. Each command ran with
four threads at most, on a machine of 15 cores that other runs shared:

::

    signoff run signoff/idc.toml --only power -D layout=/var/cache/idc-rel111/layout \
        -D synth=/var/cache/idc-rel111/synth --out build/signoff/base -j 4
    REL=/var/cache/idc-rel111
    make power-groups POWER_RUN=build/signoff/base POWER_DB=$REL/layout/6_eco.odb \
        PNR_THREADS=4 POWER_DIR=build/power/base
    make power-groups POWER_RUN=$REL/signoff/idc POWER_DB=$REL/layout/6_eco.odb \
        PNR_THREADS=4 POWER_DIR=build/power/r2
    make sram-duty POWER_RUN=build/signoff/base POWER_DIR=build/power/base
    make sram-duty POWER_RUN=$REL/signoff/idc POWER_DIR=build/power/r2

``--only power`` asked for no other group. It took 24 min 19 s, of which
building the bench took 168 s and the workload run on the final netlist
692 s. The two ``power-groups`` runs took 31 s each. The second one and the
second ``sram-duty`` read R2's own whole-run activity, so that both columns
of the tables below are grouped the same way.

Sign-off's power in the window
------------------------------

The power check passed with every pin annotated and counted the activity
over the window alone:

::

    PASS  power        4 of 4 items passed, 1454 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 97174 to 291708 ns of the run's 368858
            note: the power of fakeram7_256x256, fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=286.26

``workload_ns`` is 194,534, which is exactly ``to_ns`` less ``from_ns``, and
``workload_energy_nj`` is 55,688. The kinds, against R2's figures over the
whole run of 368,858 ns (mW):

=========================== ========= ========== ========
Figure                      Window    Whole run  Change
=========================== ========= ========== ========
power_mw                    286.264   283.665    +2.599
internal_power_mw           108.301   106.762    +1.539
switching_power_mw          11.879    10.819     +1.060
leakage_power_mw            4.084     4.084      0
clock_power_mw              9.010     8.627      +0.383
sequential_power_mw         17.575    16.528     +1.047
combinational_power_mw      7.192     6.268      +0.924
macro_power_mw              252.487   252.241    +0.246
=========================== ========= ========== ========

The window reads 0.9% more than the whole run. It holds the steady middle
of the image, while the whole run also holds the start of the image and the
drain of its last rows, and that is the likely reason. The block is 36.3 mW over the goal
of 250 mW in the window.

Power by group
--------------

``make power-groups`` set all 437,880 connected pins from each run's file
(``0 connected pins without activity`` in both). Its groups are those of the
layout document, section "Power by group". In the window (mW):

=========================== ========= ========= ======== ========= ========== ========
Group                       Internal  Switching Leakage  Total     Whole run  Change
=========================== ========= ========= ======== ========= ========== ========
Clock network               3.343     5.664     0.003    9.010     8.627      +0.383
Registers                   17.091    0.445     0.040    17.575    16.528     +1.047
Combinational logic         2.995     4.023     0.174    7.192     6.268      +0.924
SRAMs, from their Liberty   84.872    1.748     3.867    90.487    90.241     +0.246
All, from Liberty           108.301   11.879    4.084    124.264   121.665    +2.599
SRAMs, as specified                                      162.000   162.000    0
Sign-off's total                                         286.264   283.665    +2.599
=========================== ========= ========= ======== ========= ========== ========

The clock, register and combinational rows agree with sign-off's own
figures to 0.001 mW in both runs, and the SRAMs' Liberty row plus 162 mW
gives its ``macro_power_mw``. Leakage does not depend on the activity, 4.084
mW in both, 3.867 mW of it in the SRAMs. All of the change from the whole
run is in the logic and in the SRAMs' switching power. The SRAMs' specified
162 mW and their Liberty clock power stay the same, and together they make
246.8 mW of the 286.3 mW.

SRAM access duty
----------------

``make sram-duty`` (``flow/sram_duty.py``) reads a sign-off run's activity
file, the SRAM instances of its ``power/instances.tsv`` and the clock pin
energy in the macros' Liberty. The duty of a macro's ``ce_in`` is the share
of time that its access enable is high, and that of ``we_in`` is the share of
writes. Every write in the RTL also raises the enable, so ``ce_in`` less
``we_in`` is the read share. The signals are registered or decoded from
registers and the run has no cell delays, so the share of time equals the
share of cycles. The groups, with the macros as the RTL names them:

=================== ======================================= ==================================================
Group               Macros                                  Contents
=================== ======================================= ==================================================
Lane stores         ``g_lane[0..3].u_lane.u_store``, one     each lane's coefficients and block state words
                    256x256 each
Segment buffers     ``u_segment_buffer.g_macro[0..1]``      segment rings, macro 0 for lanes 0 and 1, macro 1
                                                            for lanes 2 and 3
Band store          ``u_transform.u_band_store.g_macro``,   four strip slots, macro 4 x slot + band (L23,
                    16 macros                               HL1, LH1, HH1)
Line store          ``u_transform.u_line_store.g_macro``,   pairs 0 and 1 the even rows of the lifting
                    8 macros                                window, pair 2 the high rows, pair 3 the row
                                                            buffers of LL1 and LL2
=================== ======================================= ==================================================

Each clock edge costs a macro 1.345 pJ in its Liberty, and the clock pin of
every macro toggles 2.10 x 10^9 times a second in the file, so every macro
takes 2.826 mW of clock power, 84.77 mW for the 30. That is 99.9% of the
SRAMs' Liberty internal power. The last two columns estimate what a clock
that ran only in access cycles would change: the clock power left is the
``ce_in`` duty times the macro's clock power, and the rest would be saved.
In the window (duties averaged over the macros of a row):

=================== ========================== ====== ======== ======== ========== ====== ========== ==========
Group               Part                       Macros ce_in    we_in    Clock (mW) Share  Left (mW)  Saved (mW)
=================== ========================== ====== ======== ======== ========== ====== ========== ==========
Lane stores         lane 0                     1      0.6288   0.3370   2.826      3.3%   1.777      1.049
Lane stores         lane 1                     1      0.6287   0.3371   2.826      3.3%   1.777      1.049
Lane stores         lane 2                     1      0.6336   0.3397   2.826      3.3%   1.790      1.035
Lane stores         lane 3                     1      0.6347   0.3405   2.826      3.3%   1.793      1.032
Segment buffers     lanes 0 and 1              1      0.1673   0.0835   2.826      3.3%   0.473      2.353
Segment buffers     lanes 2 and 3              1      0.1686   0.0841   2.826      3.3%   0.476      2.349
Band store          slot 0                     4      0.0799   0.0301   11.303     13.3%  0.903      10.400
Band store          slot 1                     4      0.0797   0.0299   11.303     13.3%  0.901      10.401
Band store          slot 2                     4      0.0799   0.0301   11.303     13.3%  0.903      10.400
Band store          slot 3                     4      0.0799   0.0301   11.303     13.3%  0.903      10.400
Line store          pair 0, even rows          2      0.3946   0.0789   5.651      6.7%   2.230      3.421
Line store          pair 1, even rows          2      0.3946   0.0789   5.651      6.7%   2.230      3.421
Line store          pair 2, high rows          2      0.3157   0.1579   5.651      6.7%   1.784      3.867
Line store          pair 3, row buffers        2      0.1503   0.0752   5.651      6.7%   0.850      4.802
=================== ========================== ====== ======== ======== ========== ====== ========== ==========

By group, with R2's whole-run duty beside it:

=================== ====== ======== ======== ========== ====== ========== ========== ==============
Group               Macros ce_in    we_in    Clock (mW) Share  Left (mW)  Saved (mW) ce_in, whole
=================== ====== ======== ======== ========== ====== ========== ========== ==============
Lane stores         4      0.6314   0.3386   11.303     13.3%  7.137      4.166      0.5574
Segment buffers     2      0.1679   0.0838   5.651      6.7%   0.949      4.702      0.1417
Band store          16     0.0798   0.0300   45.210     53.3%  3.609      41.601     0.0842
Line store          8      0.3138   0.0977   22.605     26.7%  7.094      15.511     0.3351
All SRAMs           30     0.2217   0.0928   84.769     100%   18.789     65.980     0.2181
=================== ====== ======== ======== ========== ====== ========== ========== ==============

The band store holds more than half of the SRAMs' clock power and is
accessed in 8% of the cycles, so most of an estimated saving is there. The
lane stores are the busiest macros, more so in the window than over the
whole run, and a clock that ran only in their access cycles would save the
least. If all 30 macros saved what the table gives, sign-off's figure in the
window would drop by about 66 mW to about 220 mW.

That saving is an estimate and nothing more. It takes the Liberty's flat
1.345 pJ an edge at its word, whereas a real macro's energy without an
access is not known. It counts neither the clock gates nor their enables,
and it leaves the specified 162 mW as it is. Note also that the lane stores and
segment buffers decode ``ce_in`` in the cycle of the access, while the band
and line stores register it, so only the latter know their enable a cycle
ahead.

Checks seen to fail
-------------------

``make sram-duty`` stopped on a copy of the window's activity file without
the ``ce_in`` line of line store macro 6:

::

    no activity for u_transform.u_line_store.g_macro[6].u_sram.u_macro.ce_in
    make: *** [flow/layout.mk:190: sram-duty] Error 1

With segment buffer macro 1 renamed to ``g_macro[2]`` in a copy of the
instance list, it stopped with ``SRAM instances differ from the groups: in
no group ['u_segment_buffer.g_macro[2].u_ram.u_macro'], not in the list
['u_segment_buffer.g_macro[1].u_ram.u_macro']``.

Not run
-------

Only the power group of sign-off ran. IR drop was not run at the window's
power, nor was any timing or other check, and the layout was not rebuilt.
Power was taken at TT only, and the activity comes from a run without cell
delays, so glitch power is left out. The SRAM figures, from Liberty or
specified, are estimates either way, and the clock saving above was not
tried in the RTL or the layout.
