# ------------------------------------------------------------------------------
# eco_repair.tcl   Setup and hold repair of a routed ECO, on extracted wires
# ------------------------------------------------------------------------------
# Reads the ECO stage's database (ECO_REPAIR_STEM.odb and .sdc in the results
# folder), repairs what misses the setup margin or fails hold on the extracted
# wires, with every cell of the frozen database (ECO_BASE_DEF) held, places the
# repair's cells with the frozen cells locked, routes the changed nets again,
# and writes 6_1_fill.odb. Violations that a detailed route leaves are routed
# again in up to three further rounds, each over the nets near them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPAIR_STEM).odb $::env(ECO_REPAIR_STEM).sdc
set_propagated_clock [all_clocks]

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set setup_margin $::env(ECO_SETUP_MARGIN)
set spef         $::env(RESULTS_DIR)/6_1_repair.spef

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ------------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 X

proc extract {} {
    global spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc worst {side} {
    with_output_to_variable text [list report_worst_slack $side]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "eco_repair: cannot read the worst slack from: $text"
    }
    return $slack
}

proc report_state {title} {
    puts "eco_repair: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach scene {slow fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
    }
}

# ------------------------------------------------------------------ frozen cells
# The names of the frozen database's components, read from its DEF.
set frozen [dict create]
set handle [open $::env(ECO_BASE_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set frozen $name 1
    }
}
close $handle
if {[dict size $frozen] == 0} {
    error "eco_repair: no components in $::env(ECO_BASE_DEF)"
}

proc is_physical {inst} {
    regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [[$inst getMaster] getType]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set changed_cells {}
foreach inst [$block getInsts] {
    if {![is_physical $inst] && ![[$inst getMaster] isBlock] && ![dict exists $frozen [$inst getName]]} {
        lappend changed_cells $inst
    }
}
puts "eco_repair: [dict size $frozen] frozen components, [llength $changed_cells] cells of the ECO"

extract
report_state "routed ECO, before the repair"

# ------------------------------------------------------------------ repair
set setup [worst -max]
set hold  [worst -min]
if {$setup >= $setup_margin && $hold >= 0} {
    puts "eco_repair: nothing to repair"
} else {
    # Only the ECO's cells and the nets that touch them may change.
    set region [dict create]
    foreach inst $changed_cells {
        dict set region $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set region [$iterm getNet] 1
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $region $inst] && ![is_physical $inst]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $region $net]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental

    # The fill leaves no site free, so the fillers go before the repair, or
    # every buffer and larger cell that it tries is taken back.
    remove_fillers
    set cells_before [llength [$block getInsts]]
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {[worst -min] < 0} {
        repair_timing -hold -hold_margin 0
    }
    puts "eco_repair: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Placement of the repair's cells, every frozen cell locked since before
    # the repair, whose own legalization moved a frozen cell by one site on
    # layout eb21 while only detailed placement was locked.
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed, or that touch a cell of the ECO, are routed again.
    set taken 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
    puts "eco_repair: wires of $taken nets taken off"
    file delete -force $::env(REPORTS_DIR)/6_1_repair_drc.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/6_1_repair_drc.rpt -droute_end_iter 64 -verbose 1
}

# ------------------------------------------------------------------ violations
proc violation_boxes {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        } elseif {[string match "*bbox*" $line]} {
            close $handle
            error "eco_repair: unparsed line in $report: $line"
        }
    }
    close $handle
    return $boxes
}

for {set round 1} {$round <= 3} {incr round} {
    set boxes [violation_boxes $::env(REPORTS_DIR)/6_1_repair_drc.rpt]
    if {![llength $boxes]} {
        break
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x0 y0 x1 y1
            if {[$box xMax] >= ($x0 - 2.0) * $dbu && [$box xMin] <= ($x1 + 2.0) * $dbu &&
                [$box yMax] >= ($y0 - 2.0) * $dbu && [$box yMin] <= ($y1 + 2.0) * $dbu} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                        dict set nets $net 1
                    }
                }
                break
            }
        }
    }
    global_route -start_incremental
    set taken 0
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    global_route -end_incremental
    puts "eco_repair: routing round $round, [llength $boxes] violations, wires of $taken nets taken off"
    file delete -force $::env(REPORTS_DIR)/6_1_repair_drc.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/6_1_repair_drc.rpt -droute_end_iter 64 -verbose 1
}
set left [llength [violation_boxes $::env(REPORTS_DIR)/6_1_repair_drc.rpt]]
if {$left} {
    error "eco_repair: $left routing violations left after three further rounds"
}

# ------------------------------------------------------------------ fill
remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract
report_state "after the repair, routed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
