# ------------------------------------------------------------------------------
# clock_tree.tcl   Clock latency and skew of the top, flat
# ------------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)

# ------------------------------------------------------------------ libraries
set tag [dict get {SS SS FF FF TT TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ------------------------------------------------------------------ design
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design rip_top

foreach {path spef} $::env(FLAT_PARASITICS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# ------------------------------------------------------------------ parasitics match
# A SPEF of another layout names nets that the netlists lack, and leaves the
# nets that it lacks unannotated, while the tree's figures barely move. Every
# count is bounded at zero, since each SPEF is written from the same database
# as its netlist and a layout that differs by a few clock buffers must fail.
set unmatched_limit 0
set loaded_limit    0

set spef_nets 0
set unmatched {}
foreach {path spef} $::env(FLAT_PARASITICS) {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names *$index $name
    }
    foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+)} $text] {
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        if {$path ne "-"} {
            set name $path/$name
        }
        incr spef_nets
        if {[sta::find_net $name] eq "NULL"} {
            lappend unmatched $name
        }
    }
    unset text names
}

# Unloaded outputs (spare cells, unused scan outputs) have no wire and may
# stay unannotated.
set annotation $::env(FLAT_WORK)/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set annotation_text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated} $annotation_text -> partial]} {
    error "clock_tree: no count of partially annotated drivers in $annotation"
}

set unannotated 0
set loaded {}
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
        error "clock_tree: unannotated driver $name not found"
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr loads
            }
        }
    }
    if {$loads > 0} {
        lappend loaded $name
    }
}

puts [format "clock_tree: %s: %d SPEF nets, %d found in no netlist (limit %d)" \
    $corner $spef_nets [llength $unmatched] $unmatched_limit]
puts [format "clock_tree: %s: %d unannotated drivers, %d with loads (limit %d), %d partly annotated" \
    $corner $unannotated [llength $loaded] $loaded_limit $partial]
if {[llength $unmatched] > $unmatched_limit || [llength $loaded] > $loaded_limit || $partial > 0} {
    if {[llength $unmatched]} {
        puts "clock_tree: first SPEF nets not found: [lrange $unmatched 0 4]"
    }
    if {[llength $loaded]} {
        puts "clock_tree: first loaded drivers without parasitics: [lrange $loaded 0 4]"
    }
    puts "clock_tree: $corner: FAIL, parasitics do not match the netlists"
    exit 1
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ arrivals
# Late rising arrivals of clk, in ps from the clock port.
proc late {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "clock_tree: no pin $pin_name"
    }
    get_property $pin arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set groups [dict create centre {} u_part0 {} u_part1 {} u_part2 {} u_part3 {}]
set early_all {}
set late_all {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0} {
        continue
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match {*DF*} $cell]} {
        continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : "centre"}]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups $group $arrival
    lappend late_all $arrival
    lappend early_all [get_property $pin arrival_min_rise]
}

# ------------------------------------------------------------------ structure
# The trunk ends at the spine root, which also drives the centre tree's head
# buffer; the taps end on each partition's clock pin.
set root_net [get_nets -of_objects [get_pins clock_centre/A]]
set root_pin ""
foreach pin [get_pins -of_objects $root_net] {
    if {[get_property $pin direction] eq "output"} {
        set root_pin [get_full_name $pin]
    }
}
if {$root_pin eq ""} {
    error "clock_tree: spine root not found"
}

set trunk_in [late clock_trunk_0/A]
set root     [late $root_pin]
puts [format "clock_tree: %s: spine root %s" $corner $root_pin]
puts [format "%-28s %8s %8s" segment "from ps" "to ps"]
puts [format "%-28s %8.1f %8.1f" "pin to trunk" 0.0 $trunk_in]
puts [format "%-28s %8.1f %8.1f" "trunk" $trunk_in $root]

set uncommon {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set pin_arrival [late $part/clk]
    set registers [dict get $groups $part]
    if {![llength $registers]} {
        error "clock_tree: no registers found in $part"
    }
    set inside [mean $registers]
    puts [format "%-28s %8.1f %8.1f" "spine and tap to $part" $root $pin_arrival]
    puts [format "%-28s %8.1f %8.1f" "$part tree, mean" $pin_arrival $inside]
    dict set uncommon $part [expr {$inside - $root}]
}
set centre_registers [dict get $groups centre]
set centre_head [late clock_centre/Y]
set centre_mean [mean $centre_registers]
puts [format "%-28s %8.1f %8.1f" "centre head buffer" $root $centre_head]
puts [format "%-28s %8.1f %8.1f" "centre tree, mean" $centre_head $centre_mean]
dict set uncommon centre [expr {$centre_mean - $root}]

# ------------------------------------------------------------------ other sinks
# The knot SRAMs are clocked ahead of the flops around them on purpose, and
# the lockup latches sit on the chain's launching clock.
foreach pattern {u_knot_store/*/u_macro/clk scan_lockup_*/CLK} {
    foreach pin [get_pins -quiet $pattern] {
        puts [format "%-40s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}

# ------------------------------------------------------------------ figures
set latest   [tcl::mathfunc::max {*}$late_all]
set earliest [tcl::mathfunc::min {*}$early_all]
set global_skew [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]
puts [format "FIGURE clock_registers_%s %d" $corner [llength $late_all]]
puts [format "FIGURE clock_latency_max_%s_ps %.1f" $corner $latest]
puts [format "FIGURE clock_latency_min_%s_ps %.1f" $corner $earliest]
puts [format "FIGURE clock_skew_global_%s_ps %.1f" $corner $global_skew]
foreach group [dict keys $groups] {
    set values [dict get $groups $group]
    puts [format "FIGURE clock_spread_%s_%s_ps %.1f" $group $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts [format "FIGURE clock_uncommon_%s_%s_ps %.1f" $group $corner [dict get $uncommon $group]]
}

# Between a partition and the centre the common clock path ends at the spine
# root. Each side's uncommon latency is derated by the 5 % of OCV.
set worst_ocv 0.0
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set cost [expr {0.05 * ([dict get $uncommon $part] + [dict get $uncommon centre])}]
    set worst_ocv [expr {max($worst_ocv, $cost)}]
}
puts [format "FIGURE clock_ocv_cost_%s_ps %.1f" $corner $worst_ocv]
