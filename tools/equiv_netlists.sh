#!/bin/bash
# eqcheck of one netlist against another: equiv_netlists.sh GOLDEN CANDIDATE WORK_DIR, with TOP,
# FLOW_HOME and EQUIV_THREADS in the environment
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x28.lib")

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo -n "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: reset"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'rclk']"
  echo "control_rule: off"
  echo "reset: {rst_n: 0, rrst_n: 0}"
  echo "reset_cycles: 8"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

eqcheck --config job.yaml
