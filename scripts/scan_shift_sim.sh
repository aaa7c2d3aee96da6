#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh    Scan shift simulation of the final netlist
# ============================================================================
# Usage: scan_shift_sim.sh DATABASE CHAIN_LISTING WORK_FOLDER [CHAIN:POSITION]
# The optional last argument opens the scan input at that place in a chain.

set -euo pipefail

database=$1
listing=$2
work=$3
cut=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain lengths from the stitch listing
# ----------------------------------------------------------------------------
lengths=$(awk -F'\t' '$2 ~ /^[0-9]+$/ { n[$1]++ }
                      END { for (k = 0; k < 8; k++) printf "+length%d=%d ", k, n[k] }' "$listing")
echo "scan_shift_sim: $lengths"

cut_instance=""
if [ -n "$cut" ]; then
  cut_instance=$(awk -F'\t' -v chain="${cut%%:*}" -v position="${cut##*:}" \
                   '$1 == chain && $2 == position { print $3 }' "$listing")
  [ -n "$cut_instance" ] || { echo "FAIL scan shift: no flip-flop at $cut"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
ODB=$database NETLIST=$work/netlist.v CUT=$cut_instance \
  openroad -no_init -exit "$here/scan_shift_sim.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; echo "FAIL scan shift: no netlist written"; exit 1; }

TMPDIR=/tmp yosys -q -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $work/cells.v;
  read_liberty -lib $(ls $kit/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib | tr '\n' ' ');
  write_verilog -noattr -blackboxes $work/srams.v" > "$work/cells.log" 2>&1

# ----------------------------------------------------------------------------
# Enable pins watched through the shift
# ----------------------------------------------------------------------------
# Every bidirectional pad is a DQ pad. An escaped instance name keeps the
# space that ends it in the hierarchical reference.
awk -v dq_expected=32 -v macros_expected=10 '
  function probe(kind, instance, pin,    reference, name) {
    reference = instance ~ /^\\/ ? instance " ." pin : instance "." pin
    name = instance "/" pin
    sub(/^\\/, "", name)
    gsub(/\\/, "\\\\", name)
    assigns = assigns sprintf("  assign enable_probe[%d] = u_chip.%s;\n", count, reference)
    names = names sprintf("    enable_kind[%d] = \"%s\";\n    enable_name[%d] = \"%s\";\n", count, kind, count, name)
    count++
  }
  $1 == "sg13g2_IOPadInOut30mA" { probe("dq_enable", $2, "c2p_en"); dq++ }
  $1 ~ /^RM_IHPSG13_/ {
    macros++
    ports = $1 ~ /_2P_/ ? "A B" : "A"
    split(ports, port, " ")
    for (q in port) {
      probe("macro_enable", $2, port[q] "_MEN")
      probe("macro_enable", $2, port[q] "_WEN")
      probe("macro_enable", $2, port[q] "_REN")
    }
  }
  END {
    if (dq != dq_expected || macros != macros_expected) {
      printf "FAIL enables: %d DQ pads and %d SRAM macros in the netlist, expected %d and %d\n",
             dq, macros, dq_expected, macros_expected > "/dev/stderr"
      exit 1
    }
    printf "localparam int ENABLES    = %d;\n", count
    printf "localparam int DQ_ENABLES = %d;\n\n", dq
    printf "wire   [ENABLES-1:0] enable_probe;\n"
    printf "string               enable_kind [ENABLES];\n"
    printf "string               enable_name [ENABLES];\n\n"
    printf "%s\n", assigns
    printf "initial begin\n%send\n", names
  }' "$work/netlist.v" > "$work/scan_shift_enables.svh" \
  || { echo "FAIL enables: no list of enable pins"; exit 1; }
echo "scan_shift_sim: $(grep -c 'assign enable_probe' "$work/scan_shift_enables.svh") enable pins watched"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
verilator --binary --timing -j 4 --top-module scan_shift_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$work/obj" -o scan_shift_sim -I"$work" \
  "$here/scan_shift_sim.sv" "$work/cells.v" "$work/srams.v" "$work/netlist.v" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo "FAIL scan shift: no simulator built"; exit 1; }

"$work/obj/scan_shift_sim" $lengths +seed=7 | tee "$work/run.log"
