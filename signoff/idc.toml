include = "signoff/idc.limits.toml"
design = "design.json"

# A trial layout in another folder is judged with -D layout=FOLDER -D synth=FOLDER
[vars]
layout = "build/layout"
synth = "build/synth"

[files]
synth = "$synth/idc_top.v"
def = "$layout/final.def"
gds = "$layout/idc_top.gds"

# The seven-layer stack, so that sign-off judges the routed layout on M1 to M7 alone
[platform]
lef = [
  "build/tech/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Port-only cases of BUSY with a strip partly gathered and of an image closed after one strip.
# Sign-off runs them for coverage and mutants alone, and not at a release.
[[extra_bench]]
top = "idc_extra_tb"
files = ["tests/extra/idc_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=busy_gather", "+case=closed_one_strip"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["flow/constraints/idc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/idc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout after the first global placement"

# The supply is fed over the whole length of the M7 straps, which are the
# block's pins, so no sources are named
[power]
workload = "test=workload"
# Power over the workload's throughput window, the one behind pixels_per_kcycle: the bench
# starts it at the first beat of image 0's row 48 and ends it at the first beat of row 144.
# In the workload run those beats are accepted at the rising edges that end clk cycles
# 102,073 and 306,416; the clock starts low with a first rising edge at half a period, so
# cycle C ends at (C + 0.5) x 0.952 ns: 97,173.97 and 291,708.51 ns, taken to the nanosecond
# inside the window. The bench draws m_axis_tready at random, so these are the cycles of
# sign-off's own run at its seed 1. Our bench and other seeds put the beats some tens of
# cycles elsewhere, which is why the window is taken from the activity run's log.
from_ns = 97174
to_ns = 291708

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through a reset synchronizer of its own domain; rst_n has a second one for the clk handshake output gates"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_request", "u_ring_node.access_request", "u_ring_node.clk_reset_noted"]
reason = "ring requests and the ring's reset notice, synchronized into clk by idc_status"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.control_acknowledge", "u_status.access_acknowledge", "u_status.clk_running"]
reason = "acknowledges and the clk domain's running state, synchronized into ring_clk by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_word", "u_ring_node.access_index", "u_ring_node.access_clear"]
reason = "held from request to acknowledge, and loaded in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.access_data"]
reason = "held from acknowledge until the next request, and loaded in ring_clk only after the synchronized acknowledge"

# Committed hand-off views, against the ones that make handoff just built
[[rebuilt]]
committed = "views/idc_top.lef"
built = "build/handoff/idc_top.lef"

[[rebuilt]]
committed = "views/idc_top_*.lib"
built = "build/handoff/idc_top_*.lib"

[[rebuilt]]
committed = "views/idc_top_func_*.sdc"
built = "build/handoff/idc_top_func_*.sdc"

[[rebuilt]]
committed = "views/idc_top_shift_*.sdc"
built = "build/handoff/idc_top_shift_*.sdc"
