# ------------------------------------------------------------------------------
# save_congestion.tcl   Global-route congestion map from a DEF
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(FIFO_LEF)
read_def $::env(DEF)

# ------------------------------------------------------------------ global route
# Same layers and capacity adjustment as the flow's global route.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion

# ------------------------------------------------------------------ map
# The heat map is filled only in a session with the GUI, which also cannot
# write a picture offscreen, so the map is written as a table of gcells.
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
