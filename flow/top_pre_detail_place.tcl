# ------------------------------------------------------------------------------
# top_pre_detail_place.tcl   Setup repair on the global placement
# ------------------------------------------------------------------------------

# The top's port and pose paths cross 200 to 500 um of channel, and the
# placement's repair sizes their repeaters for slew only. Setup repair here
# sizes them for delay before legalization, so that placed timing judges the
# paths as the later stages build them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_worst_slack -max

# Room beside the arbiter for a later functional ECO: its request-window
# logic lies there, and an ECO of a thousand cells on layout t7, where the
# arbiter was packed, was placed up to 78 um away and missed setup on the
# wires. Two sites a side on each arbiter cell leave that room as filler.
set_placement_padding -instances [get_cells u_arbiter/*] -left 2 -right 2
