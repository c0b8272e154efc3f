source constraints/func.sdc

# SCAN PINS
# The flow times scan_en and test_mode as ordinary core inputs, so that shift paths and the reset bypass get buffered and hold-repaired. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
# Both are constant in every sign-off mode. Against the ring flops their clk budget, counted from the core tree's mean arrival, would break the crossing bound that only sign-off's case analysis removes.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
