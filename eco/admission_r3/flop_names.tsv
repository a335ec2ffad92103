# cell of the change	register of the patched RTL
eco_more_flop	u_packer.fresh_more
