#!/bin/sh
# ----------------------------------------------------------------------------
# synth.sh : trial synthesis and timing of mac_unit at both digits
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VT_LIST=${VT_LIST:-RVT}
LIB_DIR=$ROOT/build/mac/lib
export ROOT VT_LIST LIB_DIR

# Run-time copies of the SS Liberty files
mkdir -p "$LIB_DIR"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$LIB_DIR/"
for vt in $VT_LIST; do
  for group in SIMPLE AO OA INVBUF; do
    for lib in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz; do
      gzip -dc "$lib" > "$LIB_DIR/$(basename "$lib" .gz)"
    done
  done
done

for digit in ${DIGITS:-64 32}; do
  OUT_DIR=$ROOT/build/mac/digit$digit
  MAC_DIGIT=$digit
  export OUT_DIR MAC_DIGIT
  mkdir -p "$OUT_DIR"
  yosys -q -l "$OUT_DIR/yosys.log" -c "$ROOT/tests/mac_unit/synth.tcl"
  sta -no_init -exit "$ROOT/tests/mac_unit/sta.tcl" > "$OUT_DIR/sta.rpt" 2>&1
  openroad -no_init -threads 2 -exit "$ROOT/tests/mac_unit/repair.tcl" > "$OUT_DIR/repair.rpt" 2>&1
done
