# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers pair by name with the RTL, and constant or equal ones stay, so the sign-off logic checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register banks that share a load enable of at least this many bits get a clock gate of the kit.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# DESIGN
# The SRAM models are read only for their ports and parameters. The macros stay black boxes timed by their Liberty.
read_rtl -top $top {*}[concat {*}[lmap path $::env(SYNTH_INCLUDES) { list -include $path }]] {*}$::env(SYNTH_FILES)
foreach model $::env(SYNTH_MACRO_MODELS) {
  read_rtl -blackbox [file rootname [file tail $model]] $model
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
