set failed {}
proc item {name passed detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend ::failed $name
  }
}

proc finish {} {
  if {[llength $::failed]} {
    puts "flat_timing: FAIL ([join $::failed {, }])"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# INPUTS
set corners {SS FF}
set missing {}
foreach name {FLAT_MODE FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC FLAT_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    lappend missing $name
  }
}
foreach corner $corners {
  foreach level {TOP SLICE STITCH} {
    set name FLAT_${level}_SPEF_$corner
    if {![info exists env($name)] || ![file readable $env($name)]} {
      lappend missing $name
    }
  }
  if {![info exists env(FLAT_LIBS_$corner)]} {
    lappend missing FLAT_LIBS_$corner
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC} {
  if {[info exists env($name)] && ![file readable $env($name)]} {
    lappend missing $env($name)
  }
}
if {[llength $missing]} {
  item read 0 "missing or unreadable: [join $missing {, }]"
  finish
}
set mode $env(FLAT_MODE)

# LIBRARIES AND NETLISTS
define_corners {*}$corners
if {[catch {
  foreach corner $corners {
    foreach lib $env(FLAT_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $env(FLAT_SLICE_NETLIST)
  read_verilog $env(FLAT_TOP_NETLIST)
  link_design rpm_top
} message]} {
  item read 0 "libraries or netlists: $message"
  finish
}
set slices [get_cells -quiet u_slice*]
item link [expr {[llength $slices] == 8}] \
  "rpm_top linked flat with [llength $slices] slices of 8, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Each slice takes the same extraction, placed under its instance name. Every read goes into the
# corner's own set, so none carries -name: a read with -name goes to a set that the corner does
# not time with, and the check below fails if any part is missing. A net that crosses a slice
# port keeps a single network, and only the part on its driver's side was timed, so the nets
# joined at each port (spef_stitch.py) are read last and replace both parts.
set reads {}
foreach corner $corners {
  lappend reads [list read_spef -corner $corner $env(FLAT_TOP_SPEF_$corner)]
  foreach slice $slices {
    lappend reads [list read_spef -corner $corner -path [get_full_name $slice] \
      $env(FLAT_SLICE_SPEF_$corner)]
  }
  lappend reads [list read_spef -corner $corner $env(FLAT_STITCH_SPEF_$corner)]
}
set warnings 0
set first ""
foreach command $reads {
  set result [with_output_to_variable text $command]
  if {$result ne "1"} {
    item parasitics 0 "[lrange $command 0 end-1] [lindex $command end]: $result"
    finish
  }
  set count [regexp -all -line {^Warning} $text]
  if {$count && $first eq ""} {
    set first "[lindex $command end]: [lindex [split [string trim $text] \n] 0]"
  }
  incr warnings $count
}

# A driver with no load (an unread carry output, a buffer on an unused input) has no wire to
# extract, so only loaded nets count.
set loaded 0
set unloaded 0
set partial 0
set example ""
foreach corner $corners {
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> listed] ||
      ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $annotation -> partly]} {
    item parasitics 0 "report_parasitic_annotation gave no count at $corner"
    finish
  }
  incr partial $partly
  set counted 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    incr counted
    if {$loads} {
      incr loaded
      if {$example eq ""} {
        set example ", first $name at $corner"
      }
    } else {
      incr unloaded
    }
  }
  if {$counted < $listed} {
    incr loaded [expr {$listed - $counted}]
  }
}

# WIRE CAPACITANCE
# The annotation count only says that a net has parasitics in the named set, so every net of
# every SPEF is also looked up in the design and its wire capacitance, as each corner times it,
# must reach the file's total. Only a shortfall is judged, so a net annotated twice would pass.
proc spef_caps {file} {
  set channel [open $file r]
  set names [dict create]
  set caps [dict create]
  set scale ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set units {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6}
      if {![dict exists $units [string toupper $unit]]} {
        close $channel
        error "unknown capacitance unit '$unit'"
      }
      set scale [expr {$value * [dict get $units [string toupper $unit]]}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      if {$scale eq ""} {
        close $channel
        error "*D_NET before *C_UNIT"
      }
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      } elseif {[string match {\**} $net]} {
        close $channel
        error "net $net not in the name map"
      }
      dict set caps [regsub -all {\\(.)} $net {\1}] [expr {[lindex [split $total :] 0] * $scale}]
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } else {
      set section ""
    }
  }
  close $channel
  if {![dict size $caps]} {
    error "no *D_NET found"
  }
  return $caps
}

set levels [list {} TOP]
foreach slice $slices {
  lappend levels "[get_full_name $slice]/" SLICE
}
lappend levels {} STITCH
set files [dict create]
set checked 0
set unresolved 0
set short 0
set shortfall ""
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {prefix level} $levels {
    set file $env(FLAT_${level}_SPEF_$corner)
    if {![dict exists $files $file]} {
      if {[catch {dict set files $file [spef_caps $file]} message]} {
        item parasitics 0 "$file: $message"
        finish
      }
    }
    dict for {name total} [dict get $files $file] {
      incr checked
      set net [sta::find_net $prefix$name]
      if {$net eq "NULL"} {
        incr unresolved
        if {$shortfall eq ""} {
          set shortfall ", first $prefix$name not found"
        }
        continue
      }
      foreach min_max {min max} {
        set wire [$net wire_capacitance $scene $min_max]
        if {$wire < 0.995 * $total - 1e-17} {
          incr short
          set line [format "%s %.2f fF of %.2f fF at %s %s" \
            $prefix$name [expr {$wire * 1e15}] [expr {$total * 1e15}] $corner $min_max]
          puts "short wire cap: $line"
          if {$shortfall eq ""} {
            set shortfall ", first $line"
          }
          break
        }
      }
    }
  }
}

item parasitics [expr {$warnings == 0 && $loaded == 0 && $partial == 0 && $checked > 0 &&
                       $unresolved == 0 && $short == 0}] \
  [format "%d SPEF reads with %d warnings%s, %d loaded drivers unannotated%s, %d partly, %d without a load left out, %d of %d SPEF nets short of their wire cap or not found%s" \
    [llength $reads] $warnings [expr {$first ne "" ? " (first $first)" : ""}] $loaded $example $partial $unloaded \
    [expr {$short + $unresolved}] $checked $shortfall]

# CONSTRAINTS
# The SDC gives the port budgets against a register near the tree's mean arrival, so it is read after the
# tree is marked built, as in the layout flow. Each port delay is then set again against the mean clock
# arrival of the top's own registers at the corner that is timed (scripts/port_reference.tcl), the
# specification's reference: flat, the slices' registers are left out of that mean, as they are from the
# top's at sign-off, where the slices are hard blocks.
set ::clock_tree_built 1
if {[catch {read_sdc $env(FLAT_SDC)} message]} {
  item constraints 0 "read_sdc $env(FLAT_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
source [file join [file dirname [info script]] port_reference.tcl]
if {[catch {port_reference_budgets} budgets]} {
  item constraints 0 "port budgets: $budgets"
  finish
}
item constraints [expr {[llength $clocks] > 0}] \
  "$env(FLAT_SDC), clocks [join $clocks {, }], propagated; [llength $budgets] port delays against their clocks' mean arrival"

# SLACK
# Paths between registers and macros, and port paths against their budgets, each judged at every corner.
proc is_port { pin } {
  return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

# A lockup latch's input borrows time, so its slack reads 0 and hides the paths behind it.
proc is_latch { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {$cell ne "" && [string match {D[HL]Lx*} [get_property $cell ref_name]]}]
}

proc slack_of { path } {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# FLAT_TRACE_SETUP and FLAT_TRACE_HOLD name ports whose worst path is written out in full at each corner.
set traces [dict create setup {} hold {}]
foreach {check name} {setup FLAT_TRACE_SETUP hold FLAT_TRACE_HOLD} {
  if {[info exists env($name)]} {
    dict set traces $check $env($name)
  }
}

set report [open $env(FLAT_REPORT) w]
foreach corner $corners {
  if {[catch {port_reference_set $budgets $corner $corner {u_slice*/*}} means]} {
    item ports_$corner 0 "port budgets at $corner: $means"
    continue
  }
  dict for {clock figures} $means {
    puts $report [format "# mean %s %s %.1f" $corner $clock [lindex $figures 0]]
    puts [format "note %s: port budgets of %s against its mean arrival %.1f ps over %d registers of the top" \
      $corner $clock [lindex $figures 0] [lindex $figures 2]]
  }
  foreach {check delay} {setup max hold min} {
    set name ${check}_${mode}_$corner
    # The worst paths between registers and macros: the first of the worst paths to each endpoint that
    # neither starts nor ends at a port.
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 20000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set edge_worst ""
    foreach path $paths {
      if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} {
        continue
      }
      if {$worst eq ""} {
        set worst $path
      }
      if {$check eq "hold" || ![is_latch [get_property $path endpoint]]} {
        set edge_worst $path
        break
      }
    }
    # Port paths are searched on their own: among the worst paths of the whole design, which the search
    # above cuts at 20,000 endpoints, the port paths of the core clock can all lie beyond the cut.
    set port_worst ""
    foreach through [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
      foreach path [find_timing_paths {*}$through -corner $corner -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -sort_by_slack] {
        set slack [slack_of $path]
        if {$slack ne "" && ($port_worst eq "" || $slack < [get_property $port_worst slack])} {
          set port_worst $path
        }
        break
      }
    }
    foreach {label path what} [list $name $worst "between registers" ports_$name $port_worst "at a port"] {
      if {$path eq ""} {
        item $label 0 "no constrained path $what found"
        continue
      }
      set slack [slack_of $path]
      if {$slack eq ""} {
        item $label 0 "unreadable slack '[get_property $path slack]'"
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      item $label [expr {$slack >= 0}] [format "worst slack %.1f ps from %s to %s" $slack $start $end]
      with_output_to_variable text [list report_checks -corner $corner -path_delay $delay \
        -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
      puts $report "# $label\n$text"
    }
    if {$edge_worst ne "" && $edge_worst ne $worst} {
      puts [format "note %s: worst to an edge-triggered register or macro %.1f ps from %s to %s" $name \
        [get_property $edge_worst slack] [get_full_name [get_property $edge_worst startpoint]] \
        [get_full_name [get_property $edge_worst endpoint]]]
    }
    foreach port [dict get $traces $check] {
      set object [get_ports $port]
      set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
      with_output_to_variable text [list report_checks -corner $corner -path_delay $delay $side $object \
        -format full_clock_expanded -fields {slew cap} -digits 1]
      puts $report "# trace ${check}_${mode}_$corner $port\n$text"
    }
  }
}
close $report
finish
