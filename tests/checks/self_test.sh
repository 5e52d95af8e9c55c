#!/usr/bin/env bash
set -uo pipefail

out=${1:-build/checks/self_test}
tile=${CHECK_TILE_ODB:-build/kf_tile/3_place.odb}
block=${CHECK_BLOCK_ODB:-build/kf_block/3_place.odb}
threads=${CHECK_THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
refused=0
missed=()

openroad_run() {
  openroad -no_init -no_splash -exit -threads "$threads" "$@"
}

# A check refuses its input when it exits with 1 and prints its FAIL line.
expect_fail() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^[A-Z_]+ FAIL' "$out/$name.log" | tail -1)
  if ((status == 1)) && [[ -n $line ]]; then
    echo "self-test: $name refused: $line"
    refused=$((refused + 1))
  else
    echo "self-test: $name NOT refused (exit $status), see $out/$name.log"
    missed+=("$name")
  fi
}

# BROKEN DATABASES
for entry in slvt_share:$tile tile_outline:$tile block_outline:$block; do
  name=${entry%%:*}
  BAD_CASE=$name BAD_SOURCE=${entry#*:} BAD_OUT=$out/$name.odb \
    openroad_run tests/checks/bad_inputs.tcl > "$out/$name.make.log" 2>&1 ||
    { echo "self-test: could not write the broken $name database, see $out/$name.make.log"; missed+=("$name"); continue; }
  CHECK_ODB=$out/$name.odb expect_fail "$name" openroad_run "checks/$name.tcl"
done

# NO CLOCK TREE
# The placed tile has none.
CHECK_CORNER=SS CHECK_ODB=$tile expect_fail clock_tree openroad_run checks/clock_tree.tcl

# CUT SCAN CHAIN
# Chain 1 is cut at its middle flop in a copy of the tile's netlist.
mkdir -p "$out/scan_source"
if SCAN_ODB=$tile SCAN_OUT=$out/scan_source openroad_run checks/scan_chains.tcl > "$out/scan_source/trace.log" 2>&1 &&
  python3 tests/checks/cut_chain.py "$out/scan_source/netlist.v" "$out/scan_source/chains.txt" 1 "$out/cut.v"; then
  CHECK_THREADS=$threads expect_fail scan_shift python3 checks/scan_shift.py kf_tile "$tile" \
    --netlist "$out/cut.v" --work "$out/scan"
else
  echo "self-test: could not cut a chain, see $out/scan_source"
  missed+=(scan_shift)
fi

# A HELD WIRE MOVED
# The ECO route's comparison of the wires it held, on two wires drawn on the placed tile.
CHECK_ODB=$tile expect_fail held_wires openroad_run tests/flow/held_wires_bad.tcl

# A CORNER SPACING AT A ROUTED WIRE
# The ECO route's own check after each round, on two wires drawn on the placed tile.
CHECK_ODB=$tile CHECK_OUT=$out/eco_check expect_fail eco_check openroad_run tests/flow/eco_check_bad.tcl

# MISSING ROUTED LEVELS
mkdir -p "$out/empty"
CHECK_BLOCK_OUT=$out/empty CHECK_TILE_OUT=$out/empty CHECK_TILE_LIB=$out/empty/kf_tile.lib \
  CHECK_WORK=$out/flat expect_fail flat_timing tclsh checks/flat_timing.tcl SS

if ((${#missed[@]})); then
  echo "CHECKS SELF-TEST FAIL: ${missed[*]} not refused"
  exit 1
fi
echo "CHECKS SELF-TEST PASS: $refused broken inputs refused"
