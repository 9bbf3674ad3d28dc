#!/usr/bin/env bash
# Scan shift simulation of a placed level
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh LEVEL [ODB]}
odb=${2:-build/$level/results/3_place.odb}

# DAMAGE=bypass cuts a flop out of chain 1 in the netlist copy, and
# LENGTH_OFFSET makes the bench expect longer chains than walked
damage=${DAMAGE:-}
length_offset=${LENGTH_OFFSET:-0}
simulator=${SIM:-icarus}
seed=${SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

out=build/scan_shift/$level${damage:+-$damage}
[[ $length_offset != 0 ]] && out=$out-offset$length_offset
mkdir -p "$out"
rm -f "$out"/{netlist.v,chains.txt,chains.svh,order.txt,masters.txt,physical.v,sim.vvp,sim.log}

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL $level"
  exit 1
}

[[ -f $odb ]] || fail "no database $odb"

# Take clock and reset ports from the design file
clocks=clk
resets=rst_n
if [[ -f designs/$level.json ]]; then
  read -r clocks resets < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
clocks = [clock["port"] for clock in design.get("clocks", [])]
resets = [reset["port"] for reset in [design.get("reset", {})] + design.get("more_resets", [])
          if reset.get("active", "low") == "low" and "port" in reset]
print(",".join(clocks) or "clk", ",".join(resets) or "-")' "designs/$level.json")
fi
echo "scan_shift: $level from $odb, clocks ${clocks//,/ }, resets ${resets//,/ } held high"

# Walk the chains and write the netlist
echo "scan_shift: walking chains and writing the netlist"
ODB=$odb OUT_DIR=$out CLOCK_PORTS=${clocks//,/ } RESET_PORTS=${resets//,/ } \
  DAMAGE=$damage PARTITION_DIR=build/scan_shift \
  openroad -no_splash -no_init -threads 2 -exit scripts/scan_shift/netlist.tcl \
  > "$out/netlist.log" 2>&1 || { cat "$out/netlist.log"; fail "chain walk or netlist failed"; }
grep -E '^(scan_shift|FAIL)' "$out/netlist.log"
chains=$(grep -c '^chain ' "$out/chains.txt")

# Build the cell models from the Liberty files once
cells=build/scan_shift/asap7_cells.v
if [[ ! -s $cells ]]; then
  echo "scan_shift: reading ASAP7 Liberty into $cells"
  script=""
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*; do
        script+="read_liberty -ignore_miss_func $lib; "
      done
    done
  done
  yosys -q -p "$script write_verilog -noattr $cells.new" > "$out/yosys.log" 2>&1 ||
    { cat "$out/yosys.log"; fail "yosys could not read the Liberty files"; }
  mv "$cells.new" "$cells"
fi

# Take partition netlists for partition instances, from their own runs
sources=("$out/netlist.v" "$cells" scripts/models/asap7_icg.v "$out/physical.v" tb/models/*.v)
while read -r master; do
  if [[ -f build/scan_shift/$master/netlist.v ]] && grep -q "^module $master" "build/scan_shift/$master/netlist.v"; then
    sources+=("build/scan_shift/$master/netlist.v")
  fi
done < "$out/masters.txt"

# Check that every master has a model
missing=()
while read -r master; do
  grep -qE "^(module|\`ASAP7_ICG\()[[:space:]]*$master\b" "${sources[@]}" || missing+=("$master")
done < "$out/masters.txt"
(( ${#missing[@]} == 0 )) || fail "no model for ${missing[*]}"

# Compile and run
echo "scan_shift: compiling $((${#sources[@]} + 1)) files with $simulator"
compile_start=$SECONDS
case $simulator in
  icarus)
    iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/sim.vvp" tests/scan_shift_tb.sv "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; fail "compile failed"; }
    echo "scan_shift: compiled in $((SECONDS - compile_start)) s"
    run=(vvp -n "$out/sim.vvp" "+seed=$seed" "+length_offset=$length_offset")
    ;;
  verilator)
    verilator --binary --top-module scan_shift_tb -j 2 --timing -O1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-PINMISSING -I"$out" -Mdir "$out/verilator" -o sim \
      -CFLAGS -O1 tests/scan_shift_tb.sv "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; fail "compile failed"; }
    echo "scan_shift: compiled in $((SECONDS - compile_start)) s"
    run=("$out/verilator/sim" "+seed=$seed" "+length_offset=$length_offset")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
run_start=$SECONDS
set +e
"${run[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
echo "scan_shift: simulated in $((SECONDS - run_start)) s"

# Judge by the bench's own lines and the exit status
passed=$(grep -c '^PASS chain' "$out/sim.log" || true)
failed=$(grep -c '^FAIL chain' "$out/sim.log" || true)
if (( status != 0 || failed != 0 || passed != chains )); then
  fail "$passed of $chains chains passed, simulator exit $status, $((SECONDS - start)) s in all"
fi
echo "SCAN SHIFT PASS $level: $chains chains of $(awk '{print $4}' "$out/chains.txt" | paste -sd, | sed 's/,/, /g') flops, $((SECONDS - start)) s in all"
