# Hold buffer census: the cells of one stage database, or the hold slack of the padded endpoints at one corner in one mode

set layout $::env(CENSUS_LAYOUT)
set out $::env(CENSUS_OUT)

proc check_file {path} {
  if {![file readable $path]} {
    error "census: $path is missing"
  }
}

proc read_lines {path} {
  check_file $path
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines {}]
}

if {$::env(CENSUS_TASK) eq "cells"} {
  set stage $::env(CENSUS_STAGE)
  check_file $layout/$stage.odb
  read_db $layout/$stage.odb
  set block [ord::get_db_block]

  # Instances with master and origin
  set stream [open $out/cells_$stage.txt w]
  foreach inst [$block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
  }
  close $stream
  puts "census: [llength [$block getInsts]] cells in $stage"

  if {$stage eq "6_eco"} {
    # Masters, with the signal inputs of the macros
    set stream [open $out/masters.txt w]
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set inputs {}
        if {[$master isBlock]} {
          foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
              lappend inputs [$mterm getName]
            }
          }
        }
        puts $stream "[$master getName] [ord::dbu_to_microns [$master getWidth]]\
          [ord::dbu_to_microns [$master getHeight]] [join $inputs]"
      }
    }
    close $stream

    # Die and macros
    set stream [open $out/floorplan.txt w]
    set die [$block getDieArea]
    puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $stream "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    close $stream

    # Signal nets: name, driver count, drivers, loads
    # Pins are written as instance/pin, and ports as port:name.
    set stream [open $out/nets.txt w]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend drivers $pin
        } else {
          lappend loads $pin
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend drivers port:[$bterm getName]
        } else {
          lappend loads port:[$bterm getName]
        }
      }
      puts $stream "[$net getName] [llength $drivers] [join $drivers] [join $loads]"
    }
    close $stream
  }
} else {
  set mode $::env(CENSUS_MODE)
  set corner $::env(CENSUS_CORNER)
  set sdc $::env(CENSUS_SDC)
  set layout_corners $corner
  source flow/read_corners.tcl
  check_file $layout/6_eco.odb
  read_db $layout/6_eco.odb
  source $tech_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]

  # Lists from the census
  set buffers [read_lines $out/hold_buffers.txt]
  set endpoints {}
  foreach name [read_lines $out/endpoints.txt] {
    if {[string match port:* $name]} {
      set object [get_ports -quiet [string range $name 5 end]]
    } else {
      set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
      error "census: endpoint $name matches [llength $object] pins"
    }
    lappend endpoints $name $object
  }

  set slacks {}
  proc record {view} {
    foreach {name object} $::endpoints {
      dict lappend ::slacks $name [get_property $object slack_min]
    }
    puts "census: $view worst hold [sta::format_time [sta::worst_slack_cmd min] 3] ps"
  }

  # Placement estimate, as the clock tree stage reads it
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
  record placement

  # Global route estimate, as the route stage reads it, before fill
  remove_fillers
  foreach {layer adjustment} $::env(CENSUS_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  read_sdc $sdc
  estimate_parasitics -global_routing
  record groute

  # The router's extraction of the final layout, written by the ECO stage or made here as it does
  set spef $layout/6_eco.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $tech_dir/rcx_patterns.rules
    set spef $out/6_eco_${mode}_$corner.spef
    write_spef $spef
  }
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
  record extracted

  # Endpoint of the worst hold path through each buffer
  set stream [open $out/worst_${mode}_$corner.txt w]
  foreach buffer $buffers {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $buffer/Y] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      puts $stream "$buffer none"
    } else {
      puts $stream "$buffer [get_full_name [$path pin]] [sta::format_time [$path slack] 3]"
    }
  }
  close $stream

  # Sign-off's extraction
  set views {placement groute extracted}
  if {$::env(CENSUS_SPEF_DIR) ne ""} {
    set spef $::env(CENSUS_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    check_file $spef
    read_spef $spef
    read_sdc $sdc
    read_spef $spef
    record signoff
    lappend views signoff
  }

  # Without the hold buffers
  # remove_buffers takes out every buffer of the design, the clock tree too, when it is given no
  # instance, so the list is checked first and the count after.
  if {![llength $buffers]} {
    error "census: no hold buffers to remove"
  }
  set cells [get_cells -quiet $buffers]
  if {[llength $cells] != [llength $buffers]} {
    error "census: [llength $cells] of [llength $buffers] hold buffers found on the final layout"
  }
  set before [llength [$block getInsts]]
  remove_buffers $cells
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $buffers]} {
    error "census: remove_buffers took out $removed cells for [llength $buffers] hold buffers"
  }
  estimate_parasitics -placement
  read_sdc $sdc
  estimate_parasitics -placement
  record without
  lappend views without

  set stream [open $out/slack_${mode}_$corner.txt w]
  puts $stream "endpoint [join $views]"
  dict for {name values} $slacks {
    puts $stream "$name [join $values]"
  }
  close $stream
}
