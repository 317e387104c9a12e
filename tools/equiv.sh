#!/bin/bash
# eqcheck of a netlist against the RTL
# Usage: tools/equiv.sh NETLIST WORK_DIR SCAN STAGES_DIR, with TOP, RTL_FILES, PARAMETERS,
# FLOW_HOME and EQUIV_THREADS in the environment. SCAN=1 for a netlist with stitched chains.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$4")
scan=$3
root=$PWD
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x28.lib")

# Reference
# The scan outputs are tied low in the RTL and carry the chains in the layout, so a
# stitched netlist is compared without them.
ref_options=(--top "$TOP" --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  --lib "$lib_dir/fakeram_256x64.lib" --lib "$lib_dir/fakeram7_64x28.lib"
  --findings in/ref.found --threads "$EQUIV_THREADS")
for parameter in $PARAMETERS; do
  ref_options+=(-G "$parameter")
done
if [ "$scan" = 1 ]; then
  ref_options+=(--remove-port scan_out)
fi
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done
gatesyn ref "${ref_options[@]}" -o in/ref.v "${rtl[@]}" 2> ref.log

# Candidate
if [ "$scan" = 1 ]; then
  python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
else
  cp "$netlist" in/net.v
fi

# The reference leaves some reads past an array's end as x; those may take any value.
golden_x=free
if grep -q '^x ' in/ref.found; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo -n "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'rclk']"
  echo "control_rule: off"
  echo "reset: {rst_n: 0, rrst_n: 0}"
  echo "reset_cycles: 8"
  if [ "$scan" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['$stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

eqcheck --config job.yaml
