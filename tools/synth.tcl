# ------------------------------------------------------------------------------
# synth.tcl   Hierarchical gatesyn synthesis of one level
# ------------------------------------------------------------------------------

lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]
file mkdir $out_dir

# ------------------------------------------------------------------ libraries
# Flops, latches and clock gates come from the LVT library alone, so they are
# read first; it also sets the time unit (ps). RVT and SLVT add logic cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# A level hardened apart is timed by its own slow view, named in
# SYNTH_MACRO_LIBS, so that paths into and out of its box are real.
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $macro_lib
    }
}

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and
# clock gates are only instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}

# ------------------------------------------------------------------ wires
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeregfile_128x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ------------------------------------------------------------------ design
set_thread_count $threads
set_keep_hierarchy -all

# Registers keep their RTL names and none are merged, so that sign-off can
# pair every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}
set_tie_cells -per_port

# A level hardened apart, such as the partition under the top, stays a box.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------ synthesis
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------ results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/$top.cells.txt
report_results    > $out_dir/$top.results.txt
report_estimate   > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
write_register_record $out_dir/$top.registers.tsv
