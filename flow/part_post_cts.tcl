# ------------------------------------------------------------------------------
# part_post_cts.tcl   Macro clock taps, port budgets and repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------ register tree
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A net is on the free-running part of the tree when the way up to the clock
# port passes buffers and inverters only, no clock gate.
proc is_ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    if {[drives_flops [$output getNet]] && [is_ungated [$input getNet]]} {
        lappend leaves $inst
    }
}

# ------------------------------------------------------------------ macro clock taps
# Each macro gets a copy of a tree buffer two levels above the leaf nearest
# its clock pin, fed from the same net as that buffer, so its clock arrives
# about two buffer stages ahead of the flops around it. The macros need 50 ps
# of hold at every input, while their setup paths have over 200 ps to spare,
# so the earlier clock saves the hold buffers that a leaf would need.
set levels_up 2

proc tree_parent {inst} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
        return ""
    }
    net_driver $net
}

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst pin net
    dict lappend macro_pins $inst $pin
}

set tap_count 0
dict for {inst pins} $macro_pins {
    lassign [center [[$inst findITerm [lindex $pins 0]] getBBox]] pin_x pin_y
    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "part_post_cts: no leaf of the register tree for [$inst getName]"
    }
    set model $nearest
    for {set level 0} {$level < $levels_up} {incr level} {
        set parent [tree_parent $model]
        if {$parent eq ""} {
            break
        }
        set model $parent
    }

    set buffer [odb::dbInst_create $block [$model getMaster] macro_clock_tap_$tap_count]
    set net [odb::dbNet_create $block macro_clock_tap_net_$tap_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }

    # The buffer starts on the pin, and the legaliser moves it into the
    # nearest row outside the macro's halo.
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "part_post_cts: %s on %s, a copy of %s above %s" \
        [$inst getName] [$buffer getName] [$model getName] [$nearest getName]]
    incr tap_count
}
global_connect

# ------------------------------------------------------------------ port budgets
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ tree as built
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}

# ------------------------------------------------------------------ repair
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "part_post_cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
