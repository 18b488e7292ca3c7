# ------------------------------------------------------------------------------
# top_ir.tcl   Static IR drop of the top's own grid
# ------------------------------------------------------------------------------

set limit_pct 1.5
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------ libraries
# Typical corner, at which the specification's macro powers are given.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(IR_PART_LIB)

read_db $::env(IR_DB)
read_spef $::env(IR_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(IR_SDC)
set_propagated_clock [all_clocks]

# M8 and M9 have no resistance in the platform; the values are the
# extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------ powers
# Standard cells at the activity of the workload's RTL simulation, where its
# names meet the netlist's, and propagated from there. Each partition draws
# what its own sign-off run measured on the workload, and each SRAM the
# specification's 2.0 mW, since neither view carries power.
read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
set block [ord::get_db_block]
set part_power [expr {$::env(IR_PART_POWER_MW) / 1000.0}]
set sram_power 2.0e-3
set parts 0
set srams 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rip_part {
            set_pdnsim_inst_power -inst [$inst getName] -power $part_power
            incr parts
        }
        fakeram_256x64 {
            set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
            incr srams
        }
    }
}
puts [format "top_ir: %d partitions at %.2f mW, %d SRAMs at %.1f mW" $parts [expr {$part_power * 1000}] $srams [expr {$sram_power * 1000}]]
if {$parts != 4 || $srams != 3} {
    puts "top_ir: FAIL, expected 4 partitions and 3 SRAMs"
    exit 1
}
report_power

# ------------------------------------------------------------------ annotated activity
# At least 3 % of the top's signal nets must take their activity from the
# SAIF, against 6.8 % in the base and 6.5 % in ECO b, where the RTL's names
# survive at ports, partition pins and some register outputs. A wrong scope or
# an empty SAIF annotates almost none and leaves every cell at the default
# activity.
set saif_share_pct 3.0
with_output_to_variable annotation {report_activity_annotation -report_annotated}
set saif_nets [dict create]
foreach line [split $annotation \n] {
    if {![regexp {^\s*saif (\S+)$} $line -> name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0} {
        continue
    }
    foreach net [get_nets -quiet -of_objects $object] {
        dict set saif_nets [get_full_name $net] 1
    }
}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        incr signal_nets
    }
}
set saif_limit [expr {int(ceil($saif_share_pct / 100.0 * $signal_nets))}]
puts [format "top_ir: %d of %d signal nets annotated from the SAIF (%.1f%%), at least %d needed" \
    [dict size $saif_nets] $signal_nets [expr {100.0 * [dict size $saif_nets] / $signal_nets}] $saif_limit]
puts [format "FIGURE top_ir_saif_nets %d" [dict size $saif_nets]]
if {[dict size $saif_nets] < $saif_limit} {
    puts "top_ir: FAIL, too few activities annotated, check the SAIF and its scope $::env(IR_SAIF_SCOPE)"
    exit 1
}

# ------------------------------------------------------------------ drop
# The block is fed over its M8 supply pins, which the source straps model.
set supply 0.7
set failed 0
foreach net {VDD VSS} {
    with_output_to_variable text [list analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $::env(IR_WORK)/$net.voltage.csv]
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        puts "top_ir: $net: FAIL, no worst drop in the report"
        set failed 1
        continue
    }
    set drop_pct [expr {100.0 * $drop / $supply}]
    puts [format "FIGURE top_ir_drop_%s_pct %.3f" $net $drop_pct]
    if {$drop_pct > $limit_pct} {
        puts [format "top_ir: %s: FAIL, %.3f%% is above %.1f%%" $net $drop_pct $limit_pct]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "top_ir: PASS, limit $limit_pct%"
