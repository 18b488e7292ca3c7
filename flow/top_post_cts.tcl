# ------------------------------------------------------------------------------
# top_post_cts.tcl   SRAM clock taps, tree alignment and repair
# ------------------------------------------------------------------------------

# The flow sources this script inside a procedure, so what the procedures
# below share is global.
global partitions corners sample part_port_latency delay_master stage_count macro_clock_pins

set block [ord::get_db_block]
set db    [ord::get_db]
set partitions {u_part0 u_part1 u_part2 u_part3}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------ register tree
# Leaves are tree buffers that drive flops and reach the centre buffer through
# buffers and inverters alone.
proc is_ungated {net} {
    while {[net_driver $net] ne "" && [[net_driver $net] getName] ne "clock_centre"} {
        set driver [net_driver $net]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    expr {[net_driver $net] ne ""}
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    if {[[$output getNet] getSigType] eq "CLOCK" && [drives_flops [$output getNet]] && [is_ungated [$input getNet]]} {
        lappend leaves $inst
    }
}

# ------------------------------------------------------------------ SRAM clock taps
# Each knot SRAM gets a copy of the tree buffer two levels above the leaf
# nearest its clock pin, fed from the same net, so its clock arrives about two
# buffer stages ahead of the flops around it. The SRAM inputs need 50 ps of
# hold at every corner, while their read paths have time to spare.
set levels_up 2

proc tree_parent {inst} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch]} {
        return ""
    }
    return $driver
}

set tap_count 0
foreach entry $macro_clock_pins {
    lassign $entry inst pin
    lassign [center [[$inst findITerm $pin] getBBox]] pin_x pin_y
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
        error "top_post_cts: no leaf of the register tree for [$inst getName]"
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
    [$inst findITerm $pin] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "top_post_cts: %s on %s, a copy of %s above %s" \
        [$inst getName] [$buffer getName] [$model getName] [$nearest getName]]
    incr tap_count
}
global_connect

# ------------------------------------------------------------------ constraints
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, and clk returns to its port.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ arrivals
# The partitions' port registers lie the partition's own latency behind its
# clock pin. The centre tree and the partition taps are aligned so that those
# registers and the top's own meet the mean of the top's registers.
foreach latency_file $::env(PART_LATENCY_FILES) {
    source $latency_file
}
set corners {slow fast}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "top_post_cts: no clk arrival at [get_full_name $pin]"
}

# Every eighth register is enough for the mean of a balanced tree.
set sample {}
set index 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [incr index] % 8} {
        continue
    }
    lappend sample $pin
}

proc offsets {} {
    global sample corners partitions part_port_latency
    set result {}
    foreach corner $corners {
        set total 0.0
        foreach pin $sample {
            set total [expr {$total + [arrival $pin $corner]}]
        }
        set mean [expr {$total / [llength $sample]}]
        foreach name $partitions {
            set pin [get_pins $name/clk]
            dict set result $corner $name [expr {[arrival $pin $corner] + $part_port_latency($corner) - $mean}]
        }
        dict set result $corner mean $mean
    }
    return $result
}

proc worst_offset {result {names {}}} {
    global corners partitions
    if {![llength $names]} {
        set names $partitions
    }
    set worst 0.0
    foreach corner $corners {
        foreach name $names {
            set worst [expr {max($worst, abs([dict get $result $corner $name]))}]
        }
    }
    return $worst
}

proc report_offsets {title result} {
    global corners partitions
    puts "top_post_cts: $title"
    foreach corner $corners {
        set line [format "  %-5s top mean %6.1f ps, partition port registers from it:" $corner [dict get $result $corner mean]]
        foreach name $partitions {
            append line [format " %s %+6.1f" $name [dict get $result $corner $name]]
        }
        puts $line
    }
}

# ------------------------------------------------------------------ alignment
# A delay stage is one tree buffer inserted after the driver of a net, in
# front of all its loads. Stages go in one at a time and stay only while the
# worst offset over both corners shrinks.
set delay_master [$db findMaster BUFx12_ASAP7_75t_L]
set stage_count 0

proc add_stage {net} {
    global delay_master stage_count
    set block [ord::get_db_block]
    set driver [net_driver $net]
    set stage [odb::dbInst_create $block $delay_master clock_align_$stage_count]
    set output [odb::dbNet_create $block clock_align_net_$stage_count]
    incr stage_count
    $output setSigType CLOCK
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $net setDoNotTouch $held
    $output setDoNotTouch $held
    set box [$driver getBBox]
    $stage setLocation [$box xMin] [$box yMin]
    $stage setPlacementStatus PLACED
    $stage setDoNotTouch 1
    estimate_parasitics -placement
    return $stage
}

proc remove_stage {stage} {
    $stage setDoNotTouch 0
    set input  [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input setDoNotTouch $held
    estimate_parasitics -placement
}

proc align {net names} {
    set best [worst_offset [offsets] $names]
    while 1 {
        set stage [add_stage $net]
        set result [offsets]
        set trial [worst_offset $result $names]
        report_offsets "trial with [$stage getName] on [$net getName]: worst [format %.1f $trial] ps" $result
        if {$trial >= $best} {
            remove_stage $stage
            return
        }
        set best $trial
        set net [[$stage findITerm Y] getNet]
    }
}

set before [offsets]
report_offsets "clock as built" $before

# The centre moves first, against the mean offset of the four partitions,
# then each partition tap on its own.
set mean_offset 0.0
foreach name $partitions {
    set mean_offset [expr {$mean_offset + [dict get $before slow $name] / 4}]
}
if {$mean_offset > 0} {
    align [[[$block findInst clock_centre] findITerm Y] getNet] {}
}
foreach name $partitions {
    align [[[$block findInst $name] findITerm clk] getNet] [list $name]
}
report_offsets "clock after alignment, $stage_count stages added" [offsets]

# ------------------------------------------------------------------ tree as built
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
puts "top_post_cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

report_offsets "clock after repair" [offsets]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
