# the two mixes whose rate the read admission sets, each printing its figure in Gb/s
+test=three_beat_packets +seed=11
+test=two_beat_packets +seed=12
