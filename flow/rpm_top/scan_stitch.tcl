# TOP CHAINS
# Chain k runs from scan_in[k] through chain k mod 2 of slice k / 2, then through the top's own scan flops
# nearest that slice, to the gate beside scan_out[k]. The APB clock's flops close chain 0. A lockup latch
# stands wherever a chain leaves a clock tree: out of each slice, and from the clk tree to the apb_pclk tree.
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set ::band [expr {round(8.1 * [$block getDbUnitsPerMicron])}]

proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of 8.1 um, walked away from the start row, each band turned against the last.
proc serpentine { flops start_y first_order } {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {abs([lindex $flop 1] - $start_y) / $::band}] $flop
  }
  set ordered {}
  set order $first_order
  foreach key [lsort -integer [dict keys $bands]] {
    lappend ordered {*}[lmap flop [lsort -integer $order -index 0 [dict get $bands $key]] {lindex $flop 2}]
    set order [expr {$order eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# SLICES
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    utl::error FLW 730 "u_slice$index is missing"
  }
  lappend slices $inst
}
set row_split [expr {([lindex [centre [lindex $slices 0]] 1] + [lindex [centre [lindex $slices 4]] 1]) / 2}]
set column_x [lmap inst [lrange $slices 0 3] {lindex [centre $inst] 0}]

# SYNCHRONISERS
# A first stage feeds its second stage and nothing else, so the second follows it on the chain.
# Instance names keep the netlist's escaped brackets.
proc second_stage { name } {
  foreach {first second} {{.stage\[0\]} {.stage\[1\]}} {
    if {[string first $first $name] >= 0} {
      return [string map [list $first $second] $name]
    }
  }
  return ""
}

proc is_second_stage { name } {
  return [expr {[string first {.stage\[1\]} $name] >= 0}]
}

proc pair_stages { order } {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    set second [second_stage [$inst getName]]
    if {$second ne ""} {
      set found [$::block findInst $second]
      if {$found eq "NULL"} {
        utl::error FLW 732 "no second stage $second"
      }
      lappend paired $found
    }
  }
  return $paired
}

# FLOPS BY CLOCK TREE
set enable [[$block findBTerm scan_en] getNet]
set core {}
set apb {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SE] connect $enable
  if {[is_second_stage [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  switch -glob -- [clock_source $inst] {
    u_core_clock_mux.* { lappend core [list $x $y $inst] }
    u_apb_clock_mux.* { lappend apb [list $x $y $inst] }
    default { utl::error FLW 731 "[$inst getName] is clocked by neither clock mux" }
  }
}

# Each core flop joins the slice of its row and nearest column, and the chain of its half of that slice.
set groups [dict create]
foreach flop $core {
  lassign $flop x y
  set row [expr {$y >= $row_split ? 0 : 1}]
  set column 0
  set best {}
  foreach centre_x $column_x index {0 1 2 3} {
    set distance [expr {abs($x - $centre_x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set column $index
    }
  }
  set chain [expr {2 * (4 * $row + $column) + ($x < [lindex $column_x $column] ? 0 : 1)}]
  dict lappend groups $chain $flop
}

# STITCH
proc net_of { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# The latch is open while the launching tree's clock is low, so the next tree's flops take the bit half a
# cycle after it was launched.
proc lockup { name source clock location } {
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $source
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set core_clock [[[lindex [lindex $core 0] 2] findITerm CLK] getNet]
set lengths {}
set apb_count 0
set latches 0
for {set chain 0} {$chain < 16} {incr chain} {
  set slice [lindex $slices [expr {$chain / 2}]]
  set slice_out [[$slice findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  set gates [lmap iterm [$slice_out getITerms] {
    if {[$iterm getInst] eq $slice || ![$iterm isInputSignal]} { continue }
    set iterm
  }]
  if {[llength $gates] != 1} {
    utl::error FLW 733 "scan_out\[$chain\] of the slice reaches [llength $gates] gate inputs, not 1"
  }

  set members [expr {[dict exists $groups $chain] ? [dict get $groups $chain] : {}}]
  set start_y [[$slice getBBox] yMax]
  set first_order [expr {$chain % 2 == 0 ? "-decreasing" : "-increasing"}]
  set order [pair_stages [serpentine $members $start_y $first_order]]

  set source $slice_out
  if {[llength $order]} {
    set first [[lindex $order 0] getBBox]
    set source [lockup u_scan_lockup$chain $source $core_clock [list [$first xMin] [$first yMin]]]
    incr latches
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [net_of $inst QN]
  }

  # APB FLOPS
  if {$chain == 0 && [llength $apb]} {
    set apb_order [serpentine $apb [tcl::mathfunc::max {*}[lmap flop $apb {lindex $flop 1}]] -increasing]
    # The latch feeds no synchroniser's first stage.
    set lead [lsearch -exact [lmap inst $apb_order {expr {[second_stage [$inst getName]] eq ""}}] 1]
    set apb_order [pair_stages [concat [lindex $apb_order $lead] [lreplace $apb_order $lead $lead]]]
    set first [[lindex $apb_order 0] getBBox]
    set source [lockup u_scan_lockup_apb $source $core_clock [list [$first xMin] [$first yMin]]]
    incr latches
    foreach inst $apb_order {
      [$inst findITerm SI] connect $source
      set source [net_of $inst QN]
    }
    lappend order {*}$apb_order
    set apb_count [llength $apb_order]
  }

  [lindex $gates 0] connect $source
  lappend lengths [llength $order]
}
global_connect
utl::info FLW 734 "Top scan flops on chains 0 to 15: [join $lengths { }], $apb_count of them on the APB clock at the end of chain 0; $latches lockup latches"
