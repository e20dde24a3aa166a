# Hold ECO on the routed database at the fast corner alone

# Sign-off times each corner in a session of its own, with the port budgets
# counted from that corner's mean clock arrival. The route stage repairs with
# both corners loaded, so port paths can still miss hold at the fast corner
# once the wires are extracted. This stage repairs them on the extracted
# wires, reroutes only the nets whose pins changed, and writes the final layout.
set layout_corners fast
source flow/read_corners.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/5_route.odb
source $tech_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

proc extract {layout name} {
  extract_parasitics -ext_model_file $::tech_dir/rcx_patterns.rules
  write_spef $layout/$name.spef
  read_spef $layout/$name.spef
}
# Constraints on extracted wires
# The port budgets count from a register whose arrival is taken when the SDC
# is read, so the wires must be loaded first. The SPEF is read once more
# after the SDC, whose output loads would otherwise be left out.
extract $layout 6_eco_before
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $layout/6_eco_before.spef
source flow/stage_report.tcl
stage_report $layout/6_eco_before

# Cells and their pins before the repair
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state $block]

# Repair
# Fill goes first so that hold cells find room, and every cell that was
# there stays where it is while the new ones are legalized.
remove_fillers
global_route -start_incremental

source flow/hold_repair.tcl
repair_hold_margins $::env(ECO_HOLD_MARGIN) $::env(ECO_SRAM_HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: those on new, resized or moved cells
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "eco: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Fill and detailed route of the changed nets
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement
if {[dict size $nets]} {
  # The route stage's V1 keep-outs at the rail stack ends hold for the rerouted nets too
  source flow/v1_keepouts.tcl
  set keepouts [add_v1_keepouts]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $layout/6_eco_drc.rpt -verbose 1
  remove_v1_keepouts $keepouts
} else {
  close [open $layout/6_eco_drc.rpt w]
}

set summary [open $layout/6_eco_summary.txt w]
puts $summary "changed_cells [llength $changed]"
puts $summary "rerouted_nets [dict size $nets]"
set stream [open $layout/6_eco_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $stream]]"
close $stream
close $summary

write_db $layout/6_eco.odb
write_def $layout/final.def
write_verilog $layout/final.v

extract $layout 6_eco
stage_report $layout/6_eco_fast
