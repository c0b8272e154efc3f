# Synthesis times the test pins and the resets as ordinary inputs, so that register banks behind the reset bypass can
# get clock gates. Layout and sign-off read constraints/func.sdc alone.
set ::synthesis 1
source constraints/func.sdc

# SYNTHESIS MARGIN
# Synthesis estimates wires but not the layout's clock tree, whose on-chip variation on 4 ns of insertion and skew
# cost each worst path of release 1.3 0.3 to 0.5 ns at 90 MHz. Synthesis therefore builds for a setup uncertainty
# larger by SYNTH_MARGIN_NS.
set synthesis_margin [expr {[info exists ::env(SYNTH_MARGIN_NS)] ? $::env(SYNTH_MARGIN_NS) : 2.0}]
set_clock_uncertainty -setup [expr {0.375 + $synthesis_margin}] [get_clocks clk]
