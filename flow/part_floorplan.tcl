# ------------------------------------------------------------------------------
# part_floorplan.tcl   Partition die size from the synthesized netlist
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design rip_part

# ------------------------------------------------------------------ targets
# A partition 126 um tall keeps the die at 6:1 (900 x 150 um): four partitions
# at 47%, the centre at 45% and five 12 um channels fill 6 x (126 + 24) um. The
# core keeps 2.16 um from each die edge, which puts its rows and the macros' M4
# pins on one grid (8 rows, 45 M4 tracks).
set die_height  126.0
set core_margin 2.16
set row_height  0.27
set site_width  0.054
set target_utilization 0.47

# The eight banks stand in one row with five channels of at least 6.48 um
# (four pin channels and the image-pin gap) and two 2.16 um back-to-back gaps.
set bank_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set bank_row_width [expr {8 * $bank_width + 5 * 6.48 + 2 * 2.16}]

# ------------------------------------------------------------------ netlist area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Every flop is swapped for its scan twin at the floorplan, so it is counted at
# the twin's area.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cell_count
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
        set area [master_area $twin]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
}

# ------------------------------------------------------------------ die
set row_count   [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set core_width  [expr {($scan_area + $macro_area) / $target_utilization / $core_height}]
set core_width  [expr {max($core_width, $bank_row_width)}]
set core_width  [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set core_top    [expr {$core_margin + $core_height}]
set core_right  [expr {$core_margin + $core_width}]
set utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]

puts [format "%-28s %10d"   "standard cells"           $cell_count]
puts [format "%-28s %10d"   "flops"                    $flop_count]
puts [format "%-28s %10.1f" "cell area (um2)"          $cell_area]
puts [format "%-28s %10.1f" "cell area with scan (um2)" $scan_area]
puts [format "%-28s %10.1f" "macro area (um2)"         $macro_area]
puts [format "%-28s %10.3f x %.3f" "die (um)"          $die_width $die_height]
puts [format "%-28s %10.3f x %.3f" "core (um)"         $core_width $core_height]
puts [format "%-28s %10.1f %%" "utilization"           [expr {100 * $utilization}]]

set out [open $::env(FLOORPLAN_MK) w]
puts $out "export DIE_AREA  = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $core_margin $core_margin [format %.3f $core_right] [format %.3f $core_top]"
close $out
