#!/bin/sh
# Builds the testbench with Verilator and runs every test; exits non-zero if any fails
set -u

# Folders and files, each of which the environment may override
root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb/verilator}
bench=${TB_BENCH:-tb/cutworm_tb.sv}
top=${TB_TOP:-cutworm_tb}
rtl=${TB_RTL:-rtl}
threads=${TB_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Tests, one run each, as sign-off runs them
tests="workload latency loading spi"
if [ $# -gt 0 ]; then
  tests="$*"
fi

# Kit models: the SRAM macros in use, the IO pads and the standard cells
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

mkdir -p "$build"
cd "$root" || exit 1

# Build. The kit's input pad model declares its pad inout, which Verilator reports as an assignment to an
# input (ASSIGNIN) although the model only reads it.
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module "$top" -j "$threads" -Mdir "$build/obj" -o cutworm_tb \
  $bench "$rtl"/*.sv $models > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
built=$(date +%s.%N)
printf 'built in %.1f s\n' "$(echo "$built - $start" | bc)"

# Runs
failed=0
total=0
for test in $tests; do
  log=$build/$test.log
  t0=$(date +%s.%N)
  "$build/obj/cutworm_tb" +test="$test" +period_ns=10 > "$log" 2>&1
  t1=$(date +%s.%N)
  seconds=$(echo "$t1 - $t0" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own closing lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-5s %6.1f s  %s\n' "$test" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total run time %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
