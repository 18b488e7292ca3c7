# ------------------------------------------------------------------------------
# part_macros.tcl   Bank row, FIFO and their keep-outs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Macro corners lie on this grid: two sites across, and in height both a row
# boundary and an M4 track, so that every macro pin meets a routing track.
set grid_x 0.108
set grid_y 2.16
set halo   2.16

proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc keep_out {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------ bank row
# Eight banks along the south edge in four pairs. The west bank of a pair is
# mirrored (MY) so that both banks' pins face each other across a pin channel.
# The pairs stand back to back, with a wider gap in the middle where the image
# pins leave, and all channels keep out standard cells.
set banks [macros_of fakeram_256x64]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch  [expr {ceil(double([$bank_master getWidth]) / $dbu / $grid_x) * $grid_x}]

set back_gap [expr {2 * $halo}]
set free     [expr {$core_right - $core_left - 8 * $bank_pitch - 2 * $back_gap}]
set channel  [snap [expr {$free / 5.0}] $grid_x]
set middle   [snap [expr {$free - 4 * $channel}] $grid_x]

set x $core_left
foreach {west east} $banks gap [list $back_gap $middle $back_gap 0] {
    place_fixed $west $x $core_bottom MY
    set x [expr {$x + $bank_pitch + $channel}]
    place_fixed $east $x $core_bottom R0
    set x [expr {$x + $bank_pitch + $gap}]
}

# ------------------------------------------------------------------ point FIFO
# The FIFO stands at the middle of the north edge under the point pins, with its
# pins on the west side facing the ingress.
set fifo [lindex [macros_of fakeregfile_128x64] 0]
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width  [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set fifo_x [snap [expr {($core_left + $core_right - $fifo_width) / 2.0}] $grid_x]
set fifo_y [snap [expr {$core_top - $fifo_height}] $grid_y]
place_fixed $fifo $fifo_x $fifo_y R0

# ------------------------------------------------------------------ keep-outs
# Rows are cut back by a halo round every macro, and pieces under 14 um go,
# since they would get no well tap; this empties the channels of the bank row.
# Blockages then keep cells out of the bank row with a halo above it, and out of
# the FIFO's halo up to the core's top edge.
#
# The FIFO's 210 pins stand 0.144 um apart on its west edge, so every third M4
# track there ends at a pin. With the plain halo, the gcells along that edge
# were the fullest of the global route (93%), so its halo across the rows is
# three halos wide. Only the FIFO has rows beside it, so the wider cut changes
# nothing at the bank row.
set fifo_room [expr {3 * $halo}]
cut_rows -halo_width_x $fifo_room -halo_width_y $halo -row_min_width 14.0
keep_out $core_left $core_bottom $core_right [expr {$core_bottom + $bank_height + $halo}]
keep_out [expr {$fifo_x - $fifo_room}] [expr {$fifo_y - $halo}] [expr {$fifo_x + $fifo_width + $fifo_room}] $core_top
