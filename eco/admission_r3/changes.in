# Read admission revision 3 and ID revision 3 as new cells (functional ECO)

# fresh_more: the second count of the read admission, in a new flop of the spare flop's master on clk_core
cell eco_more_flop DFF clock=clk_core D=eco_more_next QN=eco_more_qn near=u_packer.fresh_ready/QN

# the reads of the last three slots that may open a packet, for the second count's entries
cell eco_open_flop_0 DFF clock=clk_core D=eco_open_next_0 QN=eco_open_qn_0 near=u_packer.read_q[0]/QN
cell eco_open_flop_1 DFF clock=clk_core D=eco_open_next_1 QN=eco_open_qn_1 near=u_packer.read_q[1]/QN
cell eco_open_flop_2 DFF clock=clk_core D=eco_open_next_2 QN=eco_open_qn_2 near=u_packer.read_q[2]/QN
@CONE

# the ingress reads on fresh_ready or fresh_more; the loads of fresh_ready's QN take their AND
cell eco_ready_and AND2x2_ASAP7_75t_R A=u_packer.fresh_ready/QN B=eco_more_qn Y=eco_ready_qn
@LOADS eco_ready_qn u_packer.fresh_ready/QN

# ID read in the access cycle
# The old D of csr_rdata[25] is 1 in the access cycle only on a read of ID or of a counter at 0x07 to
# 0x0B, and every counter address has addr_q[2] or addr_q[3] set. The flops give QN only.
cell eco_id_addr_nand NAND2 A=u_csr.addr_q[2]/QN B=u_csr.addr_q[3]/QN Y=eco_id_addr_high
cell eco_id_window_nor NOR2 A=eco_id_addr_high B=u_csr.access_q/QN Y=eco_id_window
cell eco_id_skip_nand NAND2 A=eco_id_window B=u_csr.csr_rdata[25]/D Y=eco_id_skip

# an ID read brings 0 on the old D of bit 1, so inverting it gives revision 3
cell eco_id_bit1_xnor XNOR2 A=u_csr.csr_rdata[1]/D B=eco_id_skip Y=eco_id_bit1
connect u_csr.csr_rdata[1]/D eco_id_bit1
