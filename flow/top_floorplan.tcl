# ------------------------------------------------------------------------------
# top_floorplan.tcl   Partition row, knot SRAMs and channel keep-outs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]

set partition   [[ord::get_db] findMaster rip_part]
set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

# Macro corners go on the 48 nm grid of the M4 and M5 tracks, so that the
# partition pins of both orientations land on the top tracks. Channels are
# rounded down, so that none exceeds 12 um.
set channel 12.0
set grid    0.048

proc grid_floor {value} {
    global grid
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc grid_ceil {value} {
    global grid
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# ------------------------------------------------------------------ partitions
# West to east: west channel, u_part0, u_part1, centre, u_part2, u_part3. The
# eastern pair is mirrored, so that every partition turns its pose and request
# pins towards the centre. The placer shifts a mirrored partition east by up
# to one grid step to bring its pins onto the top tracks, so the eastern pair
# is placed from the east with one step to spare, and every edge below is read
# back from the placed instance.
proc place_partition {name x y orientation} {
    global block dbu
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    expr {double([[[$block findInst $name] getBBox] xMin]) / $dbu}
}

set part_bottom [grid_floor $channel]
set part_top    [expr {$part_bottom + $part_height}]

set x0 [place_partition u_part0 [grid_floor $channel] $part_bottom R0]
set x1 [place_partition u_part1 [grid_floor [expr {$x0 + $part_width + $channel}]] $part_bottom R0]
set x3 [place_partition u_part3 [grid_floor [expr {$core_right - $part_width - $grid}]] $part_bottom MY]
set x2 [place_partition u_part2 [grid_ceil [expr {$x3 - $channel - $part_width}]] $part_bottom MY]

set centre_left  [expr {$x1 + $part_width + $channel}]
set centre_right [expr {$x2 - $channel}]

# ------------------------------------------------------------------ knot SRAMs
# The knot SRAMs stand in a row under the north channel, where the knot stream
# arrives, with the spline logic in the gaps between and below them. Their pins
# (west edge, M4) face that logic: the quaternion and delta SRAMs are mirrored
# and face east, and the position SRAM faces west into the delta SRAM's gap.
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_bottom [grid_floor [expr {$part_top - $sram_height}]]

set edge_gap 4.0
set sram_gap [expr {($centre_right - $centre_left - 2 * $edge_gap - 3 * $sram_width) / 2.0}]

set sram_x [expr {$centre_left + $edge_gap}]
foreach {field orientation} {quat MY delta MY pos R0} {
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $sram && [string match "u_knot_store/u_${field}_ram/*" [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $sram_x $sram_bottom] -orientation $orientation
        }
    }
    set sram_x [expr {$sram_x + $sram_width + $sram_gap}]
}

# ------------------------------------------------------------------ placement status
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------ channels
# The channels between blocks carry wires and repeaters, so the global placer
# keeps logic out of them. The keep-outs are soft, because the row-end and tap
# cells there are fixed. The west channel stays open for the port buffers and
# the reset synchronizers.
set channel_edges [list \
    [expr {$x0 + $part_width}] $x1 \
    [expr {$x1 + $part_width}] $centre_left \
    $centre_right $x2 \
    [expr {$x2 + $part_width}] $x3]
foreach {left right} $channel_edges {
    create_blockage -soft -region [list $left $part_bottom $right $part_top]
}

# ------------------------------------------------------------------ report
puts [format "%-24s %9.3f %9.3f %9.3f %9.3f" "partition x (um)" $x0 $x1 $x2 $x3]
puts [format "%-24s %9.3f to %.3f"  "partition y (um)" $part_bottom $part_top]
puts [format "%-24s %9.3f to %.3f"  "centre x (um)"    $centre_left $centre_right]
puts [format "%-24s %9.3f"          "centre width (um)" [expr {$centre_right - $centre_left}]]
foreach {left right} $channel_edges {
    puts [format "%-24s %9.3f"      "channel (um)"     [expr {$right - $left}]]
}
