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

# ------------------------------------------------------------------ parasitics
# Pairs of instance path and SPEF; the path "-" stands for the top itself.
foreach {path spef} $::env(FLAT_PARASITICS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# A SPEF of another layout leaves nets partly annotated and the slack
# optimistic. Unloaded outputs have no wire and may stay unannotated.
set annotation $::env(FLAT_WORK)/annotation_${mode}_$corner.txt
report_parasitic_annotation > $annotation
set channel [open $annotation]
set annotation_text [read $channel]
close $channel
puts $annotation_text
if {![regexp {Found (\d+) partially unannotated} $annotation_text -> partial] || $partial > 0} {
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

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "FIGURE flat_setup_%s_%s_ps %.2f" $mode $corner $setup]
puts [format "FIGURE flat_hold_%s_%s_ps %.2f" $mode $corner $hold]

if {$setup < 0 || $hold < 0} {
    puts "flat_timing: $mode $corner: FAIL"
    exit 1
}
puts "flat_timing: $mode $corner: PASS"
