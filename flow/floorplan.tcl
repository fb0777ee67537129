# Core and die outline from the synthesized netlist

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the target utilization, width = aspect x height
set utilization [expr {$::env(SSI_UTILIZATION) / 100.0}]
set aspect $::env(SSI_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]

# Whole sites and rows, measured from a margin that is itself on both grids
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set margin $::env(SSI_CORE_MARGIN)
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, %.0f%% utilization" \
  $cell_area $macro_area $::env(SSI_UTILIZATION)]
puts [format "Floorplan: core %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height [expr {$core_width / $core_height}]]

# A frozen outline in DIE_AREA and CORE_AREA wins over the computed one.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Floorplan: frozen outline, die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
  puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
}
