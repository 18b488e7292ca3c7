# ------------------------------------------------------------------------------
# top_eco.tcl   Setup repair of the routed top, hold padding trimmed
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

global block spef
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# Flat timing reads the knot inputs up to 8 ps worse than the views do,
# because the mean clock arrival that their budget follows then counts the
# partitions' registers too.
set setup_margin 15.0

# ------------------------------------------------------------------ parasitics
# Each corner reads its own copy of the extracted SPEF, as in the final report.
define_process_corner -ext_model_index 0 X

proc extract {} {
    global spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_state {title} {
    puts "top_eco: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

proc report_text {args} {
    with_output_to_variable text [list report_checks {*}$args]
    return $text
}

proc path_slack {text} {
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return ""
}

proc stage_delay {text instance} {
    if {[regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]\\s+[string map {[ \\[ ] \\]} $instance]/Y " $text -> delay]} {
        return $delay
    }
    return 0.0
}

proc failing_endpoints {margin} {
    set text [report_text -path_delay max -scenes slow -slack_max $margin -group_path_count 500 -format end]
    set endpoints {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack] && $slack < $margin} {
            lappend endpoints $endpoint
        }
    }
    lsort -unique $endpoints
}

proc endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

# ------------------------------------------------------------------ before
extract
report_state "routed, before the repair"

# ------------------------------------------------------------------ hold padding
# Hold repair before routing pads some port and partition inputs more than the
# extracted layout needs, and the padding then costs setup. A hold buffer on
# a failing setup path is taken out where the worst hold path through it
# keeps the hold margin at the fast corner without its delay.
proc bypass {instance} {
    set inst   [[ord::get_db_block] findInst $instance]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set removed 0
foreach name [failing_endpoints $setup_margin] {
    set setup_text [report_text -path_delay max -scenes slow -to [endpoint $name] -format full]
    set deficit [expr {$setup_margin - [path_slack $setup_text]}]
    set holds [lreverse [lsort -unique [regexp -all -inline {\mhold\d+(?=/Y )} $setup_text]]]
    foreach hold $holds {
        if {$deficit <= 0 || [[ord::get_db_block] findInst $hold] eq "NULL"} {
            continue
        }
        set hold_text [report_text -path_delay min -scenes fast -through [get_pins $hold/Y] -format full]
        set hold_slack [path_slack $hold_text]
        set fast_delay [stage_delay $hold_text $hold]
        if {$hold_slack eq "" || $hold_slack - $fast_delay < $hold_margin} {
            continue
        }
        set deficit [expr {$deficit - [stage_delay $setup_text $hold]}]
        puts [format "top_eco: %s off the path to %s, hold slack %.1f less %.1f ps" $hold $name $hold_slack $fast_delay]
        bypass $hold
        incr removed
    }
}
puts "top_eco: $removed hold buffers taken out"

# ------------------------------------------------------------------ routing
# The whole design is routed again from its placement, because detailed
# routing takes seconds here and leaves no stale wire beside a changed net.
proc route_again {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    extract
}

proc legalize {} {
    remove_fillers
    detailed_placement
    check_placement
}

legalize
route_again
report_state "hold padding trimmed and routed"

# ------------------------------------------------------------------ repair rounds
# What still misses the setup margin or fails hold is repaired on the
# extracted wires and routed again, for at most two rounds. Hold is repaired
# only where it fails, because the margin of the earlier steps would pad
# hundreds of paths that meet it.
proc worst {side} {
    with_output_to_variable text [list report_worst_slack $side]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}

for {set round 1} {$round <= 2} {incr round} {
    set setup [worst -max]
    set hold  [worst -min]
    if {$setup >= $setup_margin && $hold >= 0} {
        break
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0
    }
    legalize
    route_again
    report_state "repair round $round routed"
}

# ------------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
