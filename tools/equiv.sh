#!/bin/sh
# Equivalence of a placed netlist with the RTL

# Arguments: work folder, netlist, SLOTS, then the RTL files
set -e
work=$(realpath -m "$1")
netlist=$2
slots=$3
shift 3
hints=$(dirname "$netlist")/hints
mkdir -p "$work/in"

# Collect the SS libraries that the netlist uses
libs=""
for vt in LVT RVT SLVT; do
  for group in INVBUF AO OA SIMPLE SEQ; do
    libs="$libs $(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)"
  done
done
libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib"

# Write the reference without the scan outputs, which the RTL ties to 0
echo "equiv: writing the reference"
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
$SYNTH ref --top btbp -G SLOTS=$slots $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: copying the netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"^(\s*)output (\[15:0\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
rm -rf "$work/in/hints"
cp -r "$hints" "$work/in/hints"

# Write the job
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'btbp'
verilog_design2_top: 'btbp'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove it; only exit 0 passes
echo "equiv: proving"
cd "$work"
$EQUIV --config job.yaml
