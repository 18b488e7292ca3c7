# ------------------------------------------------------------------------------
# part_pins.tcl   Partition pin placement by port group and edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Neighbours sit four tracks apart on M5 (north, south) and on M4 (east).
set ::pin_pitch 0.192

# Ports whose names match the patterns, bus bits in index order.
proc port_group {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

# Places the ports in a row along one edge, centred on the given position.
proc place_group {names edge center} {
    set pin_pitch $::pin_pitch
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set die_width  [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set start [expr {$center - ($pin_pitch * ([llength $names] - 1)) / 2.0}]
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer M5 -location [list $start $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $start 0] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width $start] -force_to_die_boundary }
        }
        set start [expr {$start + $pin_pitch}]
    }
}

# ------------------------------------------------------------------ north edge
# The point pins stand over the FIFO at the middle of the edge, the clocks just
# west of them, the ring east of them and reset and scan further west.
set point_pins [port_group {pt_*}]
set point_span [expr {$::pin_pitch * [llength $point_pins]}]
set middle     [expr {$die_width / 2.0}]
place_group $point_pins north $middle
place_group {clk ring_clk} north [expr {$middle - $point_span / 2.0 - 2.0}]
place_group [port_group {ring_in_* ring_out_*}] north [expr {0.75 * $die_width}]
place_group [port_group {rst_n ring_rst_n scan_en scan_in* scan_out*}] north [expr {0.25 * $die_width}]

# ------------------------------------------------------------------ south edge
# Image pins leave between the second and third bank pairs.
place_group [port_group {im_*}] south $middle

# ------------------------------------------------------------------ east edge
# Request and pose pins face the top's centre, above the bank row.
set bank_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $dbu}]
set band_middle [expr {($bank_height + $die_height) / 2.0}]
place_group [port_group {preq_* pose_*}] east $band_middle
