# ------------------------------------------------------------------------------
# timer_setup.tcl   Router timer settings for sign-off timing
# ------------------------------------------------------------------------------

# The router's timer charges the inputs of a gate that carry one signal as
# switching together, about 9 ps on each full-adder arc, which the sign-off
# timer does not. They are timed one by one instead, so that flat timing reads
# a path as sign-off does.
set_joint_inputs 0
