# SRAM clock arrival against the registers that write each macro, and the clock tree's levels, at one corner

set corner $::env(ALIGN_CORNER)
set out $::env(ALIGN_OUT)
set spef $::env(ALIGN_SPEF)
foreach path [list $::env(ALIGN_DB) $::env(ALIGN_SDC) {*}$spef] {
  if {![file readable $path]} {
    error "align: $path is missing"
  }
}

set layout_corners $corner
source flow/read_corners.tcl
read_db $::env(ALIGN_DB)
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Wires, then the constraints after the tree
# The SDC takes the registers' mean clock arrival when it is read, so the
# wires come first, and again after it for its output loads.
proc load_wires {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}
load_wires
set ::clock_tree_built 1
read_sdc $::env(ALIGN_SDC)
load_wires
if {$spef ne ""} {
  report_parasitic_annotation
}

# Late arrivals at SS, as setup reads them, and early ones at FF, as hold does
set side [dict get {slow max fast min} $corner]

proc clock_arrival {pin} {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    return none
  }
  return [get_property $pin arrival_${::side}_rise]
}

# Macros
# Names are written without the database's escapes, as the netlist and the timer give them.
proc plain {name} {
  string map {\\ {}} $name
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
puts "align: [llength $macros] macros at $corner"

# Writing registers of each macro
# The walk back from the macro's inputs stops at register clock pins and ports.
# A pin tied off ends it at the pin itself, and another macro's clock pin is
# counted apart from the registers.
set rows {}
set writer_masters {}
foreach inst $macros {
  set name [$inst getName]
  set clock_iterm [$inst findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    set arrival none
  } else {
    set arrival [clock_arrival [get_pins $name/clk]]
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "clk" && [$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend inputs $name/$pin
    }
  }

  set arrivals {}
  set counts [dict create ports 0 tied 0 macros 0 other_clock 0]
  if {[llength $inputs]} {
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        dict incr counts ports
        continue
      }
      if {![get_property $start is_register_clock]} {
        dict incr counts tied
        continue
      }
      set master [get_property [get_property $start instance] ref_name]
      if {$master in $macro_masters} {
        dict incr counts macros
        puts "align: [plain $name] is written from [get_full_name $start]"
        continue
      }
      set time [clock_arrival $start]
      if {$time eq "none"} {
        dict incr counts other_clock
        continue
      }
      lappend arrivals $time
      dict incr writer_masters $master
    }
  }

  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [list [format %.2f $mean] [format %.2f [tcl::mathfunc::min {*}$arrivals]] \
      [format %.2f [tcl::mathfunc::max {*}$arrivals]]]
  } else {
    set spread {none none none}
  }
  if {$arrival ne "none"} {
    set arrival [format %.2f $arrival]
  }
  lappend rows [list [plain $name] [[$inst getMaster] getName] $arrival [llength $inputs] [llength $arrivals] \
    {*}$spread {*}[dict values $counts]]
}
dict for {master count} $writer_masters {
  puts "align: $count writer clock pins on $master"
}

# Clock tree levels
# Every cell that a clock passes counts as a level: buffers, inverters and
# clock gates. The sinks are the registers and macros where it stops.
set clock_masters {}
proc clock_sink {master} {
  if {[dict exists $::clock_masters [$master getName]]} {
    return [dict get $::clock_masters [$master getName]]
  }
  set sink [$master isBlock]
  if {![string match ICG* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set sink 1
      }
    }
  }
  dict set ::clock_masters [$master getName] $sink
  return $sink
}

set tree_cells {}
set sinks {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "align: no port $port"
  }
  set queue [list [$bterm getNet] 0 port:$port]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net level parent]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clock_sink $master]} {
        lappend sinks [list $port [plain [$inst getName]] [$master getName] [[$iterm getMTerm] getName] $level $parent]
        continue
      }
      lappend tree_cells [list $port [plain [$inst getName]] [$master getName] [expr {$level + 1}] $parent]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$level + 1}] [plain [$inst getName]]
        }
      }
    }
  }
}

# Outputs, each written whole at the end so that a broken session leaves none
proc write_rows {path header rows} {
  set stream [open $path.part w]
  puts $stream $header
  foreach row $rows {
    puts $stream [join $row]
  }
  close $stream
  file rename -force $path.part $path
}
write_rows $out/tree_cells_$corner.txt "port cell master level parent" $tree_cells
write_rows $out/tree_sinks_$corner.txt "port sink master pin level parent" $sinks
write_rows $out/macros_$corner.txt \
  "macro master arrival inputs writers mean min max ports tied macros other_clock" $rows
puts "align: [llength $rows] macros, [llength $sinks] clock sinks, [llength $tree_cells] tree cells at $corner"
