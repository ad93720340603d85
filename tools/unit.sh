#!/bin/sh
# Unit testbenches of tb/unit in the simulator, each from its own top.
set -u
cd "$(dirname "$0")/.."
out=build/verif/unit
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources="rtl/vec_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vec_pkg.sv$')"
failed=""

for bench in tb/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  timeout 600 poppy sim $sources models/fakeregfile_128x64.sv -v "$cells" -nospecify \
    "$bench" --top "$top" --threads 4 > "$out/$top.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^ERROR' "$out/$top.log"; then
    echo "$top FAILED, log in $out/$top.log"
    failed="$failed $top"
  else
    echo "$top passed: $(grep -v '^$' "$out/$top.log" | grep -iv 'warning' | tail -1)"
  fi
done

if [ -n "$failed" ]; then
  echo "unit testbenches failed:$failed"
  exit 1
fi
