# Port delays of one mode's constraints on a routed top revision, with the slow, typical and fast corners
# loaded together.
# HS_STEP resolve reads the constraints as signed off, which take each clock's reference pin from the
# sign-off's helper (at_mean_arrival), and writes that pin for each clock to HS_PINS.
# HS_STEP check reads a hand-off copy in a session where no file but the copy itself can be sourced, so
# a copy that needs the helper fails here, as it would for a chip team without it. It also checks that
# each reference pin lies within HS_LIMIT_PS of its clock's mean register arrival at every corner.
# Both steps write every port delay as the timer holds it to HS_DELAYS, for scripts/handoff_sdc.py.
# Inputs (environment): HS_STEP, HS_DB, HS_LIBS_SLOW, HS_LIBS_TYPICAL, HS_LIBS_FAST, HS_SPEF_SLOW,
# HS_SPEF_TYPICAL, HS_SPEF_FAST, HS_SDC, HS_CLOCKS, HS_DELAYS, HS_PINS (resolve), HS_LIMIT_PS (check).
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HS_SPEF_[string toupper $corner])
}

source scripts/port_reference.tcl

# CONSTRAINTS
set ::handoff_sdc_file [file normalize $::env(HS_SDC)]
if {$::env(HS_STEP) eq "check"} {
  rename source handoff_source
  proc source {args} {
    set name [file normalize [lindex $args end]]
    if {$name ne $::handoff_sdc_file} {
      error "handoff_sdc: the constraints source $name, which is not part of the hand-off"
    }
    uplevel 1 [list handoff_source {*}$args]
  }
}
set ::clock_tree_built 1
read_sdc $::handoff_sdc_file
set_propagated_clock [all_clocks]

# PORT DELAYS
set written [file rootname $::env(HS_DELAYS)].write_sdc
write_sdc -digits 4 $written
set handle [open $written]
set lines [lsearch -all -inline -regexp [split [read $handle] \n] {^set_(input|output)_delay }]
close $handle
if {![llength $lines]} {
  error "handoff_sdc: $::handoff_sdc_file gives no port delay"
}
set handle [open $::env(HS_DELAYS) w]
puts $handle [join [lsort $lines] \n]
close $handle

# REFERENCE PINS
set pins {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set pins $clock $pin
  }
}
foreach clock $::env(HS_CLOCKS) {
  if {![dict exists $pins $clock]} {
    error "handoff_sdc: no port delay of $clock names a reference pin"
  }
}
if {$::env(HS_STEP) eq "resolve"} {
  set handle [open $::env(HS_PINS) w]
  dict for {clock pin} $pins {
    puts $handle "$clock $pin"
  }
  close $handle
} else {
  set worst 0
  dict for {clock pin} $pins {
    foreach corner $corners {
      set mean [lindex [port_reference_mean $clock $corner] 0]
      set found [port_reference_arrival [get_pins $pin] $corner]
      if {![llength $found]} {
        error "handoff_sdc: no arrival of $clock at $pin at $corner"
      }
      set gap [expr {[lindex $found 1] - $mean}]
      puts [format "reference %s %s %s: %.2f ps from the mean %.1f ps" $clock $pin $corner $gap $mean]
      if {abs($gap) > $::env(HS_LIMIT_PS)} {
        puts "FAIL reference $clock $corner: $pin is [format %.2f $gap] ps from the mean, over $::env(HS_LIMIT_PS) ps"
        set worst 1
      }
    }
  }
  if {$worst} {
    error "handoff_sdc: a reference pin is off its clock's mean"
  }
}
