# ------------------------------------------------------------------------------
# top_die.tcl   Top die and core from the partition size
# ------------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster rip_part]
set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

# ------------------------------------------------------------------ outline
# The floorplan slot is a 6:1 rectangle. Channels of 12 um run along the north
# and south edges, on the west side and between blocks, so the partition
# height sets the die and the centre takes what the row leaves. The west
# channel is counted from the die edge, the east end keeps the core margin.
set channel      12.0
set aspect_ratio 6.0
set core_margin  1.08
set die_height   [expr {$part_height + 2 * $channel}]
set die_width    [expr {$aspect_ratio * $die_height}]
set centre_width [expr {$die_width - $core_margin - 5 * $channel - 4 * $part_width}]

# ------------------------------------------------------------------ centre
# Top cells and knot SRAMs as synthesized, over the centre between the
# partition rows.
set top_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "rip_part"} {
        set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set centre_utilization [expr {$top_area / ($centre_width * $part_height)}]

# ------------------------------------------------------------------ outline check
# Above this utilization the centre is too full to route its spline unit,
# and the row would have to grow. The die is never widened here: a row that
# needs more than 1 % over the 6:1 width stops the flow.
set max_centre_utilization 0.60
set needed_centre [expr {max($centre_width, $top_area / $max_centre_utilization / $part_height)}]
set needed_width  [expr {$core_margin + 5 * $channel + 4 * $part_width + $needed_centre}]
set needed_ratio  [expr {$needed_width / $die_height}]

puts [format "%-34s %9.3f x %.3f" "partition (um)"                $part_width $part_height]
puts [format "%-34s %9.1f"        "top cells and SRAMs (um2)"     $top_area]
puts [format "%-34s %9.3f"        "centre width (um)"             $centre_width]
puts [format "%-34s %9.1f"        "centre utilization (%)"        [expr {100 * $centre_utilization}]]
puts [format "%-34s %9.3f x %.3f" "die (um)"                      $die_width $die_height]
puts [format "%-34s %9.3f"        "aspect ratio of the row needed" $needed_ratio]

if {$centre_width <= 0 || abs($needed_ratio / $aspect_ratio - 1.0) > 0.01} {
    error [format "top_die: the row needs %.1f um, an aspect ratio of %.3f against %.1f:1" \
        $needed_width $needed_ratio $aspect_ratio]
}

# ------------------------------------------------------------------ die and core
# The core keeps four rows from each die edge. Floorplan initialization snaps
# its corners onto the site grid.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "%-34s %s" "core (um)" $::env(CORE_AREA)]
