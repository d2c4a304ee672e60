#!/bin/bash
# ------------------------------------------------------------------------------
# picture.sh : layout picture of a database, for runs/pictures
# ------------------------------------------------------------------------------
# usage: scripts/picture.sh DATABASE PICTURE.png
set -euo pipefail

boxes=${2%.png}.txt
SHOT_DB=$1 SHOT_TXT=$boxes openroad -exit -no_init -no_splash scripts/picture_dump.tcl > /dev/null
test -s "$boxes"
SHOT_TXT=$boxes SHOT_PNG=$2 klayout -zz -r scripts/picture_render.py
rm -f "$boxes"
test -s "$2"
