#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_proofs.sh : lock table proofs and the wrong-copy check
# ----------------------------------------------------------------------------
# Exits non-zero if any proof fails, times out or is undecided, or if the
# equivalence proof passes on a lock table with a wrong merge condition.

set -u

formal_dir=$(cd "$(dirname "$0")" && pwd)
root_dir=$(dirname "$formal_dir")
out_dir=$root_dir/build/lock/formal
limit_seconds=300
threads=4

mkdir -p "$out_dir"
cd "$formal_dir"
status=0

# ============================================================================
# Run one .sby file, all of its tasks
# ============================================================================
# Arguments: name, .sby file, expected verdict (PASS or FAIL)
run_sby() {
  local name=$1
  local file=$2
  local expected=$3
  local log=$out_dir/$name.log
  local start
  local seconds
  local tasks
  local passed
  local failed

  rm -rf "$out_dir/$name" "$out_dir/${name}"_*
  start=$(date +%s)
  timeout "$limit_seconds" sby -f --prefix "$out_dir/$name" -j "$threads" "$file" > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))

  tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$file" | grep -cvE '^\[|^$')
  [ "$tasks" -eq 0 ] && tasks=1
  passed=$(grep -c 'DONE (PASS' "$log")
  failed=$(grep -c 'DONE (FAIL' "$log")

  if [ "$expected" = PASS ] && [ "$passed" -eq "$tasks" ]; then
    printf '%-24s PASS   %3d s  %d of %d tasks passed\n' "$name" "$seconds" "$passed" "$tasks"
  elif [ "$expected" = FAIL ] && [ "$failed" -ge 1 ]; then
    printf '%-24s FAIL   %3d s  as expected, %d of %d tasks failed\n' "$name" "$seconds" "$failed" "$tasks"
  else
    printf '%-24s ERROR  %3d s  expected %s, %d passed and %d failed of %d tasks (see %s)\n' \
      "$name" "$seconds" "$expected" "$passed" "$failed" "$tasks" "$log"
    status=1
  fi
}

# ============================================================================
# Proofs
# ============================================================================
run_sby equivalence lock_table_equivalence.sby PASS
run_sby bound       lock_table_bound.sby       PASS

# ============================================================================
# Wrong copy
# ============================================================================
# A copy that lets an INCREMENT merge into a closed entry of its node must
# fail the equivalence proof, with a trace from reset in the base task.
wrong_dir=$out_dir/copies
mkdir -p "$wrong_dir/merge" "$wrong_dir/pointer"
sed 's/merge_hit\[slice\]\[entry\] = open_hit\[slice\]\[entry\] &/merge_hit[slice][entry] = node_hit[slice][entry] \&/' \
  ../rtl/lock_table.sv > "$wrong_dir/merge/lock_table.sv"
if cmp -s ../rtl/lock_table.sv "$wrong_dir/merge/lock_table.sv"; then
  echo "wrong copy: the merge condition was not found, nothing changed"
  status=1
else
  sed "s#^\.\./rtl/lock_table\.sv#$wrong_dir/merge/lock_table.sv#" lock_table_equivalence.sby > "$wrong_dir/equivalence.sby"
  run_sby wrong_copy "$wrong_dir/equivalence.sby" FAIL
  if ! grep -q 'wrong_copy_base.*DONE (FAIL' "$out_dir/wrong_copy.log"; then
    echo "wrong copy: no trace from reset"
    status=1
  fi
fi

# A copy whose round-robin pointer moves only on a grant lets a waiting
# request hold up the others, so the grant bound must fail.
sed -e 's/if (|pick) begin/if (|take) begin/' \
    -e 's/pointer <= {pick\[HOSTS-2:0\], pick\[HOSTS-1\]};/pointer <= {take[HOSTS-2:0], take[HOSTS-1]};/' \
  ../rtl/lock_table.sv > "$wrong_dir/pointer/lock_table.sv"
if [ "$(diff ../rtl/lock_table.sv "$wrong_dir/pointer/lock_table.sv" | grep -c '^>')" -ne 2 ]; then
  echo "wrong pointer copy: the pointer update was not found"
  status=1
else
  sed "s#^\.\./rtl/lock_table\.sv#$wrong_dir/pointer/lock_table.sv#" lock_table_bound.sby > "$wrong_dir/bound.sby"
  run_sby wrong_pointer "$wrong_dir/bound.sby" FAIL
fi

exit "$status"
