# ------------------------------------------------------------------------------
# part_pre_cts.tcl   Clock wire estimate and macro clock pins
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ clock wires
# The trunks are routed on M5, whose resistance is well under the platform's
# default for clock wires.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------ macro clock pins
# The tree builder gives the SRAMs and the FIFO a branch of their own, clocked
# far ahead of the flops, which then needs hold buffers at every macro input.
# Their clock pins are taken off the clock net here, and part_post_cts.tcl puts
# each macro on a leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk ring_clk}} {
                lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] $net]
                $iterm disconnect
                break
            }
        }
    }
}
puts "part_pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
