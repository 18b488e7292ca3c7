# ------------------------------------------------------------------------------
# scan_swap.tcl   Replace every flop by its scan twin
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN and DFFLQN have scan twins SDFH and SDFL of the same drive, all with
# an inverting output, so the stored polarity does not change. The twin is
# always LVT, whatever Vt the floorplan's repair gave the flop. Each scan input
# is tied to the flop's own output until the chains are stitched after global
# placement, which gives placement the load of a chain without its wires.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_\w+$} $master_name -> edge drive]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}.qn]
    }

    set scan [odb::dbInst_create $block $twin ${name}.scan]
    [$scan findITerm D]   connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN]  connect $output
    [$scan findITerm SI]  connect $output
    [$scan findITerm SE]  connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
