# ------------------------------------------------------------------------------
# eco.tcl   Functional change of a routed and filled database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# ------------------------------------------------------------------ design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival of the routed tree, as
# sign-off finds it, so the base's extracted parasitics are read before the
# constraints. Without them every budget moves by a few ps.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

remove_fillers

# ------------------------------------------------------------------ base state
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

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $wire getLength
}

proc is_physical {inst} {
    regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [[$inst getMaster] getType]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set base_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_nets [$net getName] [list [net_pins $net] [wire_length $net]]
    }
}
puts [format "eco: base, %d standard cells and %d signal nets" [dict size $base_cells] [dict size $base_nets]]

# ------------------------------------------------------------------ edits
global_route -start_incremental
source $::env(ECO_EDITS)

# ------------------------------------------------------------------ sweep
# Old logic left without loads goes, back to the first net that still has a
# load. Registers, clock gates, macros, clock-tree cells and dont_touch cells
# such as the spare group and its tie cell always stay.
proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock]} {
        return 1
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set swept {}
proc sweep {net} {
    upvar #0 swept swept
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    if {[is_kept $driver]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

foreach net [lsort -unique $::eco_nets_released] {
    if {[$block findNet [$net getName]] ne "NULL"} {
        sweep $net
    }
}
puts "eco: [llength $swept] cells swept"

# ------------------------------------------------------------------ placement
# Every cell of the base is locked, so that only new cells and the repair's
# buffers are placed. The locks come off again before routing.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# A new cell starts at the mean of the cells that it shares nets with. Cells
# that touch only other new cells take their place from those in later rounds.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start [dict create]
for {set round 0} {$round < 6} {incr round} {
    set next $start
    foreach inst $::eco_cells_added {
        set x_sum 0
        set y_sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start $neighbour]} {
                    lassign [dict get $start $neighbour] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                incr x_sum $x
                incr y_sum $y
                incr count
            }
        }
        if {$count} {
            dict set next $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        }
    }
    set start $next
}

# Cells deeper in a new chain than six rounds reach, or joined only by nets of
# more than 24 pins, get a start from their placed or started neighbours in further
# rounds, over nets of any size, which leave the cells already started alone.
for {set round 0} {$round < 64 && [dict size $start] < [llength $::eco_cells_added]} {incr round} {
    set next $start
    foreach inst $::eco_cells_added {
        if {[dict exists $start $inst]} {
            continue
        }
        set x_sum 0
        set y_sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start $neighbour]} {
                    lassign [dict get $start $neighbour] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                incr x_sum $x
                incr y_sum $y
                incr count
            }
        }
        if {$count} {
            dict set next $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        }
    }
    if {[dict size $next] == [dict size $start]} {
        break
    }
    set start $next
}

foreach inst $::eco_cells_added {
    if {![dict exists $start $inst]} {
        error "eco: no start location for [$inst getName], which shares no net with a placed cell"
    }
    $inst setLocation {*}[dict get $start $inst]
    $inst setPlacementStatus PLACED
}

# A large change starts many new cells at a few points. Padding on the new
# cells (ECO_PAD_SITES sites a side) spreads them over more rows, so that the
# pins they bring stay within what the router can reach. A new cell that
# drives a base cell is left unpadded, so that it stays beside the base logic
# whose path it joins.
if {[env_var_exists_and_non_empty ECO_PAD_SITES] && $::env(ECO_PAD_SITES) > 0} {
    set new_names {}
    foreach inst $::eco_cells_added {
        set drives_base 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[dict exists $base_cells [[$other getInst] getName]]} {
                    set drives_base 1
                }
            }
        }
        if {!$drives_base} {
            lappend new_names [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $new_names] -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
    puts "eco: [llength $new_names] new cells padded by $::env(ECO_PAD_SITES) sites a side"
}

detailed_placement
check_placement

# ------------------------------------------------------------------ repair
# Repair may change only the new cells and nets: every other cell and net is
# held with dont_touch for the time of the repair.
set region [dict create]
foreach object [concat $::eco_cells_added $::eco_nets_added $::eco_nets_touched] {
    dict set region $object 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $region $inst] && ![is_physical $inst]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $region $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
proc report_changed {title} {
    puts "eco: $title"
    set ends {}
    if {[llength $::eco_root_pins]} {
        lappend ends {*}[get_pins $::eco_root_pins]
    }
    if {[llength $::eco_root_ports]} {
        lappend ends {*}[get_ports $::eco_root_ports]
    }
    report_checks -path_delay max -to $ends -format end -group_path_count 3
    report_checks -path_delay min -to $ends -format end -group_path_count 3
}

estimate_parasitics -placement
report_changed "changed endpoints before the repair"
set cells_before [llength [$block getInsts]]
repair_design

# Placement parasitics can read the new nets short where the router must
# detour, so ECO_PLACE_SETUP_MARGIN (ps) asks the setup repair for that much
# in hand.
set setup_args {}
if {[env_var_exists_and_non_empty ECO_PLACE_SETUP_MARGIN]} {
    set setup_args [list -setup_margin $::env(ECO_PLACE_SETUP_MARGIN)]
}
repair_timing -setup {*}$setup_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_changed "changed endpoints after the repair"

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ changes
# Each removed, resized or moved cell of the base is listed by name, since a
# comparison of the layouts needs these names.
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set added 0
set resized 0
set moved 0
set current [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $changes "resized $name"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts $changes "moved $name"
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {![dict exists $current $name]} {
        incr removed
        puts $changes "removed $name"
    }
}
close $changes

# ------------------------------------------------------------------ routing
# Every net whose pins changed, or whose cells moved or changed size, loses
# its wires and is routed again. New nets have none yet.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $base_nets [$net getName]]} {
        continue
    }
    set changed [expr {[net_pins $net] ne [lindex [dict get $base_nets [$net getName]] 0]}]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $base_cells $name]} {
            lassign [dict get $base_cells $name] master x y orient
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                set changed 1
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $net
    }
}
puts "eco: wires of [llength $rerouted] nets taken off"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ECO_JUDGE stops here, with the changed endpoints timed on the global route.
if {[env_var_exists_and_non_empty ECO_JUDGE]} {
    estimate_parasitics -global_routing
    report_changed "changed endpoints on the global route"
    report_worst_slack -max
    exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# ------------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------ figures
# A net counts as rerouted when its pins or the length of its wire differ
# from the base, since the router may also move wires beside the changed ones.
set new_nets 0
set wire_changed 0
set clock_changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $base_nets [$net getName]]} {
        incr new_nets
    } elseif {[net_pins $net] ne [lindex [dict get $base_nets [$net getName]] 0] \
              || [wire_length $net] != [lindex [dict get $base_nets [$net getName]] 1]} {
        incr wire_changed
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_changed
            puts "eco: clock net [$net getName] routed again"
        }
    }
}

set prefix $::env(ECO_PREFIX)
set base_count [dict size $base_cells]
puts [format "eco: %s, cells added %d, removed %d, resized %d, moved %d of %d (%.2f%%)" \
    $prefix $added $removed $resized $moved $base_count [expr {100.0 * $moved / $base_count}]]
puts [format "eco: %s, nets new %d, changed %d (clock %d), wires taken off %d" \
    $prefix $new_nets $wire_changed $clock_changed [llength $rerouted]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
