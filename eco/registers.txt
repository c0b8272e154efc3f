# REGISTERS WHOSE NEXT STATE THE ERASURE RULE CHANGES
# The engine takes the erasure count at the start of a codeword into its fallback flag and its erasure total.
u_rs_decoder.u_engine.fallback$_DFFE_PP0P_
u_rs_decoder.u_engine.erasure_total[0]$_DFFE_PP0P_
u_rs_decoder.u_engine.erasure_total[1]$_DFFE_PP0P_
u_rs_decoder.u_engine.erasure_total[2]$_DFFE_PP0P_
u_rs_decoder.u_engine.erasure_total[3]$_DFFE_PP0P_
u_rs_decoder.u_engine.erasure_total[4]$_DFFE_PP0P_
