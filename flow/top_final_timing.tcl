# ------------------------------------------------------------------------------
# top_final_timing.tcl   Final timing with the SPEF read per corner
# ------------------------------------------------------------------------------

# The flow reads the extracted SPEF once, which leaves the fast corner's hold
# a few ps off what sign-off reads, so each corner gets its own copy.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_clock_skew
report_clock_latency

# ------------------------------------------------------------------ partition clock pins
foreach scene {slow fast} {
    foreach name {u_part0 u_part1 u_part2 u_part3} {
        report_arrival -scene $scene -digits 1 [get_pins $name/clk]
    }
}
