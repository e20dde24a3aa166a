# Scan chains by location: chains 0 to 14 on clk, chain 15 on ring_clk

source flow/scan_order.tcl
set block [ord::get_db_block]
set main_chains 15

# The port behind a clock net, through clock gates and buffers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A" || $next eq ""} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock gate behind a clock net, through buffers, or none
proc clock_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] has its clock from '$root'"
  }
  dict lappend domains $root $inst
}

# Clock gate groups
# Neighbours on a chain behind different clock gates see the skew between the
# gated branches, which the hold repair then pads at SI. The clk flops are
# grouped by the gate behind them (or none), each group is walked along its own
# serpentine, and the groups follow one another from north to south by their
# mean height, so a chain changes branch only where one group ends.
set groups [dict create]
foreach flop [dict get $domains clk] {
  dict lappend groups [clock_gate [[$flop findITerm CLK] getNet]] $flop
}
set keyed {}
dict for {gate flops} $groups {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [$flop getLocation] 1]
  }
  lappend keyed [list [expr {-$sum / [llength $flops]}] $gate]
}
set main {}
foreach entry [lsort -integer -index 0 $keyed] {
  set gate [lindex $entry 1]
  set flops [dict get $groups $gate]
  puts "scan group [expr {$gate eq "" ? "ungated" : $gate}]: [llength $flops] flops"
  lappend main {*}[serpentine $flops]
}

# Chains
set chains {}
set count [llength $main]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set first [expr {$chain * $count / $main_chains}]
  set last [expr {($chain + 1) * $count / $main_chains - 1}]
  lappend chains [lrange $main $first $last]
}
lappend chains [serpentine [dict get $domains ring_clk]]

# Stitching
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set tie_drivers {}
set chain 0
foreach flops $chains {
  set flops [safe_end $flops]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [$port getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $input
  }
  set previous $input
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port keeps its own net, behind a buffer, in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $output
  }
  foreach iterm [$output getITerms] {
    lappend tie_drivers [$iterm getInst]
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output

  set clock [expr {$chain < $main_chains ? "clk" : "ring_clk"}]
  puts $report "chain $chain clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  incr chain
}
close $report

# Constant drivers that fed the scan outputs and now drive nothing
set removed 0
while {[llength $tie_drivers] > 0} {
  set next {}
  foreach inst [lsort -unique $tie_drivers] {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set tie_drivers $next
}

puts "scan stitch: [llength $chains] chains, [llength [dict get $domains clk]] flops on clk,\
  [llength [dict get $domains ring_clk]] on ring_clk, $removed constant drivers removed"
