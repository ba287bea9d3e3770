#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST.v OUT_DIR HINTS_DIR RTL_FILES...
set -euo pipefail
netlist=$1
out=$2
hints=$3
shift 3

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
rm -f "$out/report.json" "$out/eq.log"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
for memory in fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46; do
  libs+=("$lib_dir/$memory.lib")
done

# REFERENCE
# The scan outputs exist only once the chains are stitched, so they leave both sides.
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top vrf "${lib_args[@]}" --remove-port 'scan_out' \
  --findings "$out/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

# HINTS
# The stages that synthesis wrote guide the search from the RTL to the netlist; nothing in them is believed.
rm -rf "$out/in/stages"
cp -r "$hints" "$out/in/stages"

# NETLIST
sed -e 's/^\(\s*\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    -e 's/^\(\s*\)output scan_out\[\([0-9]*\)\];/\1wire scan_out_\2;/' \
    -e 's/\<scan_out,//; s/, *scan_out\>//' "$netlist" > "$out/in/net.v"

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vrf'
verilog_design2_top: 'vrf'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
report_json: report.json
log_file: eq.log
budget_wall_s: 1500
threads: 8
hints: ['in/stages']
JOB

# PROOF
# Only exit 0 is a proof; 2 is no answer and fails as well.
cd "$out"
eqcheck --config job.yaml > run.out 2>&1 || { tail -5 eq.log 2>/dev/null || tail -20 run.out; exit 1; }
grep -h "Verdict" eq.log
