# ------------------------------------------------------------------------------
# new_logic.sdc   Clocks of the ECO-b logic alone
# ------------------------------------------------------------------------------

create_clock -name clk -period 938 [get_ports clk]
create_clock -name pend_clk -period 938 [get_ports pend_clk*]
