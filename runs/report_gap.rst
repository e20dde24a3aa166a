Final report against sign-off timing
====================================

The flow's final report read ``func`` setup at SS as +19.7 ps on the layout
of commit 1aae34c (release 1.0), where sign-off read +33.9 ps. We timed that
layout again, from the release clone's build, with OpenSTA running
sign-off's own setup script, and changed one input at a time. The scripts
and their outputs were kept outside the repository.

Worst path in both
------------------

The endpoint is ``g_lane[1].u_lane.u_window.window[55]/D``, launched by
``skip_bits[3]``, which is the flow's worst path. Figures in ps.

======================== ======= ========= ==========
term                     flow    sign-off  difference
======================== ======= ========= ==========
launch clock latency     471.01  489.81    -18.79
data path                874.67  859.42    +15.25
capture clock latency    407.18  424.11    -16.93
pessimism removal        54.38   55.92     -1.54
setup time               18.24   18.58     -0.34
slack                    19.65   34.23     -14.58
======================== ======= ========= ==========

The clock terms cancel to 0.3 ps. Every data stage is slower in the flow
because every load is heavier, for example the launch flop's output at
9.25 fF against 8.86 fF (114.8 ps against 112.5 ps).

One change at a time
--------------------

=== ===================================================== ==========
#   setting                                               WNS (ps)
=== ===================================================== ==========
0   sign-off (report.json)                                33.867
1   sign-off's setup script in OpenSTA                    33.867
2   1 with the flow's libraries                           33.867
3   1 with an SRAM derate of 5% instead of 10%            33.867
4   1 with the SPEF read only after the SDC               33.803
5   1 with the flow's reference pin for port budgets      33.867
6   1 with the flow's SPEF                                19.692
7   the flow's final report as it is                      19.650
8   7 with sign-off's SPEF                                33.443
=== ===================================================== ==========

The two SPEF files hold the same 114,625 nets. The router's extraction gives
1.27 times sign-off's capacitance on nets under 0.5 fF (79,917 nets), 1.19
times on nets of 0.5 to 2 fF, 1.10 times on 2 to 10 fF and 1.02 times above,
with 0.98 times the resistance. Its older extraction versions, a context
depth of 1 or 5, coupling model 1 and a coupling threshold of 0.1 fF all left
short nets 17 to 27% heavier.

With only the SPEF changed, register paths under 100 ps lose a median
11.9 ps (from -21.8 to +14.7), paths into the SRAMs 8.0 ps, paths out of them
2.5 ps, and port paths 0.5 ps at the inputs and 1.4 ps at the outputs. The
router also times an output delay from its reference register's early clock
arrival plus pessimism removal (426.9 + 22.6 ps), and sign-off from the late
arrival (493.6 ps), so the 76 output ports read about 44 ps tighter in the
flow. At FF the flow read setup 235.8 ps and hold 14.0 ps, against sign-off's
230.8 ps and 12.8 ps.

We left the flow's extraction as it is and describe the gap in the layout
document: the final report is the more pessimistic, and the README quotes
sign-off. Running sign-off's extraction inside the flow would bring the two
within 0.4 ps, but it would also copy the extraction settings of the sign-off
installation into the flow.
