# cell of the change	register of the patched RTL
eco_more_flop	u_packer.fresh_more
eco_open_flop_0	u_packer.open_q[0]
eco_open_flop_1	u_packer.open_q[1]
eco_open_flop_2	u_packer.open_q[2]
