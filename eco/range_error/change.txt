# err_status[5]: out-of-range group drops, sticky until a clear with mask bit 5 or a clk reset
#
# The set term is drop_group qualified by the write group's range: drop_group and (not is_write
# or (command_q[56] and command_q[55])); for a set-up or a close, drop_group already means a
# group at or above 48. The terms are formed by the command register, and the flop, which holds
# bit 5, stands by the port, so that the output path stays short.
bound 26

# Range of the write group: command_q[56] and command_q[55], from the registers' QN
connect spare_x028_y064_nor2_0/A from net _000062_
connect spare_x028_y064_nor2_0/B from net _000061_

# Not the set term: not ((not is_write or write high) and drop_group)
connect spare_x028_y064_oai21_0/A1 from net _016774_
connect spare_x028_y064_oai21_0/A2 from spare_x028_y064_nor2_0
connect spare_x028_y064_oai21_0/B from net _046654_

# Clear term: clear_valid and command_q[5]
connect spare_x028_y064_and2_0/A from net _046651_
connect spare_x028_y064_and2_0/B from net _015917_

# Both terms to the port's corner. The buffers lead the wires south of the SRAM columns and
# north again in the channel at x 108, where the seeded DRC draws reach; the direct way runs
# over the SRAMs' top row, whose windows the draws leave out.
connect spare_x039_y039_buf_0/A from spare_x028_y064_oai21_0
connect spare_x114_y039_buf_0/A from spare_x039_y039_buf_0
connect spare_x108_y089_buf_0/A from spare_x114_y039_buf_0
connect spare_x039_y039_buf_1/A from spare_x028_y064_and2_0
connect spare_x114_y039_buf_1/A from spare_x039_y039_buf_1
connect spare_x108_y089_buf_1/A from spare_x114_y039_buf_1

# Hold or set, then the clk-domain reset (net3895 is its complement); QN is not bit 5
connect spare_x108_y139_oai21_0/A1 from spare_x108_y139_dff_0
connect spare_x108_y139_oai21_0/A2 from spare_x108_y089_buf_1
connect spare_x108_y139_oai21_0/B from spare_x108_y089_buf_0
connect spare_x108_y139_and2_0/A from net net3895
connect spare_x108_y139_and2_0/B from spare_x108_y139_oai21_0
connect spare_x108_y139_dff_0/D from spare_x108_y139_and2_0

# Port buffer
connect spare_x108_y139_inv_0/A from spare_x108_y139_dff_0
drive port err_status[5] from spare_x108_y139_inv_0
