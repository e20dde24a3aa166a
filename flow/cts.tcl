# Clock tree, timing repair at the slow and fast corners, legal placement

source flow/read_corners.tcl
set layout $::env(LAYOUT_DIR)
read_db $layout/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $tech_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_fanout 32 [current_design]

# Clock wires
# The platform's clock estimate of 51 ohm/um mixes the thin layers in. The
# tree is routed on M4 to M7, so it is estimated on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. They are taken off here and joined
# to the register tree after it is built.
# A macro behind its own clock gate stays on, since the builder balances the
# gate's branch, macro included, against the registers.
proc gated_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[gated_clock [$pin getNet]]} {
    continue
  }
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew $::env(CTS_MAX_SKEW)

# Leaf nets of a tree: nets behind its buffers that reach a register clock pin
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
}

# The row site at the spine's edge level with an SRAM pin, beside the macros of its wall
proc spine_point {block pin} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set gap [ord::microns_to_dbu 6.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {$y < [$macro yMin] || $y > [$macro yMax]} {
      continue
    }
    if {$x < $center && [$macro xMax] < $center} {
      set x [expr {max($x, [$macro xMax] + $gap)}]
    } elseif {$x >= $center && [$macro xMin] > $center} {
      set x [expr {min($x, [$macro xMin] - $gap)}]
    }
  }
  return [list $x $y]
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own at the spine's edge, fed from the parent
# net of the nearest leaf, so that no leaf carries the long wire to a macro
# pin behind the inner wall.
set sram_buffers {}
foreach {pin root} $sram_clocks {
  set name [[$pin getInst] getName]
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    $pin connect $root
    puts "sram clock $name on [$root getName]"
    continue
  }
  lassign [spine_point $block $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign [[leaf_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [leaf_driver $best]
  $pin connect [[$driver findITerm A] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  lappend sram_buffers $name [leaf_driver [$pin getNet]] $driver
}

# SRAM clock latency
# The wire over the inner macros still makes an outer SRAM late. Its buffer
# moves up the tree, one level at a time, until the SRAM is clocked within
# 20 ps of the registers on the leaf beside it.
foreach {name buffer leaf} $sram_buffers {
  set target [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set late [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $target}]
  for {set level 0} {$level < 4 && $late > 20} {incr level} {
    set lower_net [$input getNet]
    set upper [leaf_driver $lower_net]
    if {![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    estimate_parasitics -placement
    set was $late
    set late [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $target}]
    # A level can overshoot by more than it gains
    if {-$late > $was} {
      $input disconnect
      $input connect $lower_net
      set late $was
      break
    }
  }
  puts "sram clock $name [format %.1f $late] ps after its leaf, $level levels up"
}

# Small clocks
# The builder can leave a clock of ten registers or fewer without a tree, which
# sign-off does not accept, so such a clock gets one buffer at its port.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_root -net_name ${port}_tree
    puts "inserted a root buffer on $port"
  }
}
global_connect
detailed_placement

# Constraints after the tree
# Port budgets count from the registers' mean clock arrival once the tree is
# built. That arrival is taken when the SDC is read, so the wires are
# estimated first, and again after it for the SDC's output loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Repair at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS)
source flow/hold_repair.tcl
repair_hold_margins $::env(CTS_HOLD_MARGIN) $::env(CTS_SRAM_HOLD_MARGIN)

# Legal placement
global_connect
detailed_placement
check_placement -verbose

write_db $layout/4_cts_tree.odb

# Reports
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report $layout/4_cts
