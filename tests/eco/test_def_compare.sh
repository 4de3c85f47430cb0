#!/bin/sh
# The ECO's DEF compare must pass on the ECO's layout and fail on two copies of
# it, one with a cell moved by one site and one with a net outside the edit
# rerouted: tests/eco/test_def_compare.sh [START ECO EDIT [DIR]]
set -e
start=${1:-build/ins/6_final.def}
eco=${2:-build/eco/6_final.def}
edit=${3:-build/eco/eco_edit.rpt}
if [ -n "$4" ]; then
  dir=$4
  mkdir -p "$dir"
else
  dir=$(mktemp -d)
  trap 'rm -rf "$dir"' EXIT
fi

python3 scripts/def_compare.py "$start" "$eco" --nets "$edit" > /dev/null

# one logic cell a site to the right
python3 - "$eco" "$dir/moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
found = re.compile(r"^(\s*- _\d+_ \S+ \+ PLACED \( )(\d+)( \d+ \))", re.M).search(text, start)
text = text[:found.start(2)] + str(int(found.group(2)) + 480) + text[found.end(2):]
open(sys.argv[2], "w").write(text)
PY
if python3 scripts/def_compare.py "$start" "$dir/moved.def" --nets "$edit" > "$dir/moved.log"; then
  echo "the compare passed a layout with a moved cell"
  exit 1
fi
grep "cells:\|cell moved\|FAILED" "$dir/moved.log"

# one wire of a net that the edit does not name, a track further up
python3 - "$eco" "$dir/rerouted.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
found = re.compile(r"^\s*- (_\d+_) .*?\+ ROUTED Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)", re.M | re.S).search(text, start)
text = text[:found.start(3)] + str(int(found.group(3)) + 420) + text[found.end(3):]
open(sys.argv[2], "w").write(text)
PY
if python3 scripts/def_compare.py "$start" "$dir/rerouted.def" --nets "$edit" > "$dir/rerouted.log"; then
  echo "the compare passed a layout with a net outside the edit rerouted"
  exit 1
fi
grep "NOT IN THE EDIT\|FAILED" "$dir/rerouted.log"
echo "DEF COMPARE TEST PASSED"
