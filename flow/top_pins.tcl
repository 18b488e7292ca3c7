# ------------------------------------------------------------------------------
# top_pins.tcl   Top pins facing the partition pins and the west edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------ streams
# Each point-stream pin stands on the north edge straight above the matching
# pin of its partition, and each image-stream pin on the south edge straight
# below, so that the stream wires only cross the channel.
foreach index {0 1 2 3} {
    set partition [$block findInst u_part$index]
    foreach iterm [$partition getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^pt_(.*)$} $pin_name -> field]} {
            set port pt${index}_$field
            set y $die_top
        } elseif {[regexp {^im_(.*)$} $pin_name -> field]} {
            set port im${index}_$field
            set y 0.0
        } else {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    }
}

# ------------------------------------------------------------------ west edge
# The knot stream, clocks, resets, ring and scan enter on the west edge, from
# the north channel downwards. The knot stream comes first, as it has the
# longest way to the centre and the tightest budget.
set west_order {kn_t* clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}
set west_pitch 0.384
set y [expr {$die_top - 6.0}]

foreach pattern $west_order {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend ports [$bterm getName]
        }
    }
    foreach port [lsort -dictionary $ports] {
        place_pin -pin_name $port -layer M4 -location [list 0.0 $y] -force_to_die_boundary
        set y [expr {$y - $west_pitch}]
    }
}

# ------------------------------------------------------------------ check
set unplaced {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "top pins left unplaced: $unplaced"
}
