include = ["signoff/iliamna_fec.limits.toml", "signoff/iliamna_fec_common.toml"]
design = "design.json"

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

# Power goal of release 1.2, set from the estimate in the specification's power section before the layout was judged.
# Expected by group (mW): macro 46.5, sequential 14.4, clock 15.0, combinational 9.5, leakage 0.1; 85.5 in all.
# The goal keeps 5% over that estimate for the new clock tree, which was not yet built.
[[goal]]
figure = "power_mw"
max = 90.0
