# ------------------------------------------------------------------------------
# part_place_report.tcl   Placed partition checks, timing and DEF
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------ constraints
# The netlist step read the project's constraints as written, so its log shows
# any name or exception that matches nothing.
set log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend failures "constraints: $line"
    }
}
close $log

# Library notices that the timer prints late are left out of the setup check.
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set report [open $setup_report]
foreach line [split [read $report] "\n"] {
    if {[string trim $line] ne "" && ![regexp {STA-1122|STA-1140} $line]} {
        lappend failures "check_setup: $line"
    }
}
close $report

# ------------------------------------------------------------------ supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# ------------------------------------------------------------------ placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# ------------------------------------------------------------------ cell mix
set counts [dict create L 0 R 0 SL 0]
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    }
    if {[string match SDF* $name]} {
        incr scan_flops
    }
    if {[string match ICG* $name]} {
        incr clock_gates
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%), scan flops %d, clock gates %d" \
    $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] $scan_flops $clock_gates]

# ------------------------------------------------------------------ timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# ------------------------------------------------------------------ layout
write_def $::env(PLACED_DEF)

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "placed partition checks passed"
