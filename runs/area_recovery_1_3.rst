Area recovery of release 1.3
============================

Release 1.2 was signed off at a standard-cell area of 15,986.6 um2, with
32,556 hold buffers among its 123,763 placed instances. The census of its
layout (record "Hold buffers of release 1.2 by stage and class") traced them
to three causes. The clock tree and route stages repaired hold with margins of
10 and 20 ps on top of the repair's own padding of narrow endpoints. The
gated SRAMs were clocked 35 to 89 ps after their writers at FF, so that every
short path into a macro was padded. And 13,631 buffers sat at scan inputs, of
which three in four met hold without any buffer. This record gives the trials
that took those causes apart, one at a time, and the layout that release 1.3
keeps.

Trials
------

Each trial rebuilt the layout from the clock tree stage on, in a folder of its
own, with the flow of the working tree at the time and four threads (the
detailed route eight). The counts at the clock tree stage come from its DEF
(``4_cts.def``), which holds the clock tree stage's and the fast-corner
repair's buffers; the final counts from ``final.def``. Hold buffers are the
cells that the repair names ``hold<N>``, and the area is the standard cells'
without fill, decap or taps, as sign-off counts it.

=========== ================================================= =============== =============== =====================
Trial       Change, on top of the one above                   Hold buffers    Cell area       Result
                                                              at CTS (um2)    at CTS (um2)
=========== ================================================= =============== =============== =====================
Release 1.2 margins of 10 and 20 ps on top of padding         16,410 (1,363)  14,667          routed, 32,556 hold
                                                                                              buffers, 15,986.6 um2
M1          margin as hold uncertainty (tree 5 ps, SRAM       18,772 (1,577)  14,879          global route overflow
            10 ps), repair just under 0, route 5 and 10 ps
M2          the kit's hold buffers (HB1xp67 to HB4xp67)       9,876 (749)     14,048          global route overflow
            freed for hold repair
M3          gated SRAMs left on their gates' nets during      5,833 (456)     13,702          global route overflow
            clock tree synthesis
M4          the repair keeps nothing in hand at endpoints     4,345 (339)     13,588          routed, 5,050 hold
            that meet the margin                                                              buffers, 13,672.5 um2
M5          margins from the census: tree 0 and 10 ps,        3,783 (317)     13,563          global route overflow
            route 0 and 5 ps
M7b         M6 keeps all its tracks in the global route       3,783 (317)     13,563          routed, 4,886 hold
                                                                                              buffers, 13,672.3 um2
F1          the dispatcher's four register gates back         3,058 (253)     13,643          routed, 3,742 hold
            (RTL)                                                                             buffers, 13,657.0 um2
F3          ECO margins 8 and 12 ps, slew kept 10% in hand    3,058 (253)     13,643          routed, 4,247 hold
            on the global route                                                               buffers, 13,692.5 um2
F4          scan chains stitched clock gate by clock gate;    1,665 (139)     13,524          routed, 2,245 hold
            the ECO without the kit's hold buffers, the                                       buffers, 13,607.3 um2
            slew margin taken back (release 1.3)
=========== ================================================= =============== =============== =====================

M1 gave the margin to the repair as uncertainty but not yet the option that
keeps nothing in hand, and its fast-corner session, which reported one
endpoint at -0.116 ps, went on to insert 2,900 buffers at endpoints that met.
That is why M1 has more buffers than release 1.2 at this stage. The kit's
hold buffers halved the count and the area (M2), since an HB4xp67 gives about
twice a BUFx2's delay for its area. Leaving the gated macros on the tree let
the builder balance each gate's branch, macro included, and took the macros
to within -5 to +14 ps of their writers at SS and -3 to +29 ps at FF (record
"SRAM clock arrival against the writing registers"), which cut the SRAM
inputs' padding (M3). The last two repair changes (M4, M5) are smaller at
this stage. Their main gain comes at the route stage, which added 16,146
buffers in release 1.2 (10,698 at scan inputs) and 490 in F3.

The trials M1, M2, M3 and M5 stopped after the first global route, and so
did M6 and M6b, which were M5 with 100 congestion rounds with and without the
dispatcher gates. Each left two to four M6 edges one track over
their adjusted capacity, all of them at the pin columns of an inner lane
store (lane 1's at x = 74 um, lane 3's at x = 155 um). The nets there are the
outer store's read and write nets crossing the inner store on M6, the only
horizontal layer over a macro. At the global route's gcell of 0.57 um an M6
edge holds four or five tracks, and the 10% share that M4 to M7 held back
took the fifth from most of them. More congestion rounds did not help (the
router stopped after 17 of 100), and neither did a region adjustment over the
inner stores, which moved the overflow to the region's edge. Without the
share on M6 the global route of both M6's and M6b's clock tree databases ended
with no overflow, and so did M7b, F1 and F3 in full.

The dispatcher's four register gates (record "Register gating of release
1.2") had been taken out only because layout B overflowed where the gated
SRAM's hold buffers crowded beside lane 0's store. With the buffers cut they
came back in F1, which routed with no overflow and no router violation.

Sign-off on F1
--------------

``signoff run signoff/idc.toml --only slack,electrical,clocks,placement,structure,sdc,corners,parasitics
--out build/signoff-f1 -j 4`` on F1 failed two items:

::

    FAIL  electrical   11 of 13 items passed, 1216 s
            fail slew/func/SS: 1 pins over; worst load_slew1679/Y 0.3215 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 1228 s
            fail hold/func/FF: -0.003676 ns (at least 0), u_transform.u_band_store.slot_address[43]$_DFF_P_/QN
            to u_transform.u_band_store.g_macro[14].u_sram.u_macro/addr_in[10]; 5 of 32707 endpoints miss, by 0.00936 ns in all

The router's own extraction read every endpoint at +5 ps or more at FF,
and the flow's final report the worst slew within the limit. On
the 4,662 endpoints that sign-off read under +15 ps, sign-off was below the
router by up to 6.5 ps at scan inputs (mean 0.45 ps), 7.2 ps at register data
pins (mean 1.4 ps) and 10.5 ps at SRAM pins (mean 2.4 ps). In release 1.2 it
had read the worst hold 4.1 ps above the router. The ECO's margins now cover
that gap, 8 ps at registers and 12 ps at SRAM pins. The slew miss was taken
first for an estimate error, and F3 also kept a tenth of each slew limit in
hand in the route stage's design repair. On F3
(``signoff run signoff/idc.toml --only slack,electrical --out build/signoff-f3 -j 4``)
hold passed in every mode and corner (+3.2 ps at FF, setup +21.1 ps at SS),
while the slew misses grew to three:

::

    fail slew/func/SS: 3 pins over; worst load_slew1653/Y 0.3404 ns (at most 0.32), hold16188/Y 0.3382 ns (at most 0.32)

All three were the ECO's own cells: HB1xp67 buffers that it added, or into
which it sized down a BUFx3 (``load_slew1653`` and ``load_slew1679`` were
BUFx3 in ``5_route`` and HB1xp67 in ``6_eco``). The ECO loads FF alone,
where their weak drive shows no slew trouble, and no later stage repairs
slew. So the ECO keeps to the platform's buffers, and the route stage's slew
margin was taken back (F4).

Scan chains
-----------

The scan chains had been stitched along a serpentine over the whole die
before the tree, so that 1,990 of the 15,119 links between neighbours joined
flops behind different clock gates, and 1,354 of those links needed a hold
buffer, against 50 of the 13,129 links behind one gate. F4 stitches the clk
flops gate group by gate group, each in its own serpentine, so a chain changes
gated branch 11 times (record "Scan chain order and the hold buffers at scan
inputs"). The hold buffers at scan inputs fell from 1,826 in F3 to 199, with
wire 3.5% longer and setup at SS better, +37.2 ps in the flow's final report
against +5.2 ps in F3.

Release 1.3's layout
--------------------

F4 is release 1.3's layout (``make synth eco`` at commit 67ed22f, final.def
sha256 b4b0f282...). By stage and class (``make hold-census`` on it):

================ ========== =========== ========= ===== =====
Class            Clock tree Fast-corner Route     ECO   All
                 stage      repair      stage
================ ========== =========== ========= ===== =====
SRAM address     244        0           53        12    309
SRAM data        1,009      0           17        184   1,210
SRAM enable      73         0           0         9     82
Scan input       34         0           34        131   199
Register data    305        0           97        43    445
All              1,665      0           201       379   2,245
================ ========== =========== ========= ===== =====

Against release 1.2's 32,556 (14,565 at SRAM data pins, 13,631 at scan
inputs), 2,245 remain, 184 um2 against 2,603 um2. Their endpoints' slack at
FF without any buffer, on the placement estimate, is negative at 479 of 928
padded SRAM data pins and at 163 of 261 register data pins; 836 of the 2,245
buffers pad endpoints that would meet hold without any, on that estimate,
and 372 of those are the ECO's, which works on extracted wires.

The SRAM clocks on F4's clock tree database stand -8.6 to +13.1 ps from
their writers' mean at SS (mean +2.2 ps) and -4.0 to +21.3 ps at FF, inside
the check's window of 30 ps (``make sram-clock-alignment``). On the final
layout's extracted wires the outermost band and line store macros come
earlier: down to -50.2 ps at SS and -18.2 ps at FF (band store 12 and 4),
and the check fails there for two macros at SS. The tree was balanced on
the estimate of the long gate-to-macro clock wires, which the extraction
reads faster. An early macro eases hold at its inputs and costs setup, and
setup at SS on the paths into those macros was not traced. On F4's tree the
four reset synchronizer flops on ``clk`` sit 13 levels deep, as in release
1.2, and the deepest branch has 14 levels, to lane 0's store behind its gate.
Trial T3 of release 1.2 had been recorded with a 14-level branch to the
output reset synchronizer, but that count took in the ``clk`` port's line of
the path report, and the branch had 13 buffers as in release 1.2 (record
"SRAM clock arrival against the writing registers").

Setup at SS
-----------

The five worst setup paths of ``clk`` at SS in sign-off's report of run R6
(``timing/func/SS/setup.rpt``) on release 1.3's layout, with the hold
buffers among their cells:

======== =================================================== ==================================================== =============
Slack    From                                                To                                                   Hold buffers
======== =================================================== ==================================================== =============
+38.5 ps ``s_axis_tuser[5]``                                 ``u_dispatcher.words_needed[7]``                     4 of 25
+41.0 ps ``s_axis_tuser[5]``                                 ``u_dispatcher.words_needed[10]``                    4 of 25
+45.2 ps ``s_axis_tuser[5]``                                 ``u_dispatcher.words_needed[4]``                     4 of 25
+48.9 ps ``s_axis_tuser[5]``                                 ``u_dispatcher.words_needed[5]``                     3 of 24
+50.9 ps ``g_lane[2].u_lane.u_parser.item_length[1]``        ``g_lane[2].u_lane.u_window.fifo_data[1][28]``       2 of 46
======== =================================================== ==================================================== =============

The hold buffers on the input paths pad their hold at FF, where the port's
minimum delay is 0. Release 1.2's worst path, lane 1's parser to its
store's address through eight hold buffers at +20.0 ps, is no longer among
them.

Not run
-------

The trials were judged at the clock tree stage and the first global route,
and only M4, M7b, F1 and F3 were routed. No trial without the dispatcher
gates was signed off. The per-measure savings above are for the clock tree
stage, where the measures came in one at a time. The final layout's figures
by stage and class are in the census of release 1.3.
