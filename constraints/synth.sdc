# Synthesis times the test pins and the resets as ordinary inputs, so that register banks behind the reset bypass can
# get clock gates. Layout and sign-off read constraints/func.sdc alone.
set ::synthesis 1
source constraints/func.sdc
