source flow/open.tcl
source $::env(GEOMETRY)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Straps go in pairs, offset so that one pair runs along each inner edge of the keep-out.
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.6 -pitch 27.14 -offset [dict get $strap_offsets met4]
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.6 -pitch 27.2 -offset [dict get $strap_offsets met5]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met5 straps cross every SRAM and drop onto its met4 supply rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(STAGE_OUT)/pdn.odb
write_def $::env(STAGE_OUT)/pdn.def
