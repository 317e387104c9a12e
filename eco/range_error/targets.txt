# Input terms of err_status[5], searched in the base's final netlist by scripts/net_functions.py.
# One 'name = expression' a line, in Python syntax over registers as the RTL names them and input
# ports. A bit select past the end of a register array reads 0, as the padded enable vector does.

# Command fields
cv = u_ingress.command_valid_q
opcode = u_ingress.command_q[127:124]
config_function = u_ingress.command_q[123:120]
write_group = u_ingress.command_q[56:51]
config_group = u_ingress.command_q[5:0]

# Command kinds
is_write = opcode == 1
setup_or_close = opcode == 2 and config_function in {0, 1}
is_clear = opcode == 2 and config_function == 2
clear_valid = cv and is_clear
write_valid = cv and is_write
packet_valid = cv and setup_or_close

# Range decode
# Each net is listed with its sense, so one line covers a bit and its complement.
write_group_5 = u_ingress.command_q[56]
write_group_4 = u_ingress.command_q[55]
config_group_5 = u_ingress.command_q[5]
config_group_4 = u_ingress.command_q[4]
write_high = u_ingress.command_q[56] and u_ingress.command_q[55]
config_high = u_ingress.command_q[5] and u_ingress.command_q[4]
range_kind = (is_write and write_high) or (setup_or_close and config_high)
range_term = cv and range_kind
write_disabled = not u_ingress.enable_q[write_group]
drop_group = cv and ((is_write and not u_ingress.enable_q[write_group]) or (setup_or_close and not (config_group < 48)))

# Resets
clk_reset = (test_mode and not rst_n) or (not test_mode and (not u_reset_control.clk_sync_q[1] or u_reset_control.mbist_q))
mbist_reset = (test_mode and not rst_n) or (not test_mode and not u_reset_control.clk_sync_q[1])
rclk_reset = (test_mode and not rrst_n) or (not test_mode and (not u_reset_control.rclk_sync_q[1] or u_reset_control.u_mbist_sync.q))

# Register storage
# Each flop's data input must be the register's next value, or its complement if the flop holds
# the register inverted. Every flop with a synchronous reset is checked under the reset terms.
next u_ingress.command_q[124] = cmd_data[124]
next u_reset_control.mbist_q = mbist_en
next u_reset_control.clk_sync_q[0] = 1
next u_reset_control.clk_sync_q[1] = u_reset_control.clk_sync_q[0]
next u_reset_control.both_q = clk_reset and (not u_reset_control.u_rclk_state_sync.q or u_reset_control.both_q)
reset clk_reset mbist_reset rclk_reset

# Places
# Spare groups are ranked by their distance to the centroid of each 'near' line.
near u_ingress.command_valid_q u_ingress.command_q[127] u_ingress.command_q[126] u_ingress.command_q[125] u_ingress.command_q[124]
near err_status[5]
place u_ingress.command_q[123] u_ingress.command_q[122] u_ingress.command_q[121] u_ingress.command_q[120]
place u_ingress.command_q[56] u_ingress.command_q[55] u_ingress.command_q[5] u_ingress.command_q[4]
place error_q[0] error_q[1] error_q[2] error_q[3] error_q[4]
place err_status[0] err_status[1] err_status[2] err_status[3] err_status[4] err_status[6] err_status[7]
