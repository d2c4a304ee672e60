#!/bin/bash
# ------------------------------------------------------------------------------
# picture.sh : layout picture of a database, for runs/pictures
# ------------------------------------------------------------------------------
# usage: [SHOT_CONGESTION=report] scripts/picture.sh DATABASE PICTURE.png
set -euo pipefail

boxes=${2%.png}.txt
SHOT_DB=$1 SHOT_TXT=$boxes openroad -exit -no_init -no_splash scripts/picture_dump.tcl > /dev/null
test -s "$boxes"
# A congestion report of the global router adds its overflow as red boxes
if [[ -n ${SHOT_CONGESTION:-} ]]; then
  python3 scripts/congestion_boxes.py "$SHOT_CONGESTION" >> "$boxes"
fi
SHOT_TXT=$boxes SHOT_PNG=$2 klayout -zz -r scripts/picture_render.py
rm -f "$boxes"
test -s "$2"
