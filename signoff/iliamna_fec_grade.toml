# The 80 MHz grade's modes, power run and power goal, shared by its base and ECO configurations.

# Every mode passes the grade's core clock period to the constraints (constraints/period.sdc).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

# Power goal of the 80 MHz grade from release 2.0, set with the 90 MHz goal before any 2.0 layout was judged. The estimate in
# the specification's section "Speed grade" gives 97.6 mW at 90 MHz; the 90 MHz goal, that estimate with 2.5% kept, is the 100 mW ceiling, and this
# one follows by the relation P80 = 36.1 + (P90 - 36.1) x 8/9 for the SRAMs' fixed 36 mW and the leakage.
[[goal]]
figure = "power_mw"
max = 92.9
