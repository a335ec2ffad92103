# port of admission_more_cone	net in the released layout (register pins by RTL name)
waiting_qn[0]	u_packer.waiting_q[0]/QN
waiting_qn[1]	u_packer.waiting_q[1]/QN
read_qn[0]	u_packer.read_q[0]/QN
read_qn[1]	u_packer.read_q[1]/QN
read_qn[2]	u_packer.read_q[2]/QN
close_qn[0]	u_packer.close_q[0]/QN
close_qn[1]	u_packer.close_q[1]/QN
close_qn[2]	u_packer.close_q[2]/QN
two_qn[0]	u_packer.two_q[0]/QN
two_qn[1]	u_packer.two_q[1]/QN
idle_zero_qn	u_packer.idle_zero_q/QN
idle_zero_stage_qn[1]	u_packer.idle_zero_stage_q[1]/QN
idle_zero_stage_qn[2]	u_packer.idle_zero_stage_q[2]/QN
packet_open_qn	u_packer.packet_open_q/QN
packet_count_qn[0]	u_packer.packet_count_q[0]/QN
packet_count_qn[1]	u_packer.packet_count_q[1]/QN
packet_count_qn[2]	u_packer.packet_count_q[2]/QN
idle_qn[0]	u_packer.idle_q[0]/QN
idle_qn[1]	u_packer.idle_q[1]/QN
idle_qn[2]	u_packer.idle_q[2]/QN
idle_qn[3]	u_packer.idle_q[3]/QN
idle_close_late_qn[0]	u_packer.idle_close_q[3][0]/QN
idle_close_late_qn[1]	u_packer.idle_close_q[3][1]/QN
idle_close_late_qn[2]	u_packer.idle_close_q[3][2]/QN
idle_close_late_qn[3]	u_packer.idle_close_q[3][3]/QN
close_slot	u_packer.close_q[0]/D
two_now	u_packer.two_q[0]/D
reserved_qn[0]	u_packer.reserved_q[0]/QN
reserved_qn[1]	u_packer.reserved_q[1]/QN
reserved_qn[2]	u_packer.reserved_q[2]/QN
read_next	u_packer.read_q[0]/D
core_reset_qn	u_rst_core_sync.stage_q[2]/QN
live_count_qn[0]	u_ack_table.count_q[0]/QN
live_count_qn[1]	u_ack_table.count_q[1]/QN
live_count_qn[2]	u_ack_table.count_q[2]/QN
live_count_qn[3]	u_ack_table.count_q[3]/QN
live_count_qn[4]	u_ack_table.count_q[4]/QN
live_count_qn[5]	u_ack_table.count_q[5]/QN
live_count_qn[6]	u_ack_table.count_q[6]/QN
live_count_qn[7]	u_ack_table.count_q[7]/QN
live_count_qn[8]	u_ack_table.count_q[8]/QN
credits_qn[0]	u_egress.credits_q[0]/QN
credits_qn[1]	u_egress.credits_q[1]/QN
credits_qn[2]	u_egress.credits_q[2]/QN
credits_qn[3]	u_egress.credits_q[3]/QN
credits_qn[4]	u_egress.credits_q[4]/QN
credits_qn[5]	u_egress.credits_q[5]/QN
flit_valid_qn	u_crc.out_valid/QN
more_next	eco_more_next
open_qn[0]	eco_open_qn_0
open_qn[1]	eco_open_qn_1
open_qn[2]	eco_open_qn_2
open_next[0]	eco_open_next_0
open_next[1]	eco_open_next_1
open_next[2]	eco_open_next_2
