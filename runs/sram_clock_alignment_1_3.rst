SRAM clock arrival against the writing registers
================================================

Each of the 30 SRAM macros is clocked through an ICGx2 gate in its wrapper,
enabled by the macro's ``ce_in``. In release 1.2 the tree builder balances
the gates' clock pins with the registers, and the gate and its wire to the
macro come on top, so every macro is clocked after the registers that write
its address, data, mask and enables. The hold repair then pads the short
paths into the macros (record "SRAM clock gates on the layout", section
"Hold buffers"). Trial m4 keeps a macro that sits behind its own gate on the
tree during clock tree synthesis, so that the builder balances each gate's
branch with the macro at its end. This record measures both layouts with
the new ``make sram-clock-alignment`` and sets the window that the check
holds a layout to.

The measure
-----------

For each macro the target takes the arrival of the rising edge of ``clk``
at the macro's ``clk`` pin, the late arrival at SS (as setup reads it) and
the early one at FF (as hold reads it). The writing registers are found by
walking back from every other signal input of the macro through
combinational cells, hold buffers included, up to register clock pins and
ports. The mean of their arrivals, taken the same way, is the reference,
and the macro's offset is its arrival minus that mean. A positive offset
means the macro is clocked late.

Every macro is written from registers on ``clk`` alone, all SDFHx1 or
SDFHx2. No port and no ``ring_clk`` register reaches a macro input. A lane
store has 683 writers, a segment buffer 134 (its ``wd_in[32]`` to
``wd_in[38]`` are tied low) and a band or line store 52. The lane stores
also write back their own read data, so the walk reaches their own ``clk``
pin. That pin is counted apart and left out of the mean.

Each corner runs in a session of its own with that corner's libraries alone.
The wires are the placement estimate, or a SPEF per corner, and the
functional SDC is read after them with ``::clock_tree_built`` set, as the
fast-corner hold repair does. The check fails, naming the macro, when an
offset lies outside plus or minus ``ALIGN_WINDOW_PS`` at either corner, when
a macro has no clock arrival or no writing register, and when fewer than 30
macros are found or a session leaves no output.

The tree levels count the cells that the clock passes from its port to a
sink, each buffer, inverter or clock gate one level. On both layouts this
count gives the same range as the builder's own "Path depth" line (11 to
14 on release 1.2, 10 to 13 on m4).

The SRAM gate record gave release 1.2 at 76 to 142 ps (103 ps on the mean)
at SS. Those were early arrivals. The target's Tcl script, run once at SS from a
scratch copy that takes early arrivals (``arrival_min_rise``) on release
1.2's clock tree stage database, reads 76.5 to 141.7 ps (103.2 ps), while
the late arrivals that the target takes read 79.5 to 159.5 ps (114.3 ps). At FF both
agree (35.2 to 89.2 ps, 55.9 ps).

Offsets by macro
----------------

Offsets in ps. "CTS" is the clock tree stage's database on the placement
estimate, and "Final" the ECO stage's database on the router's SPEF
(``6_eco.spef``) at both corners. Levels are those of the macro's branch,
its gate included, on release 1.2 and on m4. The band stores are
``u_transform.u_band_store.g_macro[N]``, the line stores
``u_transform.u_line_store.g_macro[N]``, the segment buffers
``u_segment_buffer.g_macro[N]`` and the lane stores ``g_lane[N].u_lane.u_store``.

================== ======= ======= ======= ======= ======= ======= ======= ======= =======
Macro              Levels  CTS SS  CTS SS  CTS FF  CTS FF  Final   Final   Final   Final
                   1.2, m4 1.2     m4      1.2     m4      SS 1.2  SS m4   FF 1.2  FF m4
================== ======= ======= ======= ======= ======= ======= ======= ======= =======
lane 0 store       14, 11  +98.4   -2.0    +40.3   +10.9   +84.4   -23.3   +33.8   -2.9
lane 1 store       14, 11  +90.2   -5.0    +37.3   +9.3    +81.6   -23.8   +33.9   -3.1
lane 2 store       14, 12  +100.9  +7.1    +44.7   +13.4   +93.3   -6.5    +40.9   +4.3
lane 3 store       14, 11  +79.5   +4.5    +35.2   +16.0   +71.4   -13.4   +31.2   +4.0
segment buffer 0   14, 12  +119.5  +10.6   +61.4   +10.9   +100.3  -1.2    +47.9   +3.1
segment buffer 1   14, 12  +115.1  +8.1    +54.9   +7.4    +92.5   -3.4    +41.3   +0.4
band store 0       13, 12  +144.4  +10.0   +76.6   +22.0   +121.3  -16.9   +54.0   -2.8
band store 1       13, 13  +123.7  +8.9    +58.1   +14.2   +110.2  -5.3    +47.9   +0.7
band store 2       13, 13  +104.2  +4.6    +45.2   +5.8    +99.1   +0.9    +42.8   +1.8
band store 3       13, 13  +88.4   -0.9    +38.2   +0.6    +86.2   -2.8    +37.6   -0.9
band store 4       12, 10  +148.9  +4.4    +88.6   +24.1   +109.7  -27.2   +51.4   -5.2
band store 5       12, 11  +125.2  -1.2    +67.8   +13.8   +99.3   -22.0   +45.2   -4.9
band store 6       12, 12  +104.4  +0.2    +50.3   +7.4    +89.5   -8.2    +40.4   -0.4
band store 7       12, 11  +85.4   -4.1    +39.7   -0.5    +78.1   -3.7    +34.5   +0.4
band store 8       13, 12  +136.0  +7.4    +73.5   +20.1   +109.3  -18.9   +49.2   -4.2
band store 9       13, 13  +115.9  +8.4    +55.7   +12.9   +100.5  -4.6    +44.2   +0.6
band store 10      13, 13  +97.6   -0.2    +43.0   +0.4    +91.4   -4.2    +39.9   -3.1
band store 11      13, 13  +87.6   -3.7    +38.1   -3.4    +85.1   -5.9    +36.7   -4.5
band store 12      12, 11  +150.3  +8.8    +89.2   +26.7   +117.1  -23.0   +56.2   -2.0
band store 13      12, 11  +126.2  -4.2    +68.2   +12.0   +102.9  -24.2   +46.8   -6.0
band store 14      12, 12  +106.3  -2.6    +51.4   +5.1    +91.9   -10.0   +41.7   -2.1
band store 15      12, 13  +86.8   +13.5   +40.4   +6.7    +80.7   +13.8   +35.8   +7.6
line store 0       12, 11  +159.5  +4.7    +88.4   +26.3   +128.9  -26.8   +58.2   -4.3
line store 1       12, 11  +136.1  -2.9    +66.5   +12.4   +118.8  -19.6   +50.6   -4.4
line store 2       12, 12  +115.1  +11.6   +48.6   +11.9   +107.5  +5.2    +44.7   +4.5
line store 3       12, 11  +98.5   +6.1    +38.9   +8.8    +99.3   +9.5    +40.2   +9.3
line store 4       12, 11  +155.0  +12.4   +87.7   +28.6   +122.6  -19.1   +55.7   -1.2
line store 5       12, 11  +130.2  -4.2    +66.0   +12.3   +113.0  -22.6   +49.8   -6.0
line store 6       12, 12  +109.9  +7.9    +46.8   +10.9   +105.1  +0.4    +44.1   +2.9
line store 7       12, 13  +90.3   +9.0    +36.1   +5.0    +93.6   +9.0    +38.4   +4.9
================== ======= ======= ======= ======= ======= ======= ======= ======= =======

On release 1.2 the offset follows the wire from the gate to the macro's
``clk`` pin. The gate stands at the inner edge of its wall, 3.8 to 8.0 um
from the inner macro and 62 to 78 um from the outermost one (band stores 0,
4, 8 and 12, line stores 0 and 4), and those outermost macros are the
latest, up to +159.5 ps at SS. On m4 every macro lies within -5.0 to
+13.5 ps at SS and -3.4 to +28.6 ps at FF on the clock tree stage's
estimate.

The router's extraction clocks the macros earlier against their writers on
both layouts, by more the longer the gate's wire. The outermost macros move
by 23 to 39 ps on release 1.2 and by 24 to 32 ps on m4, and the inner ones
by -3 to +3 ps. The estimate thus prices the long wire behind a gate higher
than the extraction does, and m4's builder balanced on the estimate, so
m4's final layout reads -27.2 to +13.8 ps at SS and -6.0 to +9.3 ps at FF,
with the outermost macros now the earliest.

By group (min / mean / max offset in ps, same runs as above):

================ ====== ======================== ===================== ======================== ======================
Group            Corner CTS 1.2                  CTS m4                Final 1.2                Final m4
================ ====== ======================== ===================== ======================== ======================
All 30           SS     +79.5 / +114.3 / +159.5  -5.0 / +3.9 / +13.5   +71.4 / +99.5 / +128.9   -27.2 / -9.9 / +13.8
Lane stores      SS     +79.5 / +92.2 / +100.9   -5.0 / +1.1 / +7.1    +71.4 / +82.7 / +93.3    -23.8 / -16.7 / -6.5
Segment buffers  SS     +115.1 / +117.3 / +119.5 +8.1 / +9.3 / +10.6   +92.5 / +96.4 / +100.3   -3.4 / -2.3 / -1.2
Band store       SS     +85.4 / +114.5 / +150.3  -4.2 / +3.1 / +13.5   +78.1 / +98.3 / +121.3   -27.2 / -10.1 / +13.8
Line store       SS     +90.3 / +124.3 / +159.5  -4.2 / +5.6 / +12.4   +93.6 / +111.1 / +128.9  -26.8 / -8.0 / +9.5
All 30           FF     +35.2 / +55.9 / +89.2    -3.4 / +11.7 / +28.6  +31.2 / +43.8 / +58.2    -6.0 / -0.4 / +9.3
Lane stores      FF     +35.2 / +39.4 / +44.7    +9.3 / +12.4 / +16.0  +31.2 / +35.0 / +40.9    -3.1 / +0.6 / +4.3
Segment buffers  FF     +54.9 / +58.2 / +61.4    +7.4 / +9.2 / +10.9   +41.3 / +44.6 / +47.9    +0.4 / +1.8 / +3.1
Band store       FF     +38.1 / +57.8 / +89.2    -3.4 / +10.5 / +26.7  +34.5 / +44.0 / +56.2    -6.0 / -1.6 / +7.6
Line store       FF     +36.1 / +59.9 / +88.4    +5.0 / +14.5 / +28.6  +38.4 / +47.7 / +58.2    -6.0 / +0.7 / +9.3
================ ====== ======================== ===================== ======================== ======================

Sign-off's own SPEF of release 1.2 (``SS.spef`` and ``FF.spef`` of its
recording run) gives +72.9 / +101.2 / +125.4 ps at SS and +31.9 / +45.3 /
+62.5 ps at FF on the final database, within 4 ps of the router's SPEF in
each figure.

The window
----------

The worst offset of m4 is +28.6 ps (line store 4 at FF on the clock tree
stage's estimate), and the final layout comes closest to it at -27.2 ps
(band store 4 at SS). The default ``ALIGN_WINDOW_PS`` is therefore 30 ps, the
worst offset rounded up to the next 5 ps. Release 1.2 fails it at every macro
at both corners, in all three readings.

Clock tree levels
-----------------

Levels on ``clk`` count from the port to the sink's clock pin. The final
databases give the same counts as the clock tree stage's. T3 is the third
dropped trial of the SRAM gate record (``/var/cache/idc-r12/trial-cts3``),
read here on its clock tree stage database (worst setup -27.65 ps at SS in
its own report, the record's -27.7 ps) for its reset synchronizer branch.

============= ============================================ ========== ======== ==================
Layout        Sinks on ``clk`` by level                    Macros     Deepest  Reset synchronizers
============= ============================================ ========== ======== ==================
Release 1.2   11: 3,219, 12: 1,402, 13: 8,376, 14: 2,086   12 to 14   14       13
m4            10: 1, 11: 1,338, 12: 7,374, 13: 6,370       10 to 13   13       11
T3            9: 5, 10: 11, 11: 8, 12: 2,947, 13: 10,849,  9 to 12    14       13
              14: 1,263
============= ============================================ ========== ======== ==================

Every macro branch holds one clock gate. On release 1.2 the
deepest sinks are 2,086 registers at 14 levels, the first by name
``g_lane[0].u_lane.u_parser.need_option``, whose branch runs through eight
trunk buffers, lane 0's register gate ``g_lane[0].u_lane.u_clock_gate.u_icg``
and five buffers behind it. On m4 they are 6,370 registers at 13 levels, the
first ``g_lane[2].u_lane.current[0]``, behind lane 2's gate. On T3 they are
1,263 registers at 14 levels, the first ``u_dispatcher.ev_image_start``,
through 14 buffers and no gate.

The reset synchronizers are the flops of ``u_reset_sync`` and
``u_port_reset_sync`` on ``clk`` and of ``u_ring_reset_sync`` and
``u_ring_port_reset_sync`` on ``ring_clk``. The two on ``clk`` share one leaf
and sit at 13 levels on release 1.2, 11 on m4 and 13 on T3. The two on
``ring_clk`` sit at 5 levels on every layout, like all 90 sinks of that
clock. T3's ``m_axis_tvalid`` path from ``u_port_reset_sync`` in its clock
tree stage's setup report shows the same 13 buffers, from ``clkbuf_0_clk``
to ``clkbuf_leaf_68_clk``, after the ``clk`` port's line. The SRAM gate
record's 14 levels for that branch are the 14 clock lines of that report,
the port's included. Counted by cells, T3's branch to the output reset
synchronizer is no deeper than release 1.2's.

Runs
----

The target ran at commit 2197345 (its scripts as at 5a8c3a1) in our build
folder, which holds only the seven-layer technology from ``make tech``. Each
run took 7 to 8 s wall time on the placement estimate and 9 to 12 s with a
SPEF, the two sessions side by side with two threads each:

::

    make sram-clock-alignment ALIGN_DB=/var/cache/idc-r12/layout/4_cts.odb \
        ALIGN_OUT=build/alignment/r12_cts
    make sram-clock-alignment ALIGN_DB=/var/cache/idc-r12/layout/6_eco.odb \
        ALIGN_SPEF=/var/cache/idc-r12/layout/6_eco.spef ALIGN_OUT=build/alignment/r12_eco
    make sram-clock-alignment ALIGN_DB=/var/cache/idc-r12/layout/6_eco.odb \
        ALIGN_SPEF_SLOW=/var/cache/idc-r12/signoff/idc/parasitics/SS.spef \
        ALIGN_SPEF_FAST=/var/cache/idc-r12/signoff/idc/parasitics/FF.spef \
        ALIGN_OUT=build/alignment/r12_eco_signoff
    make sram-clock-alignment ALIGN_DB=/var/cache/trials/m4/layout/4_cts.odb \
        ALIGN_OUT=build/alignment/m4_cts
    make sram-clock-alignment ALIGN_DB=/var/cache/trials/m4/layout/6_eco.odb \
        ALIGN_SPEF=/var/cache/trials/m4/layout/6_eco.spef ALIGN_OUT=build/alignment/m4_eco
    make sram-clock-alignment ALIGN_DB=/var/cache/idc-r12/trial-cts3/4_cts.odb \
        ALIGN_OUT=build/alignment/t3_cts

================================ ==================== =========================
Database                         sha256               Result (exit code of make)
================================ ==================== =========================
release 1.2 ``4_cts.odb``        affc9b6d...d721      60 offsets outside (2)
release 1.2 ``6_eco.odb``        dcc2fbb1...9389      60 outside on either SPEF (2)
m4 ``4_cts.odb``                 7f0342c7...32ec      PASS (0)
m4 ``6_eco.odb``                 79340d76...0bb9      PASS (0)
T3 ``4_cts.odb``                 0bd3d7ae...564d      14 outside (2)
================================ ==================== =========================

Release 1.2 is commit a15462f, built in ``/var/cache/idc-r12``. Trial m4 was
built in ``/var/cache/trials/m4`` from a copy of the sources whose
``flow/cts.tcl`` keeps a gated macro on the tree (``proc gated_clock``) and
whose hold repair gives the SRAM clock pins a margin of their own. That copy
carries no commit, and our branch's ``flow/cts.tcl`` does not yet hold the
change. With a SPEF every session reported 140 unannotated drivers on
release 1.2 and 139 on m4, all of them outputs without a load (the half
adders' ``CON`` and unused read data), and no partly annotated one.

The check failing
-----------------

Besides release 1.2 itself, the check was run on bad inputs, each ending
with exit code 2 from make. The three damaged databases are copies of m4's
``4_cts.odb`` written by a router session in ``build/bad``, one with
``[$inst findITerm clk] disconnect`` on band store 5, one with every signal
input but ``clk`` of line store 4 disconnected, and one with
``odb::dbInst_destroy`` on lane 3's store.

::

    make sram-clock-alignment ALIGN_DB=build/bad/4_cts_open_clk.odb
    FAIL u_transform.u_band_store.g_macro[5].u_sram.u_macro has no clk arrival at its clock pin at SS
    FAIL u_transform.u_band_store.g_macro[5].u_sram.u_macro has no clk arrival at its clock pin at FF
    FAIL u_transform.u_band_store.g_macro[5].u_sram.u_macro is no sink of the clock tree

    make sram-clock-alignment ALIGN_DB=build/bad/4_cts_open_inputs.odb
    FAIL u_transform.u_line_store.g_macro[4].u_sram.u_macro has no writing register on clk at SS
    FAIL u_transform.u_line_store.g_macro[4].u_sram.u_macro has no writing register on clk at FF

    make sram-clock-alignment ALIGN_DB=build/bad/4_cts_29_macros.odb
    FAIL 29 macros found at SS, 30 expected
    FAIL 29 macros found at FF, 30 expected

    make sram-clock-alignment ALIGN_DB=/var/cache/trials/m4/layout/4_cts_missing.odb
    Error: sram_clock_alignment.tcl, 10 align: /var/cache/trials/m4/layout/4_cts_missing.odb is missing
    FAIL the SS session left no build/alignment/bad_path/macros_slow.txt, ... (see build/alignment/bad_path/slow.log)
    FAIL the FF session left no build/alignment/bad_path/macros_fast.txt, ... (see build/alignment/bad_path/fast.log)

    make sram-clock-alignment ALIGN_DB=/var/cache/trials/m4/layout/6_eco.odb \
        ALIGN_SPEF=/var/cache/trials/m4/layout/6_eco.spef \
        ALIGN_SPEF_FAST=/var/cache/trials/m4/layout/6_eco_FF.spef
    FAIL the FF session left no build/alignment/bad_spef/macros_fast.txt, ... (see build/alignment/bad_spef/fast.log)

    make sram-clock-alignment ALIGN_DB=/var/cache/trials/m4/layout/4_cts.odb ALIGN_WINDOW_PS=25
    FAIL u_transform.u_band_store.g_macro[12].u_sram.u_macro is clocked +26.7 ps from its writers' mean at FF, outside +-25 ps
    FAIL u_transform.u_line_store.g_macro[0].u_sram.u_macro is clocked +26.3 ps from its writers' mean at FF, outside +-25 ps
    FAIL u_transform.u_line_store.g_macro[4].u_sram.u_macro is clocked +28.6 ps from its writers' mean at FF, outside +-25 ps

On release 1.2's clock tree stage database the default window gives 60
lines such as
``FAIL u_transform.u_line_store.g_macro[0].u_sram.u_macro is clocked +159.5 ps
from its writers' mean at SS, outside +-30 ps``.

Other findings
--------------

Sign-off's ``SS.spef`` and ``FF.spef`` of release 1.2 are the same file
(both sha256 b958bbba...4f45), so the per-corner reading above puts the same
wires under both corners. Release 1.2's final netlist holds 32,556 cells
named ``hold<N>``, all buffers, and m4's holds 5,050, mostly HB1xp67 to
HB4xp67 delay cells. m4 also changed the hold repair, so that drop does not
come from the alignment alone.

Not run
-------

No layout was built and no sign-off check was run. Only the functional mode
was read, at SS and FF, and TT was not. The hold and setup slack of the
macro paths were not timed here, and neither was the m4 flow's change to
``flow/cts.tcl`` brought into our branch. T3 was read on its clock tree
stage database only. The writers' arrivals are those of their clock pins,
without the clock reconvergence that a timed path would credit.
