# Neutral change on range_error: an inverter pair ahead of a register, in a group that range_error
# took two buffers of. It exercises the chain and is never signed off.
bound 4
insert spare_x114_y039_inv_0 spare_x114_y039_inv_1 before u_tagger.g_group[7].sequence_number_q[8]$_SDFFE_PP0P_/D
