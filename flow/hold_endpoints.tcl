# Hold slack of every endpoint at one corner, and the endpoints behind chosen cells

set layout_corners $::env(HOLD_CORNER)
source flow/read_corners.tcl
read_db $::env(HOLD_DB)
source $tech_dir/setRC.tcl

# Wires before the SDC, since the port budgets count from the clock arrivals on them
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

set out $::env(HOLD_OUT)
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 3 > ${out}_endpoints.txt
report_worst_slack -min

# Endpoints of the hold paths through each listed cell's output
if {[info exists ::env(HOLD_CELLS)]} {
  set stream [open $::env(HOLD_CELLS)]
  set cells [split [string trim [read $stream]] \n]
  close $stream
  file delete ${out}_cells.txt
  foreach cell $cells {
    set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      error "$cell has [llength $outputs] outputs"
    }
    set report [open ${out}_cells.txt a]
    puts $report "cell $cell"
    close $report
    report_checks -path_delay min -through $outputs -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3 >> ${out}_cells.txt
  }
}
