# Global route, repair on its wires, detailed route on M2 to M7 and fill

source flow/read_corners.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $tech_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_fanout 32 [current_design]
set_thread_count $::env(ROUTE_THREADS)

# Layers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow check
# The router accepts edges over their adjusted capacity as long as they have
# free tracks, and writes the congestion report only when there are some. The
# detailed route must not start on such a route, so the stage stops with an
# error after either global route that leaves one.
set congestion_report $layout/5_route_congestion.rpt
proc count_lines {path pattern} {
  set count 0
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[string match $pattern $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}
proc check_overflow {report} {
  set edges [count_lines $report {violation type*}]
  if {$edges > 0} {
    error "global route overflow: $edges gcell edges over their adjusted capacity, listed in $report"
  }
}

# Global route
# A report that cannot be written would read as no overflow, so the path is
# tried first.
close [open $congestion_report w]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
check_overflow $congestion_report
estimate_parasitics -global_routing

# The port budgets follow the clock arrivals on the global route's wires
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -global_routing
source flow/stage_report.tcl
stage_report $layout/5_groute

# Repair on global routes
# The global route's wires show hold misses at the fast corner that the
# placement estimate did not. Hold is repaired ahead of setup, because with
# ends still missing hold the setup repair undid its whole result in one
# layout and left setup 38 ps short. Hold is repaired once more after it.
global_route -start_incremental
repair_design
source flow/hold_repair.tcl
repair_hold_margins $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_SRAM_HOLD_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS)
repair_hold_margins $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_SRAM_HOLD_MARGIN)
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_overflow $congestion_report
estimate_parasitics -global_routing
stage_report $layout/5_groute_repaired

# Antennas
# ASAP7 has neither antenna rules nor a diode cell, so the check is expected
# to find nothing and no repair is run.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# Fill
# The rows are filled before the detailed route, so the router sees the decap
# cells' M1. Decap cells take the wide gaps, which keeps the fill count near
# that of the logic, and each gap takes the fill of its neighbours' threshold.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# V1 keep-outs at the rail stack ends, held only during the detailed route
source flow/v1_keepouts.tcl
set keepouts [add_v1_keepouts]

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $layout/5_route_drc.rpt -verbose 1
remove_v1_keepouts $keepouts

# Route summary
set wire_length 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    incr wire_length [$wire getLength]
  }
}
set summary [open $layout/5_route_summary.txt w]
puts $summary "router_violations [count_lines $layout/5_route_drc.rpt {violation type*}]"
puts $summary "edges_over_adjusted_capacity [count_lines $congestion_report {violation type*}]"
puts $summary "wire_length_um [format %.0f [ord::dbu_to_microns $wire_length]]"
close $summary

write_db $layout/5_route.odb
write_def $layout/routed.def
write_verilog $layout/routed.v

# Routed timing
extract_parasitics -ext_model_file $tech_dir/rcx_patterns.rules
write_spef $layout/5_route.spef
read_spef $layout/5_route.spef
read_sdc $::env(LAYOUT_SDC)
read_spef $layout/5_route.spef
stage_report $layout/5_route
drt::check_drc -output_file $layout/5_route_check.rpt
