#!/usr/bin/env bash
# usage: tools/equiv_netlists.sh GOLDEN.v CANDIDATE.v OUT_DIR
set -euo pipefail
golden=$1
candidate=$2
out=$3

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
rm -f "$out/report.json" "$out/eq.log" "$out/run.out"

# The scan outputs exist only once the chains are stitched, so they leave both sides.
for side in golden candidate; do
  source=$golden
  [ $side = candidate ] && source=$candidate
  sed -e 's/^\(\s*\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
      -e 's/^\s*scan_out,$//' -e 's/\<scan_out,//; s/, *scan_out\>//' "$source" > "$out/in/$side.v"
done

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
lib_list=$(printf "'%s', " "${libs[@]}")

# JOB
# Register by register, with the memories compared at their pins and scan_en held at 0
cat > "$out/job.yaml" <<JOB
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: 'vrf'
verilog_design2_top: 'vrf'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
report_json: report.json
log_file: eq.log
budget_wall_s: 1800
threads: 4
JOB

# PROOF
# Only exit 0 is a proof; 2 is no answer and fails as well.
cd "$out"
eqcheck --config job.yaml > run.out 2>&1 || { tail -5 eq.log 2>/dev/null || tail -20 run.out; exit 1; }
grep -h "Verdict" eq.log
