#!/bin/sh
# usage: tests/unit/run.sh [rsse] [training] [whitening] [input]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
units=${*:-rsse training whitening input}
arithmetic="$root/rtl/sadr_multiplier.sv $root/rtl/sadr_product_tree.sv $root/rtl/sadr_adder.sv"
mkdir -p "$build"

failed=0
for unit in $units; do
  case $unit in
    rsse)
      sources="$root/rtl/sadr_rsse.sv $root/rtl/sadr_acs.sv $root/rtl/sadr_acs_difference.sv $root/rtl/sadr_acs_terms.sv"
      memories="$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
      ;;
    training)
      sources="$root/rtl/sadr_training.sv $root/rtl/sadr_training_lane.sv $root/rtl/sadr_training_reduce.sv $arithmetic"
      memories="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
      ;;
    whitening)
      sources="$root/rtl/sadr_whitening.sv $arithmetic"
      memories=""
      ;;
    input)
      sources="$root/rtl/sadr_input.sv $root/rtl/sadr_reset_sync.sv $root/rtl/sadr_sync.sv"
      memories=""
      ;;
    *)
      echo "unknown unit $unit"
      exit 2
      ;;
  esac
  # the input bench makes its own stimulus
  plusargs=""
  if [ "$unit" != input ]; then
    python3 "$root/tests/unit/make_vectors.py" "$unit" "$build/$unit.hex"
    plusargs="+vectors=$build/$unit.hex +words=$(wc -l < "$build/$unit.hex")"
  fi
  iverilog -g2012 -DFUNCTIONAL -o "$build/tb_$unit.vvp" -s "tb_sadr_$unit" \
    "$root/tests/unit/tb_sadr_$unit.sv" $sources "$root/rtl/sadr_clock_gate.sv" \
    $memories "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  vvp -n "$build/tb_$unit.vvp" $plusargs | tee "$build/$unit.log"
  grep -q '^PASS$' "$build/$unit.log" || failed=1
done
exit $failed
