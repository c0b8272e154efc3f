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
