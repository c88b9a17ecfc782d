# BARRED CELLS
# The stock floorplan step sizes cells before any barred list is set.
set_dont_use $::env(DONT_USE_CELLS)

# AREA OF THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[LRS]+)$} [$master getName] -> size flavour]} {
    set scan [$db findMaster SDFHx${size}_$flavour]
    set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# BANK COLUMN
set vector [$db findMaster fakeram_256x128]
set tag [$db findMaster fakeram_256x64]
set column_height [expr {([$vector getHeight] + [$tag getHeight]) / double($dbu)}]

# OUTLINE
# The utilization target counts macros, scan flops and taps over the core, so the
# stock -utilization, which sees only the cells of the netlist, is not used.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.270
set tap_area [expr {0.108 * $row_height}]
set tap_pitch 25.0
set margin $::env(CORE_MARGIN)
set used [expr {$macro_area + $cell_area + $scan_growth}]
set side [expr {sqrt($used / $target)}]
set taps [expr {($side / $row_height) * ($side / $tap_pitch + 2) * $tap_area}]
set core_area [expr {($used + $taps) / $target}]

# The bank columns need a few rows above and below them for the edge logic.
set height [expr {max(sqrt($core_area), $column_height + 10.0)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

# A speed grade keeps the base's outline, so that it drops into the same chip floorplan: SLICE_OUTLINE_LEF
# names the base's committed abstract, whose SIZE gives the die, and the core keeps the margin inside it.
if {[info exists ::env(SLICE_OUTLINE_LEF)]} {
  set stream [open $::env(SLICE_OUTLINE_LEF)]
  set found [regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $stream] -> lef_width lef_height]
  close $stream
  if {!$found} {
    error "floorplan: no SIZE in $::env(SLICE_OUTLINE_LEF)"
  }
  set width [expr {round(($lef_width - 2 * $margin) / $site_width) * $site_width}]
  set height [expr {round(($lef_height - 2 * $margin) / $row_height) * $row_height}]
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
set ::env(DIE_AREA) [list 0 0 $die_ux $die_uy]
set ::env(CORE_AREA) [list $core_lx $core_ly $core_ux $core_uy]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2, scan growth %.1f, taps %.1f, macros %.1f" \
  $cell_area $scan_growth $taps $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $width $height $die_ux $die_uy [expr {100.0 * ($used + $taps) / ($width * $height)}]]
