#!/bin/sh
# Unit tests of the MAC interface, SPI registers, clocks and resets
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/periph"
benches="tb_mac_if tb_spi_regs"
seeds="1 2 3 4"
mac_offsets="100 -100 3137 -2711 0"
failures=0

mkdir -p "$build"
cd "$root" || exit 1

run() {
  name=$1
  shift
  log="$build/$name.log"
  if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "pass  $name  $(grep '^PASS' "$log")"
  else
    echo "FAIL  $name  (log in $log)"
    grep "FAIL\|rror" "$log" | head -5
    failures=$((failures + 1))
  fi
}

build() {
  name=$1
  shift
  log="$build/$name.log"
  if "$@" > "$log" 2>&1; then
    echo "pass  $name"
  else
    echo "FAIL  $name  (log in $log)"
    grep "%Error" "$log" | head -5
    failures=$((failures + 1))
  fi
}

plusargs() {
  if [ "$1" = tb_mac_if ]; then
    echo "+mac_ppm=$2"
  fi
}

offsets() {
  if [ "$1" = tb_mac_if ]; then
    echo "$mac_offsets"
  else
    echo 0
  fi
}

# Four-state simulation. SIMULATE and SIMULATE_SEED come from the tools make
# include: the command that compiles and runs a bench, and its seed option.
if [ -z "${SIMULATE:-}" ] || [ -z "${SIMULATE_SEED:-}" ]; then
  echo "FAIL  SIMULATE or SIMULATE_SEED is not set (see the tools make include)"
  failures=$((failures + 1))
else
  for bench in $benches; do
    for offset in $(offsets $bench); do
      run "$bench.sim.$offset" $SIMULATE --timescale 1ns/1fs \
        -f tests/unit/periph/files.f tests/unit/periph/$bench.sv \
        --top $bench $SIMULATE_SEED 7 $(plusargs $bench $offset)
    done
  done
fi

# Verilator from random start states
for bench in $benches; do
  mkdir -p "$build/verilator/$bench"
  build "$bench.build" verilator --binary --timing --timescale 1ns/1fs \
    -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --top-module $bench -Mdir "$build/verilator/$bench" \
    -f tests/unit/periph/files.f tests/unit/periph/$bench.sv
  if [ -x "$build/verilator/$bench/V$bench" ]; then
    for offset in $(offsets $bench); do
      for seed in $seeds; do
        run "$bench.random.$offset.$seed" "$build/verilator/$bench/V$bench" \
          +verilator+seed+$seed +verilator+rand+reset+2 $(plusargs $bench $offset)
      done
    done
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
