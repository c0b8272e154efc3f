# CLOCK BALANCE
# The tree is built on placement estimates, and the global routes move SRAM clock pins up to 0.3 ns off the registers' mean. The tree is evened out again on the routes.
repair_clock_tree -max_skew 0.15
