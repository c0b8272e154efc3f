# Setup paths under a slack threshold at one corner, one for each endpoint, in full. scripts/path_classes.py reads them
# with the placed DEF and sorts them by unit, with logic levels, distance, fanout, skew and the derated clock part.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(SDC)

# PATHS
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_BELOW) \
  -fields {fanout} -digits 3 > $::env(STAGE_OUT)/paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $::env(STAGE_OUT)/worst_path.rpt

# SRAM READS
# Worst setup slack from each SRAM port's read data to the wrapper's capture register, an estimate on the typical-only views.
set reads [open $::env(STAGE_OUT)/sram_reads.tsv w]
puts $reads "capture_register\tslack_ns"
foreach inst [get_cells -hierarchical *u_macro] {
  set wrapper [string range [get_full_name $inst] 0 end-8]
  set found 0
  foreach port {0 1} {
    # A port that is only written has no capture register left after synthesis.
    set pins [get_pins -quiet ${wrapper}.p${port}_rdata*/D]
    if {![llength $pins]} {
      puts $reads "${wrapper}.p${port}_rdata\tnot read"
      continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts $reads [format "%s.p%d_rdata\t%.3f" $wrapper $port [get_property $path slack]]
    incr found
  }
  if {!$found} {
    error "no capture register in $wrapper"
  }
}
close $reads
