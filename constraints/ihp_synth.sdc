# Synthesis of the IHP reference times the test pins and the resets as ordinary inputs, as constraints/synth.sdc does.
set ::synthesis 1
source constraints/ihp.sdc
