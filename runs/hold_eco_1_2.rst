Hold ECO without padding
========================

The hold ECO (``make eco``) repairs hold at FF on the routed block with a
margin of 5 ps over the SDC's 8 ps hold uncertainty. In release 1.1 and
1.1.1 it added or resized 84 cells, although only one endpoint,
``g_lane[2].u_lane.waiting[45]`` fed from ``scan_in[2]``, was under the
margin. The other 83 cells went to 108 endpoints that had at least +9.9 ps at
FF (layout document, section "The hold ECO's cells"). This run finds what
chose them, changes the ECO stage and runs it again on release 1.1.1's routed
database.

Cause
-----

We first checked what the repair sees. The ECO session loads the fast corner
alone (its only scene is ``fast``), the functional SDC with its derates and
uncertainty, and the extraction that it writes and reads back. Its endpoint
report before the repair is the same as that of ``flow/hold_endpoints.tcl``,
which times each mode and corner in a session of its own, for example at the
padded SRAM pin ``u_transform.u_line_store.g_macro[4].u_sram.u_macro/wd_in[24]``:

::

      8.000  306.330   clock uncertainty
    -30.917  275.412   clock reconvergence pessimism
     50.000  325.412   library hold time
             325.412   data required time
            -337.364   data arrival time
              11.952   slack (MET)

The shift SDC gives the same slack there, and removing the fill and starting
the incremental global route changed no endpoint's slack. So the repair was
given the right corner, mode, parasitics, derates and uncertainty, and the
padded endpoints were not short in its view either. Its own table shows the
worst slack past the margin after five passes, and the padding going on
after that:

::

            0 |       0 |       0 |            0 |    +0.0% |   1.335 |   0.000 | g_lane\[2\].u_lane.waiting\[45\]$_DFFE_PP_/SI
            5 |       1 |       4 |            0 |    +0.0% |  11.952 |   0.000 | u_transform.u_line_store.g_macro\[4\].u_sram.u_macro/wd_in[24]
        final |      18 |      67 |            0 |    +0.0% |  11.970 |   0.000 | u_dispatcher.packet_length\[11\]$_DFFE_PP_/D

The cause is the repair itself. At any margin of 0 or more it also pads the
endpoints that it judges narrow for coupling and variation, up to 0.6% of the
area, and it tells so only when no endpoint misses the margin (tool notes
"Tools", section "Hold repair"). At a margin of 0 it named 31 such endpoints, nearly
all SRAM address and data pins. With the SDC's early derates set to 1.0 it
named one, and with the hold uncertainty set to 0 it named six, so its
judgment follows the derates and uncertainty that the SDC already applies.
The variation is therefore paid twice, once in the SDC and once more in the
padding, on top of our 5 ps margin.

Fix
---

``flow/eco.tcl`` now adds the margin (``ECO_HOLD_MARGIN``, still 5 ps) to
each clock's hold uncertainty, which it takes from the SDC as the session
holds it (``write_sdc``), repairs with ``-hold_margin -0.001`` and then sets
the SDC's uncertainty again. The repair thus aims at exactly the slack it
aimed at before, 5 ps over the 8 ps uncertainty, less 0.001 ps, and a margin
under 0 leaves the padding out. The stage stops with an error when it finds
the hold uncertainty of fewer clocks than the session has. With a copy of the
functional SDC without its two hold uncertainty lines it stopped there:

::

    Error: eco.tcl, 61 eco: hold uncertainty found for 0 of 2 clocks

The ECO stage's stamp changes with ``flow/eco.tcl``, so a layout rebuild
redoes only that stage and the ones that read its result.

Results
-------

The run used release 1.1.1's build (``/var/cache/idc-rel111``), which was
only read. Its ``tech/`` folder and ``layout/5_route.odb``, ``routed.def``
and ``routed.v`` were copied into this worktree's build folder, and the ECO
ran there at commit 9426c82 with 4 threads for the detailed route instead of
the flow's 8, because of the machine's thread limit:

::

    make eco LAYOUT_DIR=build/layout TECH_DIR=build/tech ROUTE_THREADS=4 -o build/layout/routed.def
    make hold-eco-split LAYOUT_DIR=build/layout TECH_DIR=build/tech \
      POWER_RUN=/var/cache/idc-rel111/signoff/idc -o build/layout/routed.def -o build/layout/final.def

The ECO took 84 s and the split 92 s. For the column of release 1.1.1 the
split ran on that build's own layout, with its output in our build folder
(``HOLD_ECO_DIR=build/hold_eco_111 POWER_DIR=build/power_111``). The ECO's
log and summary:

::

            0 |       0 |       0 |            0 |    +0.0% |  -3.665 |  -3.665 | g_lane\[2\].u_lane.waiting\[45\]$_DFFE_PP_/SI
        final |       0 |       2 |            0 |    +0.0% |   4.850 |   0.000 | u_dispatcher.packet_length\[3\]$_DFFE_PP_/D
    changed_cells 2
    rerouted_nets 4
    router_violations 0

The slack in the table is against 13 ps of uncertainty, so -3.665 ps is the
+1.335 ps of ``waiting[45]`` against the 8 ps of the SDC. The split:

::

    2 new and 0 resized cells; margin 5.0 ps; 32776 endpoints at FF, 32776 at SS
    part                   cells  new resized endpoints FF_before_ps SS_before_ps area_um2 added_um2 leakage_nw total_uw
    missed                     0    0       0         0            -            -    0.000     0.000       0.00    0.000
    under the margin           1    1       0         1        1.335        5.508    0.073     0.073       1.13    0.076
    at or over the margin      1    1       0         4       10.348       80.294    0.073     0.073       0.69    0.059

Worst hold in ps, each mode and corner timed in a session of its own on the
flow's extraction, and the ECO's cells:

=========================== ================ ================
Figure                      Release 1.1.1    This run
=========================== ================ ================
func, FF, before the ECO    +1.33            +1.33
func, FF, after             +11.96           +9.85
func, SS, before            +5.51            +5.51
func, SS, after             +29.06           +27.65
shift, FF, before           +1.33            +1.33
shift, FF, after            +11.96           +9.85
shift, SS, before           +5.51            +5.51
shift, SS, after            +29.06           +27.65
cells under the margin      1                1
cells at or over it         83 (66 new)      1 (new)
endpoints behind them       109              5
area added (um2)            5.380            0.146
power of the cells (uW)     8.247            0.135
nets routed again           164              4
router violations           0                0
setup at SS, func (final)   +31.8            +31.8
=========================== ================ ================

Both ECOs put one buffer in front of ``waiting[45]``, which ends at +15.5 ps
at FF. The worst hold at FF after the new ECO is
``u_dispatcher.packet_length[3]`` from ``s_axis_tuser[3]``, which had +9.85 ps
before and which no ECO cell reaches. At SS it is
``g_lane[1].u_lane.current[50]``, also untouched. Power is at TT with the
activity of release 1.1.1's sign-off run, which is why the old ECO's cells
read 8.247 uW here and 8.457 uW in the record "Power by group on release
1.1".

The second buffer sits on the net from ``u_band_store.macro_data[137]`` to
``wd_in[20]`` of four band store SRAMs, the worst of which had +10.3 ps at
FF. The repair adds it while ``waiting[45]`` misses, even with a margin under
0. Its own option that keeps nothing in hand at endpoints that meet the
margin left it out in a trial (one buffer, the same worst slack), but the
flow keeps to OpenROAD's commands, so we left it.

Not run
-------

Sign-off was not run on the new layout, so its hold at FF is not known. The
old ECO's +11.96 ps in the flow read +12.5 ps at sign-off, and the new
worst endpoint (``packet_length[3]``) was not padded by either ECO. The GDS,
the hand-off views, the deck, LVS and equivalence of the final netlist were
not run. The views in ``views/`` come from release 1.1's layout, so
sign-off's comparison with rebuilt views will see this layout's two cells
instead of 84 until they are written again. The detailed route ran with 4
threads, and the route of the four nets may differ with the flow's 8. The
margin is met to within 0.001 ps, not exactly.
