The m_axis_tready path in the hand-off sessions and in sign-off
================================================================

On release 1.2's layout the worst setup path at SS in ``func`` of the
hand-off session (H2) starts at the input port ``m_axis_tready`` and ends at
``head_pixel[27]`` in the transform's output stage, through nine hold
buffers. H2 reads it at +1.2 ps and sign-off's recording run R4 (the run that
the integration notes call R1) at +21.7 ps. This record splits the 20.5 ps
between the two into parts, each measured by changing one thing at a time in
one timing session on the release's own database.

Both readings apply the same port constraints. The source SDC drives every
input with ``BUFx4_ASAP7_75t_L`` from an ideal edge, and sign-off's effective
SDC holds exactly that line for ``m_axis_tready`` (``-input_transition_rise
0 -input_transition_fall 0``). The ``[[timing.port]]`` driver and load of the
limits file are checked against the SDC and are not timed in its place, and
the 10 fF load is on outputs only. The readings differ in three things:
the register clock pin that stands for the mean clock arrival, the
extraction, and the timer.

The steps
---------

``make tready-gap`` (``flow/tready_gap.tcl``) reads the final database with
the router's SPEF and the source SDC, with the port's driver held back, and
finds the worst setup path from the port. It then keeps that path and, in
order, gives the port its driver, moves the port delay to sign-off's
reference pin (taken from sign-off's ``effective.sdc``), reads sign-off's SPEF
and sets the router's timer to take the inputs of a gate one by one, as
sign-off's OpenSTA does. Last it reads sign-off's own slack for the same path
from the facts file of sign-off's timing folder. It fails when an input or
report is missing, when the SDC gives the port no driver and when the path
is missing from the session or from sign-off's facts. On release 1.2 (ps,
launch being the late clock arrival at the reference pin):

===================================== ======= ======= ====== ======= ========
step                                  slack   delta   launch arrival required
===================================== ======= ======= ====== ======= ========
hand-off session, no driver on port   +19.1           427.4  1264.4  1283.5
hand-off session, as H2               +1.2    -17.9   427.4  1282.3  1283.5
sign-off's reference pin              -0.3    -1.6    429.0  1283.8  1283.5
sign-off's extraction                 +12.4   +12.8   438.0  1292.7  1305.2
inputs on one net timed one by one    +21.8   +9.4    438.0  1283.3  1305.2
sign-off (R4)                         +21.7   -0.1
===================================== ======= ======= ====== ======= ========

The 20.5 ps are therefore -1.6 ps of reference pin, +12.8 ps of extraction,
+9.4 ps of timer and -0.1 ps left over. The driver is in both readings and
adds nothing to the gap, although it costs 17.9 ps on this path.

Reference pin. The SDC counts the port delay from the register clock pin
nearest the mean arrival of ``clk``, which sign-off's helper resolves in each
session. The hand-off session, with a mean of 397.1 ps, chose
``g_lane[1].u_lane.u_parser.blocks[5]`` and sign-off
``u_transform.image[6]``. On the router's extraction the latter's late
arrival is 1.6 ps later, and both pins sit within 4 ps of the mean there.

Extraction. On sign-off's SPEF the capture clock at ``head_pixel[27]``
arrives 21.8 ps later and the reference pin 9.0 ps later, while the data
path itself changes by -0.1 ps. Both clocks share the tree's trunk up to the
net of ``clkbuf_2_0_0_clk`` (+3.3 ps there). The capture clock then gains
18.2 ps in the four trunk stages from ``clkbuf_3_0__f_clk`` to
``clkbuf_6_0__f_clk``, which the reference pin's clock does not pass.
Sign-off's extraction gives the nets from ``clkbuf_2_0_0_clk`` to
``clkbuf_5_0_0_clk`` 0.5 to 2.6 fF more each (17.2 against 19.8 fF behind
``clkbuf_2_0_0_clk``), although the router's extraction loads the whole
block more (168.7 against 153.6 pF on the signal nets).

Timer. ``_128799_`` (AO33x2) has A1 and B1 on one net, driven by
``load_slew2477``. The router's timer takes the two inputs as switching
together and adds 8.7 ps to the falling arc from B1 (9.1 ps after the 5%
derate), where OpenSTA reads the table alone:

::

    hand-off session  1.129  22.039  73.741 1180.971 v _128799_/Y (AO33x2_ASAP7_75t_L)
    last step         1.033  20.077  63.658 1182.779 v _128799_/Y (AO33x2_ASAP7_75t_L)

The rest of the 9.4 ps comes from smaller changes elsewhere on the path. The
setting is the router's own and is kept with the tools (Tools, "Timing
beside sign-off").

What is left, -0.1 ps, covers the database that each timer read (the router's
``6_eco.odb`` against sign-off's own from the same ``final.def``) and
sign-off's libraries. Sign-off also reads the RVT views, which no cell of the
path uses, and its own copies of the sequential libraries, whose changes are
in the clock gates' power conditions only. Neither timer credits clock
reconvergence between the reference pin and the capture register (0.000 in
both reports), so that is no part of the gap.

To see that sign-off's figure is the one the last step aims at, we timed the
path in a session of our own in OpenROAD on sign-off's own database, its SS
SPEF and the source SDC, with the clocks propagated as in sign-off. It chose
``u_transform.image[6]`` and read +21.725 ps, the value in sign-off's facts
file, with the AO33x2's table value at 58.21 ps and no adder.

The figure for the budget
-------------------------

Both readings time the port with the same stand-in, a BUFx4 at the pin.
The top drives the port with its own cell and wire and times them itself,
on the models, which the hand-off sessions write without any driver, or flat
on the hand-off SPEF. None of the 20.5 ps lies at the port, and in both
parts that count (the clock trunk and the AO33x2) the hand-off sessions are
the more pessimistic. The budget for ``m_axis_tready`` can therefore use the
hand-off figure without a driver, a margin of +21.6 ps at SS after the 380 ps
budget, which is how the models see the port (a setup arc of 134.6 ps from an ideal
edge). The top's own driver and wire are paid out of it, and a driver like
the stand-in took 17.9 ps of it in the hand-off session. Sign-off reads the
block about 20 ps looser still, but the top's timing rests on the router's
extraction and timer and would not see that margin.

The +21.6 ps is H2's model session, which leaves out every driver, also the
one at ``clk``, and a session of our own on H2's model constraints read it
again (+21.639 ps). With only the port's driver left out the path reads
+19.1 ps (first row). The other 2.5 ps are the share of the driver at
``clk``, which moves both the reference pin's arrival and the capture
clock.

Runs
----

Release 1.2 is commit a15462f, whose build lies in ``/var/cache/idc-r12``
(the database ``6_eco.odb``, sha256 dcc2fbb1...9389, written with
``final.def``, sha256 6e722515...cba, which R4 signed off). The target ran at
commit 9edef66 in about 20 s wall time on 4 threads:

::

    make tready-gap TREADY_ODB=/var/cache/idc-r12/layout/6_eco.odb \
        TREADY_SPEF=/var/cache/idc-r12/handoff/idc_top_SS.spef \
        TREADY_SIGNOFF=/var/cache/idc-r12/signoff/idc

It ended with:

::

    gap from the hand-off session to sign-off +20.5 ps, of which -0.1 ps is left after the last step

Sign-off's facts file has the path as
``slack max setup 0 0.021725 u_transform.u_output.head_pixel[27]$_DFFE_PP_/D
m_axis_tready``. The OpenROAD session read sign-off's database and SPEF
with the platform's SS libraries and took 5 minutes 14 s on 4 threads, most
of it reading the SPEF.

The target was seen to fail on bad inputs, each with exit code 2 from make:

::

    make tready-gap ... TREADY_SPEF=/tmp/tready/missing.spef
    FAIL GAP_SPEF does not name a readable file
    make tready-gap ... TREADY_PORT=scan_en
    FAIL no setup path from scan_en
    make tready-gap ... TREADY_SIGNOFF=<copy whose sta.tsv lacks the path>
    FAIL .../timing/func/SS/sta.tsv has no setup slack from m_axis_tready to u_transform.u_output.head_pixel[27]$_DFFE_PP_/D

Not run
-------

No sign-off run was made, and only SS in ``func`` was timed. The TT and FF
corners, the hold side of the port and the SRAM address path (+9.8 ps in the
hand-off sessions against +20.0 ps in sign-off) were not broken down. We
did not simulate the AO33x2 with both inputs switching, so which timer reads
that cell right is open. The top's own driver and wire were not timed.
