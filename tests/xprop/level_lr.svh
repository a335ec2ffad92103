`define XPROP_TOP borkum_rtx_lr
`define XPROP_SCAN_CHAINS 22
`define XPROP_QUIET_CYCLES 2048
