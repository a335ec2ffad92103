# none: the derivative's short_packets run takes the mixes within the bench patch
