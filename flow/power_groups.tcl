# Power at TT by group and kind, and the share of each threshold voltage flavour, on the final layout

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(POWER_DIR)

# Cells at TT, then the SRAMs
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(POWER_DB)

# Wires of the sign-off extraction, then the constraints for the clocks, drive and load
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Workload activity
# The activity file gives each pin's transitions per second and duty as a Tcl array, which we
# read line by line and set with set_power_activity in the library's time unit (ps).
array set activity {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([subst -nocommands -novariables $name]) [list [expr {$density * 1e-12}] $duty]
  }
}
close $stream
puts "activity: [array size activity] pins and ports in the file"

# The main clock toggles twice a period, which checks the unit
set clock_toggles [expr {[lindex $activity(clk) 0] * [get_property [get_clocks clk] period]}]
if {abs($clock_toggles - 2.0) > 0.02} {
  error "clk toggles $clock_toggles times a period in the activity file"
}

# Input ports, then every pin
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}

# The file names a pin as instance.pin, without escapes
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
    lappend missing $name
  }
}
puts "activity: $annotated pins set, [llength $missing] connected pins without activity"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  error "connected pins without activity"
}

# Groups and kinds
report_power -digits 6 > $out/power_groups.txt
report_power -digits 6 -format json > $out/power_groups.json
report_power -digits 6

# Instances by threshold voltage flavour
report_power -instances [get_cells *] -digits 6 -format json > $out/power_instances.json
set stream [open $out/power_instances.json]
set entries 0
while {[gets $stream line] >= 0} {
  if {[regexp {"name": "(.*)",} $line -> name]} {
    # JSON doubles the backslash of an escaped name
    set instance [string map {\\\\ \\} $name]
  } elseif {[regexp {"(internal|switching|leakage|total)": (\S+?),?$} $line -> kind value]} {
    set power($instance,$kind) $value
    if {$kind eq "total"} {
      incr entries
    }
  }
}
close $stream

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set flavours {LVT SLVT RVT none}
foreach part {logic physical macro} {
  foreach flavour $flavours {
    foreach figure {count area leakage total} {
      set sum($part,$flavour,$figure) 0
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {![info exists power($name,leakage)]} {
    error "no power for $name ($cell)"
  }
  switch -regexp -- $cell {
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    default { set flavour none }
  }
  if {[$master isBlock]} {
    set part macro
  } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
    set part physical
  } else {
    set part logic
  }
  incr sum($part,$flavour,count)
  set sum($part,$flavour,area) [expr {$sum($part,$flavour,area) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set sum($part,$flavour,leakage) [expr {$sum($part,$flavour,leakage) + $power($name,leakage)}]
  set sum($part,$flavour,total) [expr {$sum($part,$flavour,total) + $power($name,total)}]
}
if {$entries != [llength [$block getInsts]]} {
  error "$entries instances in the power report, [llength [$block getInsts]] in the layout"
}

set table [open $out/power_flavours.txt w]
puts $table [format "%-9s %-6s %8s %12s %14s %12s" part flavour count area_um2 leakage_mw total_mw]
foreach part {logic physical macro} {
  foreach flavour $flavours {
    if {$sum($part,$flavour,count)} {
      puts $table [format "%-9s %-6s %8d %12.1f %14.6f %12.6f" $part $flavour $sum($part,$flavour,count) \
        $sum($part,$flavour,area) [expr {$sum($part,$flavour,leakage) * 1e3}] [expr {$sum($part,$flavour,total) * 1e3}]]
    }
  }
}
close $table
puts [exec cat $out/power_flavours.txt]
