# ------------------------------------------------------------------------------
# rip_part.sdc   Partition timing constraints for every mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow leaves it
# unset and then times the functional clocks with scan_en free, so that the
# shift paths get their hold repair in the same run.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------ clocks
set core_period 938
set ring_period 10000
if {$mode eq "shift"} {
    set core_period 10000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so their cell
# delays carry twice the standard derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------ modes
if {$mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------ port budgets
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ------------------------------------------------------------------ point stream (north)
# 375 ps outside the top plus 40 ps of channel
set stream_outside 415

set point_inputs [get_ports {pt_tdata[*] pt_tvalid pt_tlast}]
set_input_delay  {*}$core_clock -max $stream_outside $point_inputs
set_input_delay  {*}$core_clock -min 0               $point_inputs
set_output_delay {*}$core_clock -max $stream_outside [get_ports pt_tready]
set_output_delay {*}$core_clock -min 0               [get_ports pt_tready]

# ------------------------------------------------------------------ image stream (south)
set image_outputs [get_ports {im_tdata[*] im_tvalid im_tlast im_tuser}]
set_output_delay {*}$core_clock -max $stream_outside $image_outputs
set_output_delay {*}$core_clock -min 0               $image_outputs
set_input_delay  {*}$core_clock -max $stream_outside [get_ports im_tready]
set_input_delay  {*}$core_clock -min 0               [get_ports im_tready]

# ------------------------------------------------------------------ pose and request (east)
# half a core cycle on each side of the boundary
set core_half [expr {$core_period / 2.0}]

set pose_inputs [get_ports {pose_valid pose_data[*]}]
set_input_delay  {*}$core_clock -max $core_half $pose_inputs
set_input_delay  {*}$core_clock -min 0          $pose_inputs

set request_outputs [get_ports {preq_valid preq_time[*] preq_frame}]
set_output_delay {*}$core_clock -max $core_half $request_outputs
set_output_delay {*}$core_clock -min 0          $request_outputs

# ------------------------------------------------------------------ core reset and scan (north)
set core_control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -max $core_half $core_control
set_input_delay  {*}$core_clock -min 0          $core_control
set_output_delay {*}$core_clock -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0          [get_ports {scan_out[*]}]

# ------------------------------------------------------------------ ring (north)
# 5 ns outside each way, and the ring reset in the middle of its cycle
set ring_outside 5000

set ring_inputs [get_ports {ring_in_data[*] ring_in_sof ring_rst_n}]
set_input_delay  {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay  {*}$ring_clock -min 0             $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_sof}]
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0             $ring_outputs

# ------------------------------------------------------------------ clock crossing
# clk and ring_clk are asynchronous. Every signal between them enters a
# two-flop synchronizer, or is data held in a bridge register whose use a
# synchronized request qualifies, so only its delay is bounded, by the shorter
# period, and hold is not checked.
set crossing_bound [expr {min($core_period, $ring_period)}]

# ring to core: bridge request, holding register and ring reset state
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# core to ring: bridge acknowledge, read data and core reset state
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# no hold check across the asynchronous boundary, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check across the asynchronous boundary, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------ scan enable in the flow
if {$mode eq "flow"} {
    # scan_en changes only between shift and capture, at the 10 ns shift rate,
    # so the flow gives its paths ten core cycles instead of one.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # hold stays at the launch edge of that ten-cycle window
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
