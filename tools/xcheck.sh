#!/bin/sh
# Four-state simulation of lampang_vec from reset: no valid or ready output
# may be unknown once the resets have acted.
set -u
cd "$(dirname "$0")/.."
out=build/verif/xcheck
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources="rtl/vec_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vec_pkg.sv$')"

poppy sim $sources models/fakeregfile_128x64.sv -v "$cells" -nospecify \
  tests/xcheck/lampang_vec_xcheck.sv --top lampang_vec_xcheck --threads 4 \
  > "$out/sim.log" 2>&1
status=$?

grep -v '^$' "$out/sim.log" | tail -15
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck failed, log in $out/sim.log"
  exit 1
fi
