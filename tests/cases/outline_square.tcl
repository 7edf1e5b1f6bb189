# Outline of the wrong shape and size

read_db $::env(CHECK_GOOD_ODB)
set block [ord::get_db_block]

# Redraw the rows as a 2:1 core at about 45% utilization
set site [[lindex [$block getRows] 0] getSite]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area [expr {double([$core dx]) * [$core dy] * 52 / 45}]
set width [expr {int(sqrt($area * 2) / [$site getWidth]) * [$site getWidth]}]
set height [expr {int($width / 2 / [$site getHeight]) * [$site getHeight]}]
set margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
$block setDieArea [odb::Rect x 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
$block setCoreArea [odb::Rect x $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
for {set index 0} {$index * [$site getHeight] < $height} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_$index $site $margin [expr {$margin + $index * [$site getHeight]}] $orient HORIZONTAL [expr {$width / [$site getWidth]}] [$site getWidth]
}
puts "outline_square: core [expr {double($width) / $units}] x [expr {double($height) / $units}] um"

write_db $::env(CHECK_BAD_ODB)
