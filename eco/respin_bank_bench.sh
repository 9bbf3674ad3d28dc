#!/bin/bash
# Bank bench on a patched copy
copy=$1
out=$2
shift 2
mkdir -p "$out"

# Build the bank and its own bench from the copy
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("designs/rrc_bank.json"))["files"]))' "$copy")
echo "rrc_bank_tb: building from $copy"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module rrc_bank_tb -Mdir "$out/obj" \
  $files tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v scripts/models/asap7_icg.v "$copy/tests/rrc_bank_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "rrc_bank_tb: build failed"; exit 1; }

# Run each test, one at a time
status=0
for run in "$@"; do
  log=$out/$run.log
  "$out/obj/Vrrc_bank_tb" +test=$run +seed=1 +period_ns=0.943 > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "rrc_bank_tb $run: pass"
  else
    echo "rrc_bank_tb $run: $(grep -m1 'BENCH FAIL' "$log" || echo "no verdict, see $log")"
    status=1
  fi
done
exit $status
