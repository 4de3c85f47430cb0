#!/bin/sh
# Runs one layout stage from the project root: flow/run.sh STAGE
set -e
stage=$1
: "${BUILD_DIR:=build/ins}"
: "${PNR:?PNR must name the layout tool}"
export BUILD_DIR
mkdir -p "$BUILD_DIR/logs"
$PNR "flow/$stage.tcl" > "$BUILD_DIR/logs/$stage.log" 2>&1 || {
  tail -20 "$BUILD_DIR/logs/$stage.log"
  exit 1
}
tail -5 "$BUILD_DIR/logs/$stage.log"
