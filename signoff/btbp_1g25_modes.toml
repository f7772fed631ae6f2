# Comrie-BTBP sign-off, 1.25 GHz grade modes

# one constraint set by mode; BTBP_GRADE picks the grade's period and port
# budgets in constraints/btbp.sdc
[[mode]]
name = "func"
sdc = ["constraints/btbp_func.sdc"]
vars = { BTBP_GRADE = "1g25" }

[[mode]]
name = "shift"
sdc = ["constraints/btbp_shift.sdc"]
vars = { BTBP_GRADE = "1g25" }

[[mode]]
name = "mbist"
sdc = ["constraints/btbp_mbist.sdc"]
vars = { BTBP_GRADE = "1g25" }

# power on the workload run at the grade's period
[power]
workload = "test=workload +period_ns=0.8"

# scan data and MBIST status outside shift: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]
