# ID revision 1 to 2 in the kinds of the spare mix: an ID read loads 0 into csr_rdata[0] and 1 into
# csr_rdata[1]

# ID read in the access cycle
# The old D of csr_rdata[25] stands for most of the decode. It is 1 in the access cycle only on a read
# of ID (bit 25 of 0x52545801) or of a counter at 0x07 to 0x0B, because a write, a bad access and every
# other register load 0 into bit 25. Every counter address has addr_q[2] or addr_q[3] set, so those two
# bits tell the counters apart. The flops give QN only.
cell eco_id_addr_nand   NAND2 A=u_csr.addr_q[2]/QN B=u_csr.addr_q[3]/QN Y=eco_id_addr_high
cell eco_id_window_nor  NOR2  A=eco_id_addr_high B=u_csr.access_q/QN Y=eco_id_window
cell eco_id_skip_nand   NAND2 A=eco_id_window B=u_csr.csr_rdata[25]/D Y=eco_id_skip

# revision bits in front of the read-data registers
# An ID read brings 1 on the old D of bit 0 and 0 on that of bit 1, so inverting both gives revision 2.
cell eco_id_bit0_xnor   XNOR2 A=u_csr.csr_rdata[0]/D B=eco_id_skip Y=eco_id_bit0
cell eco_id_bit1_xnor   XNOR2 A=u_csr.csr_rdata[1]/D B=eco_id_skip Y=eco_id_bit1
connect u_csr.csr_rdata[0]/D eco_id_bit0
connect u_csr.csr_rdata[1]/D eco_id_bit1
