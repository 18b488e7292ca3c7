# ------------------------------------------------------------------------------
# part_stage_report.tcl   Area, cell mix and timing of one stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------ parasitics
# Routed stages read the extracted SPEF once for each corner, since a single
# read leaves the fast corner with the slow corner's annotation.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------ cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}
puts [format "stage %s: %d cells, %d hold buffers, cell area %.1f um2, utilization %.1f%%" \
    $stage $cells $hold_buffers $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "stage %s: LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]

# ------------------------------------------------------------------ timing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew}

# ------------------------------------------------------------------ layout
if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
}
