foreach path [list $::env(STAGE_IN) $::env(EXTRACTION_RULES)] {
  if {![file isfile $path]} {
    error "handoff: no file $path for the $::env(CORNER) parasitics"
  }
}
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)

# EXTRACTION
# Each of the kit's rules files holds a single model, so the corner is chosen by the file.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(STAGE_OUT)/$::env(TOP).$::env(CORNER).spef
