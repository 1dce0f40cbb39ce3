#!/bin/sh
# Equivalence of a placed netlist with the RTL (gatesyn reference, eqcheck proof)
# Usage: tools/equiv.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES...
# Scan is held off (scan_en = 0) and scan_out leaves both designs. Exit 0 only on a proof.
#
# With EQUIV_VIA set to the synthesized netlist that HINTS_DIR belongs to, the proof goes in two
# steps, each of which must end EQUIVALENT: that netlist against the RTL with the hints
# (WORK_DIR/synth), then NETLIST against that netlist (WORK_DIR/layout). Both steps run in mode
# replace (each power-up of the candidate acts as one of the golden), which chains: NETLIST then
# acts as the RTL. A functional ECO's layout needs this: its unchanged cells keep the names of
# the base synthesis, while the hints follow the new synthesis, whose internal names differ.
set -eu

work=$1
netlist=$2
hints=$3
shift 3
top=attitude_engine
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
via=${EQUIV_VIA:-}
root=$(pwd)

macro_libs=""
lib_list="'$stdcell'"
for macro in $macros; do
    macro_libs="$macro_libs --lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    lib_list="$lib_list, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# eqcheck refuses paths through links and inputs beside its job, so each proof runs in a real
# folder with its inputs one level down
fresh() {
    rm -rf "$1"
    mkdir -p "$1/in"
    realpath "$1"
}

# run_job FOLDER LABEL: the proof of the job file in FOLDER; 0 only on EQUIVALENT
run_job() {
    (
        cd "$1"
        set +e
        eqcheck --config job.yaml > equiv.log 2>&1
        status=$?
        set -e
        tail -15 equiv.log
        if [ $status -ne 0 ]; then
            echo "Equivalence ($2): FAIL (exit $status)"
            exit 1
        fi
        echo "Equivalence ($2): PASS"
    )
}

# rtl_proof FOLDER NETLIST RTL_FILES...: NETLIST against the RTL, with the hints
rtl_proof() {
    folder=$(fresh "$1")
    candidate=$2
    shift 2
    gatesyn ref --top $top --lib "$stdcell" $macro_libs --remove-port scan_out \
        --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
        || { tail -20 "$folder/ref.log"; exit 1; }

    # An x of the RTL (a read past an array's end, say) lets any value pass only under dont_care
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
        golden_x=dont_care
    fi

    python3 "$root/scripts/drop_port.py" scan_out < "$candidate" > "$folder/in/net.v"
    cp -r "$(realpath "$hints")" "$folder/in/hints"

    cat > "$folder/job.yaml" <<JOB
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
    run_job "$folder" "$candidate against the RTL"
}

# netlist_proof FOLDER GOLDEN CANDIDATE: one netlist against another, both read with Liberty
netlist_proof() {
    folder=$(fresh "$1")
    python3 "$root/scripts/drop_port.py" scan_out < "$2" > "$folder/in/golden.v"
    python3 "$root/scripts/drop_port.py" scan_out < "$3" > "$folder/in/net.v"
    cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
clock: ['clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
budget_wall_s: 1200
threads: 4
JOB
    run_job "$folder" "$3 against $2"
}

if [ -z "$via" ]; then
    rtl_proof "$work" "$netlist" "$@"
else
    rm -rf "$work"
    mkdir -p "$work"
    rtl_proof "$work/synth" "$via" "$@"
    netlist_proof "$work/layout" "$via" "$netlist"
fi
echo "Equivalence: PASS"
