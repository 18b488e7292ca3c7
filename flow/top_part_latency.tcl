# ------------------------------------------------------------------------------
# top_part_latency.tcl   Partition clock latency to its port registers
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(LATENCY_CORNER)

# ------------------------------------------------------------------ libraries
# One corner a session, as the partition's views are written.
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(PART_DB)

set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PART_SPEF)
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------ port registers
# The registers next to the pose, request and stream pins, which the top's
# clock must meet at its own registers' mean arrival.
proc clock_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set registers {}
foreach group {pose_* pt_*} {
    foreach pin [get_fanout -from [get_ports $group] -endpoints_only] {
        lappend registers [get_full_name [$pin instance]]
    }
}
foreach group {preq_* im_*} {
    foreach pin [get_fanin -to [get_ports $group] -startpoints_only] {
        if {[get_full_name [$pin instance]] ne ""} {
            lappend registers [get_full_name [$pin instance]]
        }
    }
}

set latencies {}
foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set latency [clock_latency $clock_pin]
    if {$latency ne ""} {
        lappend latencies $latency
    }
}
if {![llength $latencies]} {
    error "top_part_latency: no port register found"
}

set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set output [open $::env(LATENCY_FILE) w]
puts $output [format "set part_port_latency(%s) %.1f" $corner $mean]
close $output
puts [format "top_part_latency: %s %d port registers, mean %.1f, from %.1f to %.1f" $corner \
    [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
