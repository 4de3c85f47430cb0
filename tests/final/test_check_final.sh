#!/bin/sh
# The final check must pass on the routed design and fail on two copies of it,
# one without spare group spare_0_0 and one with 40 filler cells taken out:
# tests/final/test_check_final.sh [DEF [DIR]]
set -e
routed=${1:-build/ins/6_final.def}
if [ -n "$2" ]; then
  dir=$2
  mkdir -p "$dir"
else
  dir=$(mktemp -d)
  trap 'rm -rf "$dir"' EXIT
fi

python3 scripts/check_final.py "$routed" > /dev/null

python3 tests/final/make_bad_def.py "$routed" "$dir/no_spare_group.def" --drop-group spare_0_0
if python3 scripts/check_final.py "$dir/no_spare_group.def" > "$dir/no_spare_group.log"; then
  echo "the check passed a layout without spare group spare_0_0"
  exit 1
fi
cat "$dir/no_spare_group.log"
grep -q "^FAIL spare cells" "$dir/no_spare_group.log"

python3 tests/final/make_bad_def.py "$routed" "$dir/no_filler.def" --drop-filler 40
if python3 scripts/check_final.py "$dir/no_filler.def" > "$dir/no_filler.log"; then
  echo "the check passed a layout with filler taken out"
  exit 1
fi
cat "$dir/no_filler.log"
grep -q "^FAIL decap coverage" "$dir/no_filler.log"

echo "final check: passes the routed design, fails without a spare group and without some filler"
