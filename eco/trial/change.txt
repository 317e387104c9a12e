# Trial change: functionally neutral, on the base layout
# An inverter pair under the centre quad, in the tagger's group contexts, and a buffer at the
# port buffer of an east-edge output.
bound 7
insert spare_x114_y039_inv_0 spare_x114_y039_inv_1 before u_tagger.g_group[7].sequence_number_q[8]$_SDFFE_PP0P_/D
insert spare_x209_y047_buf_0 before port rep_data[112]
