#!/bin/sh
# four-state runs of both netlists from unknown registers, one a reset order
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/verif/xcheck
part_netlist=$build/vec_part/1_synth.v
top_netlist=$build/lampang_vec/1_synth.v

for netlist in "$part_netlist" "$top_netlist"; do
  if [ ! -s "$netlist" ]; then
    echo "xcheck failed: no netlist $netlist (make synth-part synth-top BUILD=$build)"
    exit 1
  fi
done

# cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are copies with the other name suffix.
mkdir -p "$out/cells"
cells=""
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  cells="$cells -v $model"
  for flavour in L SL; do
    copy="$out/cells/$(basename "$model" | sed "s/RVT/${flavour}VT/")"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    cells="$cells -v $copy"
  done
done

# reset orders, with the core release offset in ps where the run takes one
runs="core_then_ring core_first core_first_ring_late
  core_after_ring:0 core_after_ring:250 core_after_ring:750 core_after_ring:1250 core_after_ring:1750 core_after_ring:2000
  ring_first core_one_edge core_one_edge_late
  core_alone core_one_edge_alone core_during_status core_one_edge_during_status
  ring_alone ring_one_edge_alone"

total=0
failed=0
for level in vec_part lampang_vec; do
  mkdir -p "$out/$level"
  netlists=$part_netlist
  if [ "$level" = lampang_vec ]; then
    netlists="$top_netlist $part_netlist"
  fi

  for entry in $runs; do
    run=${entry%:*}
    name=$run
    plusargs="+run=$run"
    if [ "$entry" != "$run" ]; then
      name="${run}_${entry#*:}ps"
      plusargs="$plusargs +offset_ps=${entry#*:}"
    fi
    log=$out/$level/$name.log
    total=$((total + 1))

    start=$(date +%s%N)
    timeout 600 poppy sim rtl/vec_pkg.sv $netlists models/fakeregfile_128x64.sv $cells \
      -nospecify --timescale 1ns/1ps -I tests/xcheck tests/xcheck/${level}_xcheck.sv \
      --top ${level}_xcheck --threads 4 $plusargs > "$log" 2>&1
    status=$?
    elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
    seconds=$((elapsed / 10)).$((elapsed % 10))

    if [ $status -eq 0 ] && grep -q "^XCHECK PASS $name:" "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
      echo "$level $name passed in $seconds s: $(sed -n "s/^XCHECK PASS $name: //p" "$log")"
      continue
    fi

    failed=$((failed + 1))
    if grep -q '^XCHECK FAIL' "$log"; then
      grep '^XCHECK FAIL' "$log" | sed "s/^XCHECK FAIL /$level /"
    elif [ $status -ne 0 ]; then
      echo "$level $name failed: simulator exit $status after $seconds s, log in $log"
      grep -v '^$' "$log" | tail -5
    else
      echo "$level $name failed: no result in $log"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "xcheck FAILED: $failed of $total runs, logs in $out"
  exit 1
fi
echo "xcheck PASS: $total runs of the vec_part and lampang_vec netlists"
