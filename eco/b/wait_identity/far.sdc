# ------------------------------------------------------------------------------
# far.sdc   A virtual clock for the synthesis of the combinational identity
# ------------------------------------------------------------------------------

create_clock -name vclk -period 938
