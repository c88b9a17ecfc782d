# PORT BUDGET REFERENCE
# The specification counts every port budget of a clock from one instant: the clock edge at the block's
# clock pin plus the mean insertion delay of the block's own edge-triggered registers on that clock, each
# register's arrival taken midway between its early and late arrival at the corner, with no derate on the
# instant itself (Vela-RPM specification, Clocks and modes, Port budget reference). The constraints reach
# that instant through a register near the mean (at_mean_arrival gives -reference_pin), and a timer then
# times that register's clock pin as a clock path with the derates: at SS its late arrival lies about 35
# ps after the mean and its early arrival as far before, and which of the two a check takes differs
# between timers. These procedures set every such port delay again against the clock's ideal edge, moved
# by the mean itself, so that a port path's slack is read against the specification's instant.
#
# port_reference_budgets ?ALL?
#   reads the session's constraints (write_sdc) and returns each port delay that names a reference pin (with
#   ALL, each port delay: for constraints read before the tree was marked built, which name none), as
#   {clock direction side port delay} in the session's time unit; fails on a port delay line that it can't
#   read.
# port_reference_mean CLOCK CORNER ?EXCLUDE?
#   returns {mean count}: the mean in the session's time unit over the registers of CLOCK, leaving out
#   macros, clock gates and each instance whose name matches a glob pattern of EXCLUDE (the slices' own
#   registers in a flat netlist).
# port_reference_set BUDGETS MAX_CORNER MIN_CORNER ?EXCLUDE?
#   sets each delay of BUDGETS against its clock's ideal edge: -max ones at MAX_CORNER's mean, -min ones
#   at MIN_CORNER's; returns {clock {max_mean min_mean registers}} for each clock.

proc port_reference_arrival { pin corner } {
  set scene [expr { [llength [sta::scenes]] > 1 ? [list -scene $corner] : {} }]
  with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
  if { [regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    return [list $clock [expr { ($early + $late) / 2.0 }]]
  }
  return {}
}

proc port_reference_mean { clock corner { exclude {} } } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    set name [get_full_name $cell]
    set skip 0
    foreach pattern $exclude {
      if { [string match $pattern $name] } {
        set skip 1
        break
      }
    }
    if { $skip } {
      continue
    }
    set found [port_reference_arrival $pin $corner]
    if { [llength $found] && [lindex $found 0] eq $clock } {
      set sum [expr { $sum + [lindex $found 1] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "port_reference_mean: no register of $clock has an arrival at $corner"
  }
  return [list [expr { $sum / $count }] $count]
}

proc port_reference_budgets { { all 0 } } {
  set file [file join [pwd] port_reference_[pid].sdc]
  write_sdc -digits 6 $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set budgets {}
  set clocks {}
  foreach line $lines {
    if { ![regexp {^set_(input|output)_delay } $line] || (!$all && ![string match "*-reference_pin*" $line]) } {
      continue
    }
    if { ![regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> \
          direction value clock] || [regexp -all {\s-(min|max)\s} $line] != 1 ||
         ![regexp {\[get_ports\s+(?:\{([^\}]+)\}|([^\s\{\}]+))\]\s*$} $line -> braced bare] } {
      error "port_reference_budgets: can't read '$line'"
    }
    set port [expr { $braced ne "" ? $braced : $bare }]
    set side [expr { [string match "* -max *" "$line "] ? "max" : "min" }]
    lappend budgets [list $clock $direction $side $port $value]
    dict set clocks $clock 1
  }
  if { ![llength $budgets] } {
    error "port_reference_budgets: no port delay names a reference pin"
  }
  # The file's time unit against the session's, from each clock's period: 1, or 1000 where the file is
  # in ns and the session in ps.
  set scales {}
  foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    set written ""
    foreach line $lines {
      if { [regexp "^create_clock -name \\{?$clock\\}? -period (\\S+)" $line -> written] } {
        break
      }
    }
    if { $written eq "" || $written <= 0 } {
      error "port_reference_budgets: write_sdc gives $clock no period"
    }
    set scale [expr { $period / $written }]
    set unit ""
    foreach candidate {0.001 1.0 1000.0} {
      if { abs($scale - $candidate) <= 1e-3 * $candidate } {
        set unit $candidate
      }
    }
    if { $unit eq "" } {
      error "port_reference_budgets: $clock has a period of $written in write_sdc and $period in the session"
    }
    lappend scales $unit
  }
  if { [llength [lsort -unique $scales]] != 1 } {
    error "port_reference_budgets: the clocks' periods give time units $scales"
  }
  set scale [lindex $scales 0]
  return [lmap budget $budgets { lreplace $budget 4 4 [expr { [lindex $budget 4] * $scale }] }]
}

proc port_reference_set { budgets max_corner min_corner { exclude {} } } {
  set means [dict create]
  foreach budget $budgets {
    lassign $budget clock direction side port value
    if { ![dict exists $means $clock] } {
      lassign [port_reference_mean $clock $max_corner $exclude] max_mean count
      lassign [port_reference_mean $clock $min_corner $exclude] min_mean
      dict set means $clock [list $max_mean $min_mean $count]
    }
    set mean [lindex [dict get $means $clock] [expr { $side eq "max" ? 0 : 1 }]]
    set delay [expr { $direction eq "input" ? $value + $mean : $value - $mean }]
    set_${direction}_delay $delay -clock $clock -$side [get_ports $port]
  }
  return $means
}
