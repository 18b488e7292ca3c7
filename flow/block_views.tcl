# ------------------------------------------------------------------------------
# block_views.tcl   Abstract and timing view of one corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set out_dir  $::env(VIEW_DIR)
set design   $::env(VIEW_DESIGN)

# ------------------------------------------------------------------ libraries
# One corner a session, because with several corners loaded every view gets
# the slow corner's clock-to-output.
set tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# hardened blocks inside this one, as this corner's views
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
    foreach macro_lib $::env(VIEW_MACRO_LIBS) {
        read_liberty [string map [list CORNER $corner] $macro_lib]
    }
}

read_db $::env(VIEW_DB)

# ------------------------------------------------------------------ constraints
# The block's constraints without their driving cells, because the model
# would otherwise count that cell into every arc from an input. The register
# clock arrivals then come from the built tree.
set view_sdc $out_dir/${design}_$corner.sdc
set source_file [open $::env(VIEW_SDC)]
set target_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $target_file $line
    }
}
close $source_file
close $target_file

set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The model counts the latency from its clock pin, so no source latency is
# added on top.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------ views
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
