#!/bin/bash
# the checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
set -euo pipefail
folder=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
rtl=$5
libs=$6
clocks=$7
boxes=${8:-}

rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
for box in $boxes; do
  lib_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $rtl > "$folder/ref.log" 2>&1 \
  || { tail -n 20 "$folder/ref.log"; exit 1; }

# scan outputs are tied low in the RTL and driven by the chains in layout
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module ' + re.escape(top) + r' \((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',') if port.strip() != 'scan_out']
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text = re.sub(r'\boutput (\[\d+:0\] )?scan_out;', r'wire \1scan_out_removed;', text)
text = re.sub(r'(?<![.\w])scan_out\b', 'scan_out_removed', text)
open(target, 'w').write(text)
PY

quote_list() {
  local items=() item
  for item in $1; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "$libs")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list "$clocks")
constants: {scan_en: 0}
hints: ['in/stages']
ignored_cells: ['TAPCELL*']
threads: 8
budget_wall_s: 3600
report_json: report.json
YAML
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -n 5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $folder/eqcheck.log"
  exit 1
fi
echo "equivalence: proved"
