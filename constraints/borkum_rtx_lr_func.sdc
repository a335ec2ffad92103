# Sign-off reads this file for the functional mode of borkum_rtx_lr, and the flow reads the base's
# own. The base's constraints take the chain count from the width of scan_in, so nothing is added.
source constraints/borkum_rtx_func.sdc
