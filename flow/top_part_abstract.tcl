# ------------------------------------------------------------------------------
# top_part_abstract.tcl   Early partition views before its abstract
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------ libraries
# One corner a session, because with several corners loaded every view gets
# the slow clock-to-output.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(PART_DB)

# ------------------------------------------------------------------ constraints
# The view is written from the partition constraints without their driving
# cells, because the model would otherwise count that cell (25 ps) into
# every arc from an input.
set view_sdc $out_dir/rip_part_$corner.sdc
set source_file [open $::env(PART_SDC)]
set target_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $target_file $line
    }
}
close $source_file
close $target_file
read_sdc $view_sdc

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------ views
write_timing_model -library_name rip_part_$corner -cell_name rip_part $out_dir/rip_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/rip_part.lef
}
