#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rekey_proofs.sh : re-key lock table proofs
# ----------------------------------------------------------------------------
# Exits non-zero unless every proof passes by induction. With --wrong, the
# proofs run on wrong lock tables instead, and each must fail with a trace
# from reset.

set -u

formal_dir=$(cd "$(dirname "$0")" && pwd)
root_dir=$(cd "$formal_dir/../.." && pwd)
source_dir=$root_dir/build/rekey/src
out_dir=$root_dir/build/rekey/formal
limit_seconds=3600
mode=${1:-}

mkdir -p "$out_dir"
status=0

# ============================================================================
# Inputs
# ============================================================================
# The base lock table is renamed so that both tables fit in one miter.
if ! grep -q 'input  logic \[HOSTS-1:0\] *rekey,' "$source_dir/rtl/lock_table.sv"; then
  echo "$source_dir/rtl/lock_table.sv has no rekey input (run make rekey-source)"
  exit 1
fi
sed 's/^module lock_table$/module lock_table_base/' "$root_dir/rtl/lock_table.sv" > "$out_dir/lock_table_base.sv"
if [ "$(diff "$root_dir/rtl/lock_table.sv" "$out_dir/lock_table_base.sv" | grep -c '^>')" -ne 1 ]; then
  echo "base lock table: module line not found"
  exit 1
fi

# ============================================================================
# Run one .sby file
# ============================================================================
# Arguments: name, .sby file, expected verdict (PASS or FAIL)
run_sby() {
  local name=$1
  local file=$2
  local expected=$3
  local log=$out_dir/$name.log
  local start
  local seconds

  rm -rf "${out_dir:?}/$name"
  start=$(date +%s)
  timeout "$limit_seconds" sby -f --prefix "$out_dir/$name" "$file" > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))

  if [ "$expected" = PASS ] && grep -q 'DONE (PASS' "$log" && grep -q 'successful proof by k-induction' "$log"; then
    printf '%-24s PASS   %5d s  proof by k-induction\n' "$name" "$seconds"
  elif [ "$expected" = FAIL ] && grep -q 'DONE (FAIL' "$log" && grep -q 'returned FAIL for basecase' "$log"; then
    printf '%-24s FAIL   %5d s  as expected, trace from reset\n' "$name" "$seconds"
  else
    printf '%-24s ERROR  %5d s  expected %s (see %s)\n' "$name" "$seconds" "$expected" "$log"
    return 1
  fi
}

# Arguments: name of the wrong copy, text to replace, replacement
wrong_copy() {
  local copy=$out_dir/wrong/$1
  mkdir -p "$copy"
  python3 - "$source_dir/rtl/lock_table.sv" "$copy/lock_table.sv" "$2" "$3" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit("wrong copy: the text to replace is not found exactly once")
open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))
PYTHON
}

# Arguments: proof, wrong copy; the base case runs deep enough to reach the
# first cycle that the wrong table decides differently
wrong_sby() {
  local proof=$1
  local copy=$out_dir/wrong/$2
  sed -e "s#^\.\./\.\./build/rekey/src/rtl/lock_table\.sv#$copy/lock_table.sv#" \
      -e "s#^\.\./\.\./#$root_dir/#" \
      -e "s#^rekey_#$formal_dir/rekey_#" \
      -e 's/^depth [0-4]$/depth 5/' \
      "$formal_dir/rekey_$proof.sby" > "$copy/rekey_$proof.sby"
  if ! grep -q "^$copy/lock_table.sv" "$copy/rekey_$proof.sby"; then
    echo "wrong copy: rekey_$proof.sby does not read it"
    return 1
  fi
  run_sby "${2}_${proof}" "$copy/rekey_$proof.sby" FAIL
}

# ============================================================================
# Proofs
# ============================================================================
# Each proof runs a base case and an induction solver. The bound proof runs
# alone, and the second equivalence proof starts once the first one's base
# case is done, so that no more than three solvers run at a time.
if [ "$mode" != --wrong ]; then
  cd "$formal_dir"
  run_sby bound rekey_bound.sby PASS || status=1

  rm -f "$out_dir/base_equivalence.log"
  run_sby base_equivalence rekey_base_equivalence.sby PASS &
  first=$!
  for tick in $(seq 120); do
    grep -q 'basecase: finished' "$out_dir/base_equivalence.log" 2> /dev/null && break
    kill -0 "$first" 2> /dev/null || break
    sleep 1
  done
  run_sby equivalence rekey_equivalence.sby PASS &
  second=$!
  wait "$first" || status=1
  wait "$second" || status=1
  exit "$status"
fi

# ============================================================================
# Wrong copies
# ============================================================================
# With the re-key mask inverted, the table differs from its reference and,
# with the bits clear, from the base table.
wrong_copy inverted '= entry_merge[entry] & &(~entry_holders[entry] | rekey_free);' \
                    '= entry_merge[entry] & ~&(~entry_holders[entry] | rekey_free);' || exit 1
wrong_sby equivalence      inverted || status=1
wrong_sby base_equivalence inverted || status=1

# Without the picked slice's own bit, a re-keying slice merges into an entry
# that only other slices hold.
wrong_copy unpicked 'assign rekey_free   = ~rekey & ~{HOSTS{picked_rekey}};' \
                    'assign rekey_free   = ~rekey;' || exit 1
wrong_sby equivalence unpicked || status=1

# With merge_ok left in the grant, a refused merge is still granted.
wrong_copy granted 'assign take      = pick & ({HOSTS{merge_any}} | allocate_ok);' \
                   'assign take      = pick & (merge_ok | allocate_ok);' || exit 1
wrong_sby equivalence granted || status=1

# A refused INCREMENT that allocates opens a second entry of its node.
wrong_copy allocating 'req_increment[slice] ? ~|open_hit[slice]' \
                      'req_increment[slice] ? ~|open_hit[slice] | rekey[slice]' || exit 1
wrong_sby bound allocating || status=1
exit "$status"
