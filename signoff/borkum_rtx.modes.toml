# modes of both grades' base and ECO revisions
[[mode]]
name = "func"
sdc = ["constraints/borkum_rtx_func.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/borkum_rtx_shift.sdc"]
