#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL, by eqcheck
#   tools/equiv.sh NETLIST HINTS_DIR WORK_DIR [MORE_HINTS_DIR...]
# HINTS_DIR is the synthesis stages folder, further ones are hints as well, and RTL_DIR (default rtl) the RTL's. Scan inputs are held at 0 and
# the scan outputs are left out of the comparison. With EQCHECK_KEEP=DIR the certificate of a pass is kept in DIR.
set -euo pipefail

netlist=$1
hints=$2
work=$3
shift 3
more_hints=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl_dir=${RTL_DIR:-rtl}
rtl=("$rtl_dir/ins_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/ins_pkg.sv$' | sort))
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

gatesyn ref --top ins "${lib_flags[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1

# the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"output\s+(wire\s+)?\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
head, sep, rest = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
open(sys.argv[2], "w").write(head + sep + rest)
PY
cp -r "$hints" "$work/in/st"
hint_list="'in/st'"
n=1
for h in "${more_hints[@]}"; do
  n=$((n + 1))
  cp -r "$h" "$work/in/st$n"
  hint_list="$hint_list, 'in/st$n'"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ins'
verilog_design2_top: 'ins'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: [$hint_list]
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
