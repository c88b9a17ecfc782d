# The report of the traced port paths, shared by the sessions that trace them (port_trace.tcl in the
# layout timer, port_trace_sta.tcl in the timer that the sign-off runs). The session has read the
# layout, its parasitics and the revision's functional constraints. Set before sourcing:
# trace_max_corner and trace_min_corner (the corners of setup and of hold), trace_file (the report's
# name), trace_reading (a line on how the port delays are read), and the environment's TRACE_OUT,
# TRACE_SETUP and TRACE_HOLD (see port_trace.tcl).
set report [open $::env(TRACE_OUT)/$trace_file w]
puts $report "# port paths of $::env(TRACE_OUT): setup at $trace_max_corner, hold at $trace_min_corner"
puts $report "# port delays: $trace_reading"

# REFERENCE
# The register that at_mean_arrival picks in this session, its early and late arrival, and the mean
# arrival at each corner, as the constraints' helper and as scripts/port_reference.tcl count it.
set words [at_mean_arrival clk]
set reference [lindex $words [expr { [lsearch $words -reference_pin] + 1 }]]
if { $reference ne "" } {
  puts $report "reference register: [get_full_name $reference]"
}
foreach corner [lsort -unique [list $trace_max_corner $trace_min_corner]] {
  puts $report [format "mean clock arrival at %s: %.1f ps (constraints' helper), %.1f ps over %d registers (port_reference)" \
    $corner [mean_clock_arrival clk $corner] {*}[port_reference_mean clk $corner]]
  if { $reference ne "" } {
    set scene [expr { [llength [sta::scenes]] > 1 ? [list -scene $corner] : {} }]
    with_output_to_variable text [list report_arrival {*}$scene -digits 1 $reference]
    puts $report "reference register's clock arrival at $corner, early:late\n$text"
  }
}

# WORST BY GROUP
# The worst setup slack at the setup corner and hold slack at the hold corner of each group of ports.
set trace_groups [list \
  "lookup inputs" -from {lk_req_valid* lk_req_addr* lk_req_id*} \
  "lookup outputs" -to {lk_req_ready* lk_rsp_valid* lk_rsp_id* lk_rsp_present*} \
  "channel inputs" -from {dc_note_valid dc_note_fill dc_note_addr* dc_inv_credit} \
  "channel outputs" -to {dc_note_credit dc_inv_valid dc_inv_addr*} \
  "APB inputs" -from {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
  "APB outputs" -to {apb_prdata* apb_pready apb_pslverr}]
foreach {group side ports} $trace_groups {
  set line "worst $group:"
  foreach {delay corner} [list max $trace_max_corner min $trace_min_corner] {
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set slack [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
    set name [expr { [llength $paths] ? [get_full_name [get_property [lindex $paths 0] [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]] : "-" }]
    append line [format " %s %s ps (%s)" [expr { $delay eq "max" ? "setup" : "hold" }] $slack $name]
  }
  puts $report $line
}

proc trace_path { report title args } {
  with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -fields {slew cap} -digits 1]
  puts $report "## $title\n$text"
}

set trace_lookup_in [get_ports {lk_req_valid* lk_req_addr* lk_req_id*}]
set trace_ports_in [get_ports {lk_req_valid* lk_req_addr* lk_req_id* dc_note_valid dc_note_fill dc_note_addr* dc_inv_credit}]
foreach {names delay corner check} [list $::env(TRACE_SETUP) max $trace_max_corner setup \
    $::env(TRACE_HOLD) min $trace_min_corner hold] {
  foreach name $names {
    switch -- $name {
      worst-lookup-input { set through [list -from $trace_lookup_in] }
      worst-input { set through [list -from $trace_ports_in] }
      default {
        set port [get_ports $name]
        set through [list [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }] $port]
      }
    }
    trace_path $report "$check, $corner: $name" {*}$through -path_delay $delay -scenes $corner
  }
}
close $report
