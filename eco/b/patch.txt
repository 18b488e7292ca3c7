# ------------------------------------------------------------------------------
# patch.txt   Change points of ECO b in the frozen top
# ------------------------------------------------------------------------------

# Round robin and issue
# Every functional load of a pend_ready register reads eligible instead, that
# is pend_ready & ~far_ahead, where far_ahead is wait_past & wait_clear. The
# register's output is inverted, so its loads take ~pend_ready | far_ahead,
# which one OAI21 forms from the inverted outputs of the wait registers. The
# inverter that this needs lies on pend_ready's side, whose leaf is about
# 35 ps earlier. The scan chain keeps the register's output.
rewire u_arbiter/pend_ready[0] QN OAI21x1_ASAP7_75t_R A1=~u_arbiter/wait_past[0] A2=~u_arbiter/wait_clear[0] B=u_arbiter/pend_ready[0]
rewire u_arbiter/pend_ready[1] QN OAI21x1_ASAP7_75t_R A1=~u_arbiter/wait_past[1] A2=~u_arbiter/wait_clear[1] B=u_arbiter/pend_ready[1]
rewire u_arbiter/pend_ready[2] QN OAI21x1_ASAP7_75t_R A1=~u_arbiter/wait_past[2] A2=~u_arbiter/wait_clear[2] B=u_arbiter/pend_ready[2]
rewire u_arbiter/pend_ready[3] QN OAI21x1_ASAP7_75t_R A1=~u_arbiter/wait_past[3] A2=~u_arbiter/wait_clear[3] B=u_arbiter/pend_ready[3]

# Clock leaves
# The wait registers check the same request segment as the past_newest
# register, so each joins the leaf of its sensor's past_newest.
clock u_arbiter/wait_past[0] u_arbiter/past_newest[0]
clock u_arbiter/wait_clear[0] u_arbiter/past_newest[0]
clock u_arbiter/wait_past[1] u_arbiter/past_newest[1]
clock u_arbiter/wait_clear[1] u_arbiter/past_newest[1]
clock u_arbiter/wait_past[2] u_arbiter/past_newest[2]
clock u_arbiter/wait_clear[2] u_arbiter/past_newest[2]
clock u_arbiter/wait_past[3] u_arbiter/past_newest[3]
clock u_arbiter/wait_clear[3] u_arbiter/past_newest[3]

# Shared inputs
# wait_past takes the same input as past_newest, so it reads that register's
# D net and keeps the compare off the new logic.
share u_arbiter/wait_past[0] u_arbiter/past_newest[0]
share u_arbiter/wait_past[1] u_arbiter/past_newest[1]
share u_arbiter/wait_past[2] u_arbiter/past_newest[2]
share u_arbiter/wait_past[3] u_arbiter/past_newest[3]

# Test ports
# The scan chains exist in the layout alone, so their outputs are not compared.
keep scan_out*

# Status read
# Bit 3 of the FLAGS read is the new KNOT_WAIT flag, so the ring's read data
# register takes a new input at that bit.
change u_ring_node/u_bridge/core_read_data[3] D
