#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL, or with another gate netlist, by eqcheck
#   tools/equiv.sh NETLIST HINTS_DIR WORK_DIR [MORE_HINTS_DIR...]
#   tools/equiv.sh --gates GOLDEN_NETLIST NETLIST WORK_DIR
# In the first form the golden is the RTL (RTL_DIR, default rtl), HINTS_DIR
# is the synthesis stages folder and further ones are hints as well. In the
# second the golden is a gate netlist that a proof of the first form has
# shown equal to the RTL (the synthesized one), and the search needs no hints.
# Scan inputs are held at 0 and the scan outputs are left out of the
# comparison. Both forms claim the same: each power-up of NETLIST acts as one
# of the golden (mode replace), so a chain of them is a proof against the RTL.
# With EQCHECK_KEEP=DIR the certificate of a pass is kept in DIR.
set -euo pipefail

gates=0
if [ "${1:-}" = --gates ]; then
  gates=1
  golden_netlist=$2
  netlist=$3
  work=$4
else
  netlist=$1
  hints=$2
  work=$3
  shift 3
  more_hints=("$@")
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=(2P_512x32 2P_256x32 2P_256x16 1P_512x64 1P_512x32)

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for m in "${macros[@]}"; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_${m}_c2_bm_bist_slow_1p08V_125C.lib")
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
keep=()
if [ -n "${EQCHECK_KEEP:-}" ]; then
  rm -rf "$EQCHECK_KEEP"
  keep=(--keep "$(realpath -m "$EQCHECK_KEEP")")
fi

lib_flags=()
lib_list=""
for l in "${libs[@]}"; do
  lib_flags+=(--lib "$l")
  lib_list="$lib_list${lib_list:+, }'$l'"
done

# the netlists without their scan outputs
python3 scripts/strip_scan_out.py "$netlist" "$work/in/net.v"

if [ "$gates" = 1 ]; then
  python3 scripts/strip_scan_out.py "$golden_netlist" "$work/in/golden.v"
  inputs="  - 'in/golden.v'
  - 'in/net.v'"
  reading="coarse_cells: false"
else
  rtl_dir=${RTL_DIR:-rtl}
  rtl=("$rtl_dir/ins_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/ins_pkg.sv$' | sort))
  gatesyn ref --top ins "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1
  cp -r "$hints" "$work/in/st"
  hint_list="'in/st'"
  n=1
  for h in "${more_hints[@]}"; do
    n=$((n + 1))
    cp -r "$h" "$work/in/st$n"
    hint_list="$hint_list, 'in/st$n'"
  done
  inputs="  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']"
  reading="coarse_cells: true
hints: [$hint_list]"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
$inputs
verilog_design1_top: 'ins'
verilog_design2_top: 'ins'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
$reading
clock: ['clk', 'ring_clk', 'tck']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
threads: 8
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml "${keep[@]}" > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log || true
exit $status
