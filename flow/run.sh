#!/bin/sh
# Runs one layout stage from the project root: flow/run.sh STAGE
set -e
stage=$1
: "${BUILD_DIR:=build/ins}"
export BUILD_DIR
mkdir -p "$BUILD_DIR/logs"

# The GDS merge runs in KLayout's Python, every other stage in the layout tool
if [ "$stage" = gds ]; then
  set -- "${PYTHON:-python3}" flow/gds.py
else
  : "${PNR:?PNR must name the layout tool}"
  set -- $PNR "flow/$stage.tcl"
fi

# A stage that runs once per corner or mode names its own log
log="$BUILD_DIR/logs/${STAGE_LOG:-$stage}.log"
"$@" > "$log" 2>&1 || {
  tail -20 "$log"
  exit 1
}
tail -5 "$log"
