# ------------------------------------------------------------------------------
# eco_metal_route.tcl   Route the changed nets of a metal-only ECO
# ------------------------------------------------------------------------------

# The scratch DEF holds every other net as special wires, which the router
# neither moves nor routes over. The session starts from that DEF rather than
# from a database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------ layers
set_routing_layers -signal $::env(ECO_METAL_LAYERS)
lassign [split $::env(ECO_METAL_LAYERS) -] bottom_layer top_layer

# ------------------------------------------------------------------ route
global_route -guide_file $::env(ECO_WORK)/scratch.guide -verbose
# A route that does not close spends the time limit on new starts, and a
# further call goes on from its wires.
set report $::env(ECO_WORK)/scratch_drc.rpt
for {set call 1} {$call <= $::env(ECO_METAL_CALLS)} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -bridge_antennas -droute_time_limit $::env(ECO_METAL_TIME_LIMIT) -output_drc $report
    if {![file exists $report] || [file size $report] == 0} {
        break
    }
}
puts "eco_metal_route: [expr {min($call, $::env(ECO_METAL_CALLS))}] calls of the detailed router"

write_def $::env(ECO_ROUTED_DEF)
