#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# SETTINGS
# NETLIST and CHAINS_FILE pick the design; the chain list defaults to the one beside the netlist.
netlist=${NETLIST:-build/flow/results/6_final.v}
chains=${CHAINS_FILE:-$(dirname "$netlist")/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
build_limit=${BUILD_TIMEOUT:-900}
run_limit=${RUN_TIMEOUT:-300}
jobs=4
mkdir -p "$out"

# CELL MODELS
# The kit's Verilog models exist for RVT only, so the LVT and SLVT cells, and the RVT cells of the
# final stage's hold ECO alike, are modelled from their Liberty functions by yosys. Clock gates have
# no function there and use the project's own model. The models are made again when the list of
# Liberty files changes.
cell_models() {
  local models=$out/cells lib copy reads="" libs
  libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_TT_nldm_2* 2>&1)
  if [ -s "$models/cells.v" ] && [ "$libs" = "$(cat "$models/libs.txt" 2>/dev/null)" ]; then
    return 0
  fi
  rm -f "$models/cells.v"
  mkdir -p "$models/lib"
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_TT_nldm_2*; do
    [ -f "$lib" ] || { echo "missing Liberty file $lib"; return 1; }
    copy=$models/lib/$(basename "$lib" .gz)
    case $lib in
      *.gz) gunzip -c "$lib" > "$copy" || return 1 ;;
      *) cp "$lib" "$copy" || return 1 ;;
    esac
    reads+="read_liberty -ignore_miss_func $copy; "
  done
  if ! yosys -q -l "$models/yosys.log" -p "$reads write_verilog -noattr $models/cells.new.v" > /dev/null 2>&1; then
    tail -5 "$models/yosys.log"
    return 1
  fi
  mv "$models/cells.new.v" "$models/cells.v"
  echo "$libs" > "$models/libs.txt"
}

# Clock gates of other sizes or flavours are renamed copies of the ICGx1 model. Cells without
# signal pins (taps, fill) become empty modules. Any other cell without a model stops the build.
extra_models() {
  local netlist=$1 extra=$2 cell status=0
  : > "$extra"
  for cell in $(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$netlist" | awk '{print $1}' | sort -u); do
    if grep -q "^module $cell(" "$out/cells/cells.v" || [ "$cell" = ICGx1_ASAP7_75t_L ]; then
      continue
    fi
    case $cell in
      ICG*) sed "s/ICGx1_ASAP7_75t_L/$cell/" tb/cells/ICGx1_ASAP7_75t_L.v >> "$extra" ;;
      TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >> "$extra" ;;
      *) echo "no simulation model for $cell"; status=1 ;;
    esac
  done
  return $status
}

# SIMULATION
# Returns 0 on a pass, 1 when the testbench reports a failure, 2 when anything else goes wrong.
simulate() {
  local netlist=$1 chains=$2 dir=$3 start
  mkdir -p "$dir"
  [ -s "$netlist" ] || { echo "missing netlist $netlist"; return 2; }
  [ -s "$chains" ] || { echo "missing chain list $chains"; return 2; }

  # Chain table: flops, shift cycles and output inversion of each chain. Every SDFH and SDFL has
  # only QN, so each stage inverts. A falling-edge flop at a chain's end takes the last rising-edge
  # flop's bit in the same cycle, which makes the chain one cycle shorter than its flop count.
  awk '!/^#/ && NF >= 5 { flops[$1]++; if ($4 == "fall") falling[$1]++; last[$1] = $5 }
       END { for (c in flops) print c, flops[c], flops[c] - (falling[c] > 0 && falling[c] < flops[c]), (last[c] + 1) % 2 }' \
    "$chains" | sort -n > "$dir/chains.txt"

  extra_models "$netlist" "$dir/extra_cells.v" || return 2
  start=$SECONDS
  if ! timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -j "$jobs" --x-assign fast --x-initial fast --top-module scan_shift_tb -Mdir "$dir/obj" -o sim \
       "$out/cells/cells.v" tb/cells/ICGx1_ASAP7_75t_L.v "$dir/extra_cells.v" rtl/model/fakeram7_64x256.sv \
       "$netlist" tests/scan_shift/scan_shift_tb.sv > "$dir/build.log" 2>&1; then
    grep -m5 -e "%Error" -e "Terminated" "$dir/build.log" || tail -5 "$dir/build.log"
    echo "build failed or timed out after $((SECONDS - start)) s"
    return 2
  fi
  echo "built in $((SECONDS - start)) s"

  start=$SECONDS
  timeout "$run_limit" "$dir/obj/sim" +chains="$dir/chains.txt" > "$dir/run.log" 2>&1
  local status=$?
  echo "simulated in $((SECONDS - start)) s"
  grep -e "^chain " -e "^SCAN SHIFT" "$dir/run.log" | head -40
  if [ $status -ne 0 ] || grep -q "%Error" "$dir/run.log"; then
    echo "simulation stopped with status $status"
    return 2
  fi
  if grep -q "^SCAN SHIFT PASS" "$dir/run.log" && ! grep -q "SCAN SHIFT FAIL" "$dir/run.log"; then
    return 0
  fi
  grep -q "^SCAN SHIFT FAIL" "$dir/run.log" && return 1
  return 2
}

cell_models || { echo "SCAN SHIFT FAIL (cell models)"; exit 1; }

if [ "${1:-}" != "--self-test" ]; then
  simulate "$netlist" "$chains" "$out/run"
  status=$?
  [ $status -eq 0 ] && echo "SCAN SHIFT PASS ($netlist)" || echo "SCAN SHIFT FAIL ($netlist)"
  exit $status
fi

# SELF-TEST
# The netlist must pass, and a copy with one link of chain 5 broken must fail on chain 5 alone.
# Verilator's conversion runs mostly on one thread, so the two builds share the four.
rm -rf "$out/intact" "$out/broken"
mkdir -p "$out/intact" "$out/broken"
python3 tests/scan_shift/break_link.py --chain 5 "$netlist" "$chains" "$out/broken/netlist.v" || echo "no broken netlist"
jobs=2
simulate "$netlist" "$chains" "$out/intact" > "$out/intact/summary.log" 2>&1 &
intact_job=$!
simulate "$out/broken/netlist.v" "$chains" "$out/broken" > "$out/broken/summary.log" 2>&1 &
broken_job=$!
wait $intact_job
intact=$?
wait $broken_job
broken=$?
echo "== intact netlist"
cat "$out/intact/summary.log"
echo "== broken netlist"
cat "$out/broken/summary.log"
failing=$(awk '/^chain +[0-9]+:/ && $(NF-1) != 0 { sub(":", "", $2); print $2 }' "$out/broken/run.log" 2>/dev/null | xargs)
echo "intact: $([ $intact -eq 0 ] && echo pass || echo fail), broken: $([ $broken -eq 1 ] && echo fail || echo "no verdict") on chains [$failing]"
if [ $intact -eq 0 ] && [ $broken -eq 1 ] && [ "$failing" = 5 ]; then
  echo "SCAN SHIFT SELF-TEST PASS"
  exit 0
fi
echo "SCAN SHIFT SELF-TEST FAIL"
exit 1
