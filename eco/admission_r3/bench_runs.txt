# the two mixes whose rate the read admission sets, in one run that prints both figures in Gb/s
+test=short_packets +seed=11
