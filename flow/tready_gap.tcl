# Setup slack of the worst m_axis_tready path, from the hand-off session's reading to sign-off's

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {GAP_ODB GAP_SPEF GAP_SDC GAP_SIGNOFF_SPEF GAP_SIGNOFF_SDC GAP_SIGNOFF_SLACKS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
set port_name m_axis_tready
if {[info exists ::env(GAP_PORT)]} {
  set port_name $::env(GAP_PORT)
}

source flow/read_handoff_corner.tcl
read_db $::env(GAP_ODB)
read_spef $::env(GAP_SPEF)

# Constraints of the hand-off session
# A driving cell cannot be taken off a port again, so the port is left out of
# the SDC's set_driving_cell here and gets the same driver after the first step.
rename set_driving_cell sdc_driving_cell
set held_driver {}
proc set_driving_cell {args} {
  set others {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] eq $::port_name} {
      lappend ::held_driver [lrange $args 0 end-1]
    } else {
      lappend others $port
    }
  }
  if {[llength $others]} {
    sdc_driving_cell {*}[lrange $args 0 end-1] $others
  }
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
# The SPEF is read again because the SDC's output load comes after it.
read_spef $::env(GAP_SPEF)

set port [get_ports $port_name]
if {$port eq ""} {
  fail "no port $port_name"
}
set worst [lindex [find_timing_paths -from $port -path_delay max] 0]
if {$worst eq ""} {
  fail "no setup path from $port_name"
}
set endpoint [get_property $worst endpoint]
set endpoint_name [get_full_name $endpoint]

# The port's input delays as the session holds them, with their reference pin
proc input_delays {} {
  set file [file tempfile name]
  close $file
  write_sdc -digits 6 $name
  set file [open $name]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port eq $::port_name} {
      lappend lines $line
    }
  }
  close $file
  file delete $name
  return $lines
}

proc reference_pin {} {
  foreach line [input_delays] {
    if {[regexp {\-max .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      return $pin
    }
  }
  fail "no -max input delay with a reference pin at $::port_name"
}

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival [get_pins $pin] -digits 3}
  if {![regexp {\(\S+ \^\) r [^:]+:(\S+)} $text -> late]} {
    fail "no rising clock arrival at $pin"
  }
  return $late
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

set rows {}
proc step {label} {
  set path [lindex [find_timing_paths -from $::port -to $::endpoint -path_delay max] 0]
  if {$path eq ""} {
    fail "no setup path from $::port_name to $::endpoint_name ($label)"
  }
  set pin [reference_pin]
  lappend ::rows [list $label [picoseconds [$path slack]] [late_arrival $pin] \
    [picoseconds [$path data_arrival_time]] [picoseconds [$path data_required_time]] $pin]
}

proc path_report {} {
  report_checks -from $::port -to $::endpoint -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 3
}

# Hand-off session
step "hand-off session, no driver on the port"
if {![llength $held_driver]} {
  fail "the SDC gives $port_name no driving cell"
}
foreach words $held_driver {
  set_driving_cell {*}$words $port
}
step "hand-off session"
path_report

# Sign-off's reference pin
set signoff_pin ""
set file [open $::env(GAP_SIGNOFF_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay .*-max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
      $line -> pin name] && $name eq $port_name} {
    set signoff_pin $pin
  }
}
close $file
if {$signoff_pin eq ""} {
  fail "$::env(GAP_SIGNOFF_SDC) has no reference pin for $port_name"
}
set session_pin [reference_pin]
set delays [input_delays]
set clocks {}
foreach line $delays {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] && $clock ni $clocks} {
    lappend clocks $clock
  }
}
# OpenSTA itself may crash some time after a delay with a reference pin is
# unset, which is why sign-off's helper refuses it there. The router's timer
# takes it.
foreach clock $clocks {
  unset_input_delay -clock $clock $port
}
foreach line $delays {
  eval [string map [list "\[get_pins {$session_pin}\]" "\[get_pins {$signoff_pin}\]"] $line]
}
step "sign-off's reference pin"

# Sign-off's extraction
read_spef $::env(GAP_SIGNOFF_SPEF)
step "sign-off's extraction"

# Sign-off's timer
# Inputs of one gate on one net are timed by a setting of the router's own,
# which the hook named by GAP_TIMER_HOOK holds.
if {[info exists ::env(GAP_TIMER_HOOK)] && $::env(GAP_TIMER_HOOK) ne ""} {
  source $::env(GAP_TIMER_HOOK)
  step "inputs on one net timed one by one"
} else {
  puts "not run: inputs on one net timed one by one (no GAP_TIMER_HOOK)"
}
path_report

# Sign-off's own figure, in ns in its facts file
set signoff_slack ""
set file [open $::env(GAP_SIGNOFF_SLACKS)]
foreach line [split [read $file] \n] {
  lassign [split $line \t] kind side role top value end start
  if {$kind eq "slack" && $side eq "max" && $end eq $endpoint_name && $start eq $port_name} {
    set signoff_slack [expr {$value * 1000}]
  }
}
close $file
if {$signoff_slack eq ""} {
  fail "$::env(GAP_SIGNOFF_SLACKS) has no setup slack from $port_name to $endpoint_name"
}

# Steps
puts ""
puts "Setup path from $port_name to $endpoint_name (ps)"
set format "%-42s %9s %9s %10s %10s %10s  %s"
puts [format $format step slack delta launch arrival required "reference pin"]
set previous ""
foreach row $rows {
  lassign $row label slack launch arrival required pin
  set delta ""
  if {$previous ne ""} {
    set delta [format %+.1f [expr {$slack - $previous}]]
  }
  puts [format $format $label [format %+.1f $slack] $delta [format %.1f $launch] [format %.1f $arrival] \
    [format %.1f $required] $pin]
  set previous $slack
}
set first [lindex $rows 1 1]
puts [format $format "sign-off" [format %+.1f $signoff_slack] "" "" "" "" ""]
puts "gap from the hand-off session to sign-off [format %+.1f [expr {$signoff_slack - $first}]] ps,\
  of which [format %+.1f [expr {$signoff_slack - $previous}]] ps is left after the last step"
