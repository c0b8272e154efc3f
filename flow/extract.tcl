foreach path [list $::env(DEF) $::env(EXTRACTION_RULES) $::env(KIT_TECH_LEF)] {
  if {![file isfile $path]} {
    error "extraction: no file $path"
  }
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

# VIA RESISTANCE
# The platform's technology LEF gives the cuts no resistance, so each cut layer takes the value of the kit's own technology LEF.
set channel [open $::env(KIT_TECH_LEF)]
set kit_lef [read $channel]
close $channel
set cuts 0
set layer ""
set cut 0
foreach line [split $kit_lef "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extraction: cut layer $layer of the kit's LEF is not in the platform's"
    }
    $tech_layer setResistance $ohms
    puts "extraction: $layer $ohms ohm a cut"
    incr cuts
  }
}
if {$cuts != 5} {
  error "extraction: found the resistance of $cuts cut layers in $::env(KIT_TECH_LEF), expected 5"
}

# PARASITICS
# Each of the kit's rules files holds a single model, so the corner is chosen by the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)
