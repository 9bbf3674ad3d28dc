#!/usr/bin/env bash
# Four-state reset check of rrc_top in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# FRONTEND=slang elaborates the RTL with yosys-slang, as synthesis does, and
# simulates the Verilog it writes. DAMAGE=unreset builds with a copy of the
# response port whose head_valid is left out of reset.
frontend=${FRONTEND:-slang}
damage=${DAMAGE:-}
start=$SECONDS

out=build/reset_xcheck/$frontend${damage:+-$damage}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "reset_xcheck: $*"
  echo "RESET XCHECK FAIL ($frontend${damage:+, $damage})"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# List the RTL of the top from its design file
mapfile -t files < <(python3 -c '
import json
for name in json.load(open("designs/rrc_top.json"))["files"]:
    print(name)')
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_64x256.v
        scripts/models/asap7_icg.v)
echo "reset_xcheck: ${#files[@]} RTL files from designs/rrc_top.json, front end $frontend"

# Swap in a damaged copy of one file, built in the run folder
if [[ $damage == unreset ]]; then
  original=rtl/top/rrc_response_port.sv
  copy=$out/$(basename $original)
  sed 's/head_valid <= 1'"'"'b0;/head_valid <= head_valid;/' $original > "$copy"
  cmp -s $original "$copy" && fail "could not take head_valid out of reset in $copy"
  files=("${files[@]/#$original/$copy}")
  echo "reset_xcheck: using $copy, head_valid is not reset"
elif [[ -n $damage ]]; then
  fail "unknown damage $damage"
fi

# Compile
compile_start=$SECONDS
case $frontend in
  icarus)
    iverilog -g2012 -s reset_xcheck_tb -o "$out/sim.vvp" "${files[@]}" "${models[@]}" \
      tests/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 || {
      grep -E 'error|sorry' "$out/compile.log" | grep -v 'constant selects in always_' | sort -u | head -20
      fail "Icarus could not compile the RTL ($(grep -cE 'error|sorry' "$out/compile.log") error lines in $out/compile.log)"
    }
    ;;
  slang)
    yosys -p "read_slang ${files[*]} ${models[*]} --top rrc_top; hierarchy -top rrc_top; proc; \
      write_verilog -noattr $out/rrc_top_elaborated.v" > "$out/yosys.log" 2>&1 || {
      grep -iE 'error' "$out/yosys.log" | head -20
      fail "yosys-slang could not elaborate the RTL"
    }
    iverilog -g2012 -s reset_xcheck_tb -o "$out/sim.vvp" "$out/rrc_top_elaborated.v" \
      tests/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 || {
      head -20 "$out/compile.log"
      fail "Icarus could not compile the elaborated Verilog"
    }
    ;;
  *)
    fail "unknown front end $frontend"
    ;;
esac
echo "reset_xcheck: compiled in $((SECONDS - compile_start)) s"

# Run, with a time limit
run_start=$SECONDS
set +e
timeout 900 vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
echo "reset_xcheck: simulated in $((SECONDS - run_start)) s"
(( status == 0 )) || fail "simulator exit $status"
grep -q '^RESET XCHECK FAIL' "$out/sim.log" && fail "unknown control outputs after reset"
grep -q '^RESET XCHECK PASS' "$out/sim.log" || fail "the bench gave no result"
echo "RESET XCHECK PASS ($frontend), $((SECONDS - start)) s in all"
