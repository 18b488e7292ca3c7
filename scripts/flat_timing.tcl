# ------------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of a level and its partitions
# ------------------------------------------------------------------------------

set corner $::env(FLAT_CORNER)
set mode   $::env(SIGNOFF_MODE)

# ------------------------------------------------------------------ libraries
# One corner a session, so that every instance is timed with its own corner.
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

# ------------------------------------------------------------------ netlists
# The top's netlist holds each partition as an instance of its module, so
# reading the partition's own netlist makes the design flat for timing.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ------------------------------------------------------------------ timer
# Settings of the router's own timer, so that it reads each arc as the
# sign-off timer does.
source $::env(FLAT_TIMER_SETUP)

# ------------------------------------------------------------------ parasitics
# Pairs of instance path and SPEF; the path "-" stands for the top itself, and
# CORNER in a file name for the session's corner.
foreach {path spef} $::env(FLAT_PARASITICS) {
    set spef [string map [list CORNER $corner] $spef]
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# A SPEF of another layout leaves nets partly annotated and the slack
# optimistic. Unloaded outputs have no wire and may stay unannotated.
set annotation $::env(FLAT_WORK)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set annotation_text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated} $annotation_text -> partial] || $partial > 0} {
    puts $annotation_text
    puts "flat_timing: $mode $corner: FAIL, parasitics do not match the netlist"
    exit 1
}

# A SPEF of an older layout leaves the nets that it lacks wholly
# unannotated, so each unannotated driver must have no load.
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
        puts "flat_timing: $mode $corner: FAIL, unannotated driver $name not found"
        exit 1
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
puts "flat_timing: $unannotated unannotated drivers, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    puts "flat_timing: first drivers with loads: [lrange $loaded 0 4]"
    puts "flat_timing: $mode $corner: FAIL, parasitics do not match the netlist"
    exit 1
}

# ------------------------------------------------------------------ constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ reports
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_tns -max
report_tns -min

# ------------------------------------------------------------------ port registers
# At the top the registers behind the stream and knot ports, in the partitions
# and the centre, and those on both sides of each pose interface must sit
# within 30 ps of their group's mean clock arrival.
set skew_limit 30.0
set skew_failed 0

proc clock_arrival {register} {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq "" || ![string match {*DF*} [get_property [get_cells $register] ref_name]]} {
        return ""
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc port_registers {inputs outputs} {
    set registers {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            lappend registers [get_full_name [$pin instance]]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
                lappend registers [get_full_name [$pin instance]]
            }
        }
    }
    lsort -unique $registers
}

proc register_group {name registers} {
    global skew_limit skew_failed mode corner
    set arrivals {}
    foreach register $registers {
        set arrival [clock_arrival $register]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] < 2} {
        puts "flat_timing: $name: FAIL, only [llength $arrivals] clocked port registers found"
        set skew_failed 1
        return
    }
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low    [tcl::mathfunc::min {*}$arrivals]
    set high   [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "flat_timing: %s: %d registers, clock arrival mean %.1f ps, from %.1f to %.1f" \
        $name [llength $arrivals] $mean $low $high]
    puts [format "FIGURE port_latency_%s_%s_%s_ps %.1f" $name $mode $corner $mean]
    puts [format "FIGURE port_skew_%s_%s_%s_ps %.1f" $name $mode $corner $spread]
    if {$spread > $skew_limit} {
        puts [format "flat_timing: %s: FAIL, a register lies %.1f ps from the mean" $name $spread]
        set skew_failed 1
    }
}

if {$::env(FLAT_TOP) eq "rip_top" && $mode eq "func"} {
    # The walk from a top port stops at a partition's pin, so the partitions'
    # stream registers are found from their own pins.
    set stream_inputs  [concat [get_ports {kn_tdata[*] kn_tvalid kn_tlast}] \
                               [get_pins {u_part*/pt_tdata[*] u_part*/pt_tvalid u_part*/pt_tlast u_part*/im_tready}]]
    set stream_outputs [concat [get_ports kn_tready] \
                               [get_pins {u_part*/pt_tready u_part*/im_tdata[*] u_part*/im_tvalid u_part*/im_tlast u_part*/im_tuser}]]
    register_group streams [port_registers $stream_inputs $stream_outputs]
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        set inputs  [get_pins "$part/pose_valid $part/pose_data[*]"]
        set outputs [get_pins "$part/preq_valid $part/preq_time[*] $part/preq_frame"]
        set registers [concat [port_registers $inputs $outputs] \
                              [port_registers [get_pins "$part/preq_valid $part/preq_time[*] $part/preq_frame"] \
                                              [get_pins "$part/pose_valid $part/pose_data[*]"]]]
        register_group pose_$part [lsort -unique $registers]
    }
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "FIGURE flat_setup_%s_%s_ps %.2f" $mode $corner $setup]
puts [format "FIGURE flat_hold_%s_%s_ps %.2f" $mode $corner $hold]

# ------------------------------------------------------------------ changed paths
# An ECO names the pins of its new logic, and the worst paths through them
# are reported beside the level's worst. A combination of ECOs gives one
# group a revision, as NAME=PATTERN... groups separated by semicolons, and
# each group is reported under its own name.
if {[info exists ::env(FLAT_THROUGH)] && [string trim $::env(FLAT_THROUGH)] ne ""} {
    foreach group [split $::env(FLAT_THROUGH) ";"] {
        set group [string trim $group]
        set label ""
        if {[regexp {^([a-z0-9_]+)=(.*)$} $group -> label patterns]} {
            set group $patterns
            set label ${label}_
        }
        set through {}
        foreach pin [get_pins $group] {
            if {[get_property $pin direction] eq "output"} {
                lappend through $pin
            }
        }
        if {[llength $through] == 0} {
            puts "flat_timing: no output pin matches $group"
            exit 1
        }
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -through $through -path_delay $delay -sort_by_slack] 0]
            if {$path eq ""} {
                puts "flat_timing: no $kind path through $group"
                exit 1
            }
            puts [format "FIGURE flat_through_%s%s_%s_%s_ps %.2f" $label $kind $mode $corner [get_property $path slack]]
            puts [format "flat_through %s%s %s: %s -> %s" $label $kind $corner \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        report_checks -through $through -path_delay max -format full_clock_expanded
    }
}

if {$setup < 0 || $hold < 0 || $skew_failed} {
    puts "flat_timing: $mode $corner: FAIL"
    exit 1
}
puts "flat_timing: $mode $corner: PASS"
