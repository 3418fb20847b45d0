#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh LEVEL NETLIST OUTDIR "RTL FILES" "BLACKBOXES" "MACRO LIBS"
set -euo pipefail

level=$1
netlist=$2
outdir=$3
sources=$4
boxes=${5:-}
macro_libs=${6:-}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz")
done
for lib in $macro_libs; do
  libs+=("$(realpath "$lib")")
done

rm -rf "$outdir"
mkdir -p "$outdir/in"
outdir=$(realpath "$outdir")

# Reference without the scan outputs
box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${box_flags[@]}" \
  --remove-port scan_out -o "$outdir/in/ref.v" \
  --findings "$outdir/findings.txt" $sources > "$outdir/ref.log" 2>&1

# Scan outputs are taken off a copy of the netlist
python3 - "$netlist" "$outdir/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
head, ports = text[start:end].split("(", 1)
kept = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
text = text[:start] + head + "(" + ",\n    ".join(kept) + text[end:]
text = re.sub(r"\boutput(\s+\[\d+:0\])\s+scan_out;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  if [ "$level" = dem_top ]; then
    echo "clock: ['dac_clk', 'hclk', 'tck']"
    echo "control_rule: off"
  else
    echo "clock: ['dac_clk']"
  fi
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "budget_wall_s: 1500"
  echo "threads: 4"
} > "$outdir/job.yaml"

cd "$outdir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL: $level (exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASS: $level"
