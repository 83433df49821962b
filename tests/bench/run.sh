#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every run
set -uo pipefail
cd "$(dirname "$0")/../.."

# BENCH_BUILD moves the build, for a second checkout or a private copy
build=${BENCH_BUILD:-build/tb}
threads=4
runs=(
  "+test=workload"
  "+test=latency"
  "+test=throughput"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=ordering"
  "+test=axi"
  "+test=flush"
  "+test=commit"
  "+test=ring"
  "+test=starve"
  "+test=random +seed=3"
)

# The clock gate wrapper instantiates the kit's cell, so its model is read
# from the platform at build time.
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_cells" ]; then
  echo "bench: kit cell models not found at $kit_cells"
  exit 1
fi
command -v verilator > /dev/null || { echo "bench: verilator not found"; exit 1; }

# With --faults, the top is renamed and wrapped in a shim that injects one
# fault a run, and each check must then fail.
faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
  build=$build/faults
fi

# Compile, package first, with the RTL's assertions on
mkdir -p "$build"
rtl=(rtl/emc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/emc_pkg.sv ] && continue
  if [ $faults -eq 1 ] && [ "$file" = rtl/emc_top.sv ]; then
    sed 's/^module emc_top\b/module emc_top_real/' "$file" > "$build/emc_top_real.sv"
    rtl+=("$build/emc_top_real.sv" tb/faults/emc_fault_top.sv)
  else
    rtl+=("$file")
  fi
done
echo "bench: building in $build"
if ! verilator --binary --timing --assert -j "$threads" --top-module emc_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" \
    "${rtl[@]}" -f tb/emc_tb.f "$kit_cells" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench: build failed"
  exit 1
fi

# each fault, the run that meets it and the message that must appear
if [ $faults -eq 1 ]; then
  cases=(
    "1 latency lookup tag"
    "2 latency rsp_valid fell"
    "3 latency rsp_last is"
    "4 latency changed between core_clk edges"
    "5 core_reset req_ready is 1 at edge"
    "6 core_reset ports not open"
    "7 axi read address"
    "8 axi before its victim"
    "8 random passed the write-back"
    "9 axi before the response to its write-back"
    "10 ring came out as"
    "11 ring_reset ring_out_valid is not 0"
    "12 axi write-back of row"
    "13 flush a second flush"
    "13 commit a commit while COMMIT_BUSY"
    "14 latency did not settle"
    "15 ordering lookup tag"
    "16 axi AXI_ERRORS"
    "17 axi axi_awvalid or its payload changed"
    "18 workload cycles per gradient row"
    "19 latency a hit took"
    "20 ring LOOKUPS"
    "21 ring sticky bits"
    "22 workload cycles per lookup row"
    "23 ordering changed its tag"
    "24 ring not refused at once"
    "25 axi outside reset"
    "26 commit STATUS.EPOCH"
    "27 ring with no access in flight"
    "33 ring response 01"
    "28 axi axi_wlast is"
    "29 axi write address"
    "30 flush has had no update"
    "30 flush is not version"
    "31 commit BETA reads"
    "32 latency no outstanding lookup carries\\|lookup tag"
    "34 ring HITS is"
    "35 axi axi_arvalid or its payload changed"
    "36 axi axi_wvalid or its payload changed"
    "37 axi AXI_ERROR is 0"
    "38 axi stays 1 after a write of 1"
    "39 ring ring_out_valid changed between ring_clk edges"
    "43 starve was not answered"
  )
  caught=0
  missed=0
  for entry in "${cases[@]}"; do
    read -r fault run text <<< "$entry"
    log="$build/fault_${fault}_${run}.log"
    timeout 120 "$build/obj/Vemc_tb" "+test=$run" "+fault=$fault" +period_ns=1 > "$log" 2>&1
    if grep -q "^ERROR.*$text" "$log" && ! grep -v '^- ' "$log" | tail -1 | grep -q 'BENCH PASS'; then
      printf 'bench: fault %-3s %-11s caught: %s\n' "$fault" "$run" "$(grep -m1 "^ERROR.*$text" "$log" | cut -c1-110)"
      caught=$((caught + 1))
    else
      printf 'bench: fault %-3s %-11s MISSED, no error with "%s" (log %s)\n' "$fault" "$run" "$text" "$log"
      missed=$((missed + 1))
    fi
  done
  echo "bench: $caught faults caught, $missed missed"
  [ $missed -eq 0 ]
  exit
fi

# run each entry as sign-off does, with the clock period last
passed=0
failed=0
start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vemc_tb" $entry +period_ns=1 > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$run_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log"; then
    printf 'bench: %-22s pass  %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | grep -v ' cycles ' | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    printf 'bench: %-22s FAIL  %6.2f s  (exit %d, log %s)\n' "$name" "$seconds" "$code" "$log"
    grep -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
total=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
printf 'bench: all runs took %.1f s, sign-off allows 40 s\n' "$total"
if awk -v t="$total" 'BEGIN { exit !(t > 40) }'; then
  echo "bench: the runs together exceed 40 s"
  failed=$((failed + 1))
fi
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
