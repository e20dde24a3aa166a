# Hold repair with its margin as clock uncertainty

# At a margin of 0 or more the repair also pads endpoints that it judges
# narrow for coupling and variation, which the SDC's derates and uncertainty
# already cover. So the margin goes into the hold uncertainty, with one value
# for the registers and one for the SRAM clock pins, the repair aims just
# under 0, and the SDC's own uncertainty is set again afterwards. The
# router's own options for this come from a hook.
set hold_repair_options {}
if {$::env(HOLD_REPAIR_HOOK) ne ""} {
  source $::env(HOLD_REPAIR_HOOK)
}

proc repair_hold_margins {margin sram_margin} {
  set sdc [file join $::env(LAYOUT_DIR) hold_repair.sdc]
  write_sdc $sdc
  set stream [open $sdc]
  set uncertainty [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) (\S+)$} [read $stream]]
  close $stream
  file delete $sdc
  if {[llength $uncertainty] != 3 * [llength [all_clocks]]} {
    error "hold repair: hold uncertainty found for [expr {[llength $uncertainty] / 3}] of [llength [all_clocks]] clocks"
  }

  set sram_clocks [get_pins -quiet *u_macro/clk]
  if {[llength $sram_clocks] != 30} {
    error "hold repair: [llength $sram_clocks] SRAM clock pins found, 30 expected"
  }
  set largest 0
  foreach {line value clock} $uncertainty {
    set_clock_uncertainty -hold [expr {$value + $margin}] [get_clocks $clock]
    set largest [expr {max($largest, $value)}]
  }
  set_clock_uncertainty -hold [expr {$largest + $sram_margin}] $sram_clocks

  # Delay cells
  # The kit's hold buffers (HB*xp67) give about twice the delay of a BUFx2
  # for their area. The platform bars every *xp* cell, so they are freed for
  # the hold repair alone.
  set delay_cells [get_lib_cells -quiet $::env(HOLD_DELAY_CELLS)]
  if {[llength $::env(HOLD_DELAY_CELLS)] && ![llength $delay_cells]} {
    error "hold repair: no cell matches $::env(HOLD_DELAY_CELLS)"
  }
  if {[llength $delay_cells]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin -0.001 {*}$::hold_repair_options
  if {[llength $delay_cells]} {
    set_dont_use $delay_cells
  }

  unset_clock_uncertainty -hold $sram_clocks
  foreach {line value clock} $uncertainty {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
}
