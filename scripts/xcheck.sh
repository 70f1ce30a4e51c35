#!/usr/bin/env bash
# Reset X check in Icarus

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/xcheck.sh [--netlist FILE | --db FILE] [--fault] [--out DIR] [+PLUSARG...]"
}

netlist=
database=
fault=0
out=
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift 2 || { usage; exit 2; } ;;
    --db) database=${2:-}; shift 2 || { usage; exit 2; } ;;
    --fault) fault=1; shift ;;
    --out) out=${2:-}; shift 2 || { usage; exit 2; } ;;
    +*) plusargs+=("$1"); shift ;;
    *) usage; exit 2 ;;
  esac
done

view=rtl
name=rtl
if [ -n "$database" ]; then
  view=netlist
  name=layout
elif [ -n "$netlist" ]; then
  view=netlist
  name=netlist
fi
[ "$fault" = 1 ] && name=${name}_fault
out=${out:-build/xcheck/$name}
label="xcheck $name"

# Fail whatever keeps the check from running
cannot_run() {
  echo "$label: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3 timeout sed cmp; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done

kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/cases/xcheck_tb.sv
sram_models=(models/sky130_sram_1kbyte_1rw1r_32x256_8.v models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$bench" "${sram_models[@]}"; do
  [ -f "$file" ] || cannot_run "$file not found"
done

rm -rf "$out"
mkdir -p "$out" || cannot_run "cannot create $out"

# Write the netlist of a layout database
if [ -n "$database" ]; then
  command -v openroad > /dev/null || cannot_run "openroad not found"
  [ -f "$database" ] || cannot_run "database $database not found"
  netlist=$out/$(basename "$database" .odb).v
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$netlist" > "$out/write_netlist.tcl"
  echo "$label: writing the netlist of $database"
  openroad -no_init -exit -threads 2 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    cannot_run "openroad could not write the netlist, log in $out/write_netlist.log"
fi

# Collect the design sources
design=()
if [ "$view" = rtl ]; then
  rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    cannot_run "cannot read the file list in design.json"
  while read -r file; do
    [ -f "$file" ] || cannot_run "$file not found"
    design+=("$file")
  done <<< "$rtl_files"
  time_limit=${XCHECK_TIME_LIMIT:-120}
else
  [ -f "$netlist" ] || cannot_run "netlist $netlist not found (make synth writes it)"
  source_file=${database:-$netlist}
  echo "$label: design from $source_file, written $(date -r "$source_file" '+%Y-%m-%d %H:%M')"
  design=("$netlist")
  time_limit=${XCHECK_TIME_LIMIT:-900}
fi

# Copy the design and plant the fault
if [ "$fault" = 1 ]; then
  fault_script=tests/cases/xcheck_fault_$view.sed
  [ -f "$fault_script" ] || cannot_run "$fault_script not found"
  mkdir -p "$out/design"
  copies=()
  planted=0
  for file in "${design[@]}"; do
    copy=$out/design/$(basename "$file")
    sed -f "$fault_script" "$file" > "$copy" || cannot_run "sed failed on $file"
    if ! cmp -s "$file" "$copy"; then
      echo "$label: fault planted in $copy"
      diff "$file" "$copy" | sed 's/^/  /'
      planted=$((planted + 1))
    fi
    copies+=("$copy")
  done
  [ $planted -gt 0 ] || cannot_run "$fault_script changed no line of the design"
  design=("${copies[@]}")
fi

# Compile with the kit's functional cell models
echo "$label: compiling"
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s rubicon_sfp_xcheck_tb -o "$out/xcheck.vvp" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "${sram_models[@]}" "${design[@]}" "$bench" \
    > "$out/compile.log" 2>&1; then
  grep -v "warning: \|sorry: constant selects" "$out/compile.log" | head -20
  cannot_run "iverilog failed, log in $out/compile.log"
fi

# Run the bench
echo "$label: simulating, limit $time_limit s, log in $out/sim.log"
timeout "$time_limit" vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status = 124 ] && cannot_run "simulation stopped at the $time_limit s limit"

grep '^xcheck: ' "$out/sim.log"
grep '^ERROR [0-9]' "$out/sim.log" | head -5
verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || cannot_run "the bench ended without a verdict (exit $status)"
[ $status = 0 ] || cannot_run "vvp exited with $status"

# Count design assertions that fired once the resets were applied
assertions=$(awk '/^xcheck: asserting/ { armed = 1 } armed && /^ERROR: / { count++ } END { print count + 0 }' "$out/sim.log")
early=$(awk '/^xcheck: asserting/ { exit } /^ERROR: / { count++ } END { print count + 0 }' "$out/sim.log")
[ "$early" -gt 0 ] && echo "$label: note: $early design assertions fired on the unknown state before reset, not counted"
[ "$assertions" -gt 0 ] && awk '/^xcheck: asserting/ { armed = 1 } armed && /^ERROR: / { print; getline; print; if (++shown == 3) exit }' "$out/sim.log"

unknowns=$(grep -c '^xcheck: [a-z_]* unknown in ' "$out/sim.log")
echo "$label: $verdict, $assertions design assertions after reset, $seconds s"

if [ "$fault" = 1 ]; then
  if [ "$verdict" != "XCHECK PASS" ] && [ "$unknowns" -gt 0 ]; then
    echo "$label: PASS, the check reported unknown outputs on the faulty design, as it must"
    exit 0
  fi
  echo "$label: FAIL, the check did not report an unknown output on the faulty design"
  exit 1
fi

if [ "$verdict" = "XCHECK PASS" ] && [ "$assertions" = 0 ]; then
  echo "$label: PASS"
  exit 0
fi
echo "$label: FAIL"
exit 1
