# ------------------------------------------------------------------------------
# eco_metal_db.tcl   Database of a spliced metal-only ECO
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------ spare group
# A DEF carries no dont_touch marks: the group and its tie net get them back,
# as the frozen database has them.
set marked 0
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_SPARE_GROUP) [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
[$block findNet $::env(ECO_SPARE_TIE)] setDoNotTouch 1
puts "eco_metal_db: dont_touch on $marked cells of $::env(ECO_SPARE_GROUP) and on $::env(ECO_SPARE_TIE)"

# ------------------------------------------------------------------ checks
# The spliced wires meet the held ones here for the first time.
set faults [check_wiring -verbose]
puts "eco_metal_db: check_wiring $faults faults"
detailed_route -check_only -output_drc $::env(ECO_WORK)/final_drc.rpt
set markers 0
if {[file exists $::env(ECO_WORK)/final_drc.rpt]} {
    set report [open $::env(ECO_WORK)/final_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "eco_metal_db: $markers routing violations"
if {$faults > 0 || $markers > 0} {
    error "eco_metal_db: the spliced layout has $faults wiring faults and $markers routing violations"
}

write_db $::env(ECO_FINAL_DB)
