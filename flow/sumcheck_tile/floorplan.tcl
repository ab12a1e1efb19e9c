# Tile outline

source $::env(SCAN_SWAP_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the scan netlist's cell area, without the temporary scan input tie
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getName] eq "scan_in_tie"} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Find the placement grid
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the core at the target utilization and aspect ratio, rounded up to whole sites and rows
set core_area [expr {$cell_area * 100.0 / $::env(OUTLINE_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(OUTLINE_ASPECT_RATIO))}]
set height [expr {$width * $::env(OUTLINE_ASPECT_RATIO)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Keep a margin of whole sites and rows for the pins
set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

utl::info FLW 910 [format "Cell area %.1f um2, core %.3f x %.3f um (%.1f%% utilization), die %s" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}] $::env(DIE_AREA)]
