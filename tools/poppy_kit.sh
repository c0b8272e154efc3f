POPPY=${POPPY:-poppy}
LAYPNR=${LAYPNR:-laypnr}
POPPY_THREADS=${POPPY_THREADS:-4}
SKY130=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
CELL_MODELS="$SKY130/sky130_fd_sc_hd/verilog/primitives.v $SKY130/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"

# The cells' functional views delay only the flops and latches by one step, so a zero-delay clock tree never races the data.
POPPY_GATE_OPTIONS="-DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --threads $POPPY_THREADS"

# SRAM MODELS
# The netlist loses the wrappers' VERBOSE parameter, so run-time copies default it to 0 to keep every access out of the log.
sram_models() {
  local out=$1/models
  mkdir -p "$out"
  SRAM_MODELS=""
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    local source=$SKY130/sky130_sram_macros/verilog/$sram.v
    [ -f "$source" ] || { echo "no SRAM model $source" >&2; return 1; }
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$source" > "$out/$sram.v"
    grep -q 'parameter VERBOSE = 0 ;' "$out/$sram.v" || { echo "VERBOSE default not found in $source" >&2; return 1; }
    SRAM_MODELS="$SRAM_MODELS $out/$sram.v"
  done
}

# NETLIST
# A layout database or DEF is written out as Verilog by the router, with the physical-only cells left out.
netlist_from() {
  local stage=$1 out=$2
  case "$stage" in
    *.v)
      NETLIST=$stage
      return 0
      ;;
    *.odb)
      printf 'read_db %s\n' "$stage" > "$out/netlist.tcl"
      ;;
    *.def)
      : "${TECH_LEF:?TECH_LEF is not set}" "${CELL_LEF:?CELL_LEF is not set}" "${SRAM_LEFS:?SRAM_LEFS is not set}"
      { printf 'read_lef %s\n' "$TECH_LEF" "$CELL_LEF" $SRAM_LEFS; printf 'read_def %s\n' "$stage"; } > "$out/netlist.tcl"
      ;;
    *)
      echo "unknown netlist source $stage" >&2
      return 1
      ;;
  esac
  printf 'write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} %s\n' "$out/netlist.v" >> "$out/netlist.tcl"
  "$LAYPNR" -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log" >&2; return 1; }
  NETLIST=$out/netlist.v
}
