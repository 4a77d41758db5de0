# Scan flops and core size

# Swap in scan flops
# The kit's scan_replace crashes once the power grid exists, so it runs here.
remove_buffers
scan_replace

# Measure cells and macros
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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

# Size the core for the final cell area, after the tree, repair and spares
set final_cell_area [expr {$cell_area * (1.0 + $::env(GROWTH_AFTER_SYNTHESIS) + $::env(SPARE_SHARE))}]
set core_area [expr {($final_cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set width [expr {sqrt($core_area * $::env(TARGET_ASPECT))}]

# Snap to the site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($core_area / $width / $row_height) * $row_height}]

# Die and core boxes, with the core on the site and row grid
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "Core size: cells %.0f um2 after scan, %.0f um2 projected, macros %.0f um2" $cell_area $final_cell_area $macro_area]
puts [format "Core size: %.2f x %.2f um (aspect %.3f), utilization %.1f%% projected, %.1f%% now" \
  $width $height [expr {$width / $height}] \
  [expr {100.0 * ($final_cell_area + $macro_area) / ($width * $height)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Keep the registers that revision A1 reads
# Nothing in revision A0 reads the threshold copy, the mapper's reliability or the saturation pulses, so the
# floorplan's dead-logic pass would remove them despite their keep attribute. They stay dont_touch until the macros are placed.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {(copy_threshold|u_mapper\.reliability|saturation)\S*\$_DFF} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept registers: $kept for revision A1"
