# ----------------------------------------------------------------------------
# metal_trial.tcl  Trial metal-only change on the release 1.4 base
# ----------------------------------------------------------------------------

# Names are those of the base's final database. The trial is not released.

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------

# Revision 2: bit 0 moves to its low tie and bit 1 to its high tie.
move_loads {u_csr.u_revision.g_bit[0].u_high} H {u_csr.u_revision.g_bit[0].u_low} L
move_loads {u_csr.u_revision.g_bit[1].u_low} L {u_csr.u_revision.g_bit[1].u_high} H

# ----------------------------------------------------------------------------
# Inverter pair in lane 0
# ----------------------------------------------------------------------------

# Net _045472_ runs from an OA332x1 to the input of an INVx2, both within
# 3.5 um of module spare_31, with 579.0 ps of setup slack at SS and 63.9 ps
# of hold at FF in the base. Two INVx1 in series cost far less setup than
# that and only add to hold, and the small load keeps their slew low.
set cut_net [net_of _106225_ A]
attach_pin spare_31_inv_0 A $cut_net
attach_pin spare_31_inv_0 Y spare_31_inverted
attach_pin spare_31_inv_1 A spare_31_inverted
attach_pin spare_31_inv_1 Y spare_31_restored
attach_pin _106225_ A spare_31_restored

# ----------------------------------------------------------------------------
# Spare flip-flop on clk
# ----------------------------------------------------------------------------

# Module spare_28 becomes one more bit of the lane's l_reg group. Its gate
# takes the enable of the group's gate, 5.2 um away, and flip-flop 0 takes
# the output of l_reg[22], 4.2 um away. The module's flip-flops are clocked
# 6.5 ps ahead of that register at FF, so hold gains.
attach_pin spare_28_icg_0 ENA [net_of {g_lane[0].u_lane.u_factor.g_multiplier[1].u_multiplier_gate.u_icg} ENA]
attach_pin spare_28_flop_0 D [net_of {g_lane[0].u_lane.u_factor.l_reg[22]$_DFF_P_} QN]

# ----------------------------------------------------------------------------
# Spare flip-flop on lite_clk
# ----------------------------------------------------------------------------

# Module spare_21 takes the enable of the idle timeout's low gate, the
# nearest lite_clk gate at 26 um, and flip-flop 0 the output of the read
# data register r_data_q[4], 7.6 um away. That register is clocked 3.4 ps
# ahead of the module's flip-flops at FF, which hold must cover.
attach_pin spare_21_icg_0 ENA [net_of u_csr.u_timeout_low_gate.u_icg ENA]
attach_pin spare_21_flop_0 D [net_of {u_csr.r_data_q[4]$_DFFE_PP_} QN]
