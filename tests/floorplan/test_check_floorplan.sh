#!/bin/sh
# The floorplan check must pass on the placed design and fail on a copy of it
# with one row N macro mirrored: tests/floorplan/test_check_floorplan.sh [DEF]
set -e
placed=${1:-build/ins/3_place.def}
bad=$(mktemp --suffix=.def)
trap 'rm -f "$bad"' EXIT

python3 scripts/check_floorplan.py "$placed" > /dev/null
python3 tests/floorplan/flip_macro.py "$placed" "$bad"
if python3 scripts/check_floorplan.py "$bad"; then
  echo "the check passed a mirrored macro"
  exit 1
fi
echo "floorplan check: passes the placed design, fails the mirrored copy"
