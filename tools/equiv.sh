#!/bin/sh
# Equivalence of a placed netlist with the RTL (gatesyn reference, eqcheck proof)
# Usage: tools/equiv.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES...
# Scan is held off (scan_en = 0) and scan_out leaves both designs. Exit 0 only on a proof.
set -eu

work=$1
netlist=$2
hints=$3
shift 3
top=attitude_engine
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real
# folder with its inputs one level down
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

macro_libs=""
lib_list="'$stdcell'"
for macro in $macros; do
    macro_libs="$macro_libs --lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    lib_list="$lib_list, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

gatesyn ref --top $top --lib "$stdcell" $macro_libs --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# An x of the RTL (a read past an array's end, say) lets any value pass only under dont_care
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

python3 "$root/scripts/drop_port.py" scan_out < "$netlist" > "$work/in/net.v"
cp -r "$(realpath "$hints")" "$work/in/hints"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
budget_wall_s: 1200
threads: 4
JOB

cd "$work"
set +e
eqcheck --config job.yaml > equiv.log 2>&1
status=$?
set -e
tail -15 equiv.log
if [ $status -ne 0 ]; then
    echo "Equivalence: FAIL (exit $status)"
    exit 1
fi
echo "Equivalence: PASS"
