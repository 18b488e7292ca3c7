# ------------------------------------------------------------------------------
# prove_netlist.tcl   Verilog netlist of a layout database
# ------------------------------------------------------------------------------

read_db $::env(PROVE_DB)

# Taps, fillers and end caps have no logic and no timing view, and the
# checker refuses a cell that no library describes, so they are left out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(PROVE_NETLIST)
