# The 90 MHz grade's modes, power run and power goal, shared by its base and ECO configurations.

# Every mode passes the grade's core clock period to the constraints (constraints/period.sdc).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

# The power run simulates the workload at the grade's period.
[power]
workload = "test=workload +period_ns=11.111"

# Power goal of the 90 MHz grade, set before any 2.0 layout was judged: the estimate with 2.5% kept, which is the 100 mW ceiling;
# the estimate is 97.6 mW in the specification's section "Speed grade".
[[goal]]
figure = "power_mw"
max = 100.0
