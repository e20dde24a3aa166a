# Hold repair at the fast corner alone, on the port paths too

# With both corners loaded, the port budgets count from one register whose
# arrival lies near the mean at both corners, which put the fast corner's
# input paths 13 ps on the safe side of the timing that sign-off reads one
# corner at a time. This session loads the fast corner alone, so the ports
# count from that corner's own mean arrival.
set layout_corners fast
source flow/read_corners.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/4_cts_tree.odb
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

source flow/hold_repair.tcl
repair_hold_margins $::env(CTS_HOLD_MARGIN) $::env(CTS_SRAM_HOLD_MARGIN)

# Legal placement
global_connect
detailed_placement
check_placement -verbose

write_db $layout/4_cts.odb
write_def $layout/4_cts.def

estimate_parasitics -placement
source flow/stage_report.tcl
stage_report $layout/4_cts_fast
