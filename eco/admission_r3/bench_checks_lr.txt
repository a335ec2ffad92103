# the derivative's short_packets run, with the admission monitor
+test=short_packets +seed=2
