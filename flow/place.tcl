# Timing-driven placement, repair and legal placement

source flow/read_views.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/2_scan.odb
read_sdc $::env(LAYOUT_SDC)
source $tech_dir/setRC.tcl

# Settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Fractional-drive cells crowd the pins. Scan flops come only from the swap and clock gates only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# The fanout limit makes repair build scan_en into a buffer tree.
set_max_fanout 32 [current_design]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. scan_en
# is held by case analysis, which leaves it out here, and repair builds its
# tree below.
buffer_ports

# Output region
# The pixel stream's ports keep 0.54 ns of the clock, and from the middle of
# the transform's spine they are about 400 um away. The output queue is fenced
# into the spine's south end, between the lowest macros and their channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$lowest eq "" || [$box yMin] < $lowest} {
      set lowest [$box yMin]
    }
  }
}
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == $lowest} {
    if {[$box xMax] < $center} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
}
set channel [ord::microns_to_dbu 6.0]
set west [expr {$west + $channel}]
set east [expr {$east - $channel}]

# Output members
# The netlist is flat, so only the queue's registers carry the output's name.
# The fence keeps every other cell out, and the queue's muxes and the pixel
# port buffers used to sit in a band along its east edge, where the nets
# between them overflowed the global route. So the port buffers join the
# registers, and then every cell whose loads are all members.
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match u_transform.u_output.* [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
foreach port [$block getBTerms] {
  if {[string match m_axis_* [$port getName]]} {
    foreach iterm [[$port getNet] getITerms] {
      dict set members [[$iterm getInst] getName] 1
    }
  }
}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $members $name] || [string first . $name] >= 0
        || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            incr outside
          }
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
    }
    if {$loads > 0 && $outside == 0} {
      dict set members $name 1
      set added 1
    }
  }
}

# A quarter full, and at least 30 um tall. Half full, the region's edge facing
# the pins was the only crowded spot of the global route.
set output_area 0
foreach name [dict keys $members] {
  set master [[$block findInst $name] getMaster]
  set output_area [expr {$output_area + [$master getWidth] * double([$master getHeight])}]
}
set height [expr {max([ord::microns_to_dbu 30.0], int(4.0 * $output_area / ($east - $west)))}]
set output_region [odb::dbRegion_create $block output]
odb::dbBox_create $output_region $west [$core yMin] $east [expr {[$core yMin] + $height}]
foreach name [dict keys $members] {
  $output_region addInst [$block findInst $name]
}
puts "output region [ord::dbu_to_microns $west] to [ord::dbu_to_microns $east] um wide,\
  [ord::dbu_to_microns $height] um tall, [dict size $members] cells"

# Global placement
# Cells fill about 30% of the free area on average. A target density of
# 0.75 packs them around their macros, which shortens the lane, dispatcher and
# segment buffer paths that run between the walls. At 0.8 the logic of lane 2
# packed at the north end of its store's pin channel, beside segment buffer 1,
# and the route stage's global route left an edge there over its capacity.
global_placement -timing_driven -skip_io -density 0.75

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legal placement
global_connect
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports [open $layout/3_place_report.txt w]
puts $reports "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $reports "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $reports "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $layout/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $layout/3_place_hold.txt

# Grid and cell shapes before routing
drt::check_drc -output_file $layout/3_place_drc.rpt

# Scan enable fanout after repair
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en port net drives [llength [$scan_enable getITerms]] pins"

write_db $layout/3_place.odb
write_def $layout/placed.def
write_verilog $layout/placed.v

# Congestion of a first global route
global_route -congestion_report_file $layout/congestion.rpt -allow_congestion
write_db $layout/3_place_groute.odb
