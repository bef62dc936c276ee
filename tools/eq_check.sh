#!/bin/bash
# Equivalence of a netlist of shimmy_ilv with the RTL, by eqcheck
#
# usage: tools/eq_check.sh NETLIST STAGES_DIR WORK_DIR
#   NETLIST     gate-level Verilog (a .def is first written out as Verilog by OpenROAD)
#   STAGES_DIR  the --stages folder of the synthesis run that made the netlist; for a metal-only
#               ECO, that of the start layout and that of the patched copy, joined by a colon
#   WORK_DIR    build folder for this check
# Environment: EQ_THREADS (4), EQ_BUDGET_S (1800), PLATFORM_DIR, RTL_FILES (else design.json),
#   EQ_REGISTER_NAMES (optional: a file of 'instance<TAB>RTL register' pairs, for spare
#   flip-flops that a metal-only ECO put to use; each is renamed in the copy that is compared)

set -u
netlist=$1
stages=$2
work=$3
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
project=$(pwd -P)

fail() {
    echo "FAIL equivalence: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
for folder in ${stages//:/ }; do
    [ -f "$folder/ladder.txt" ] || fail "no synthesis stages in $folder"
done
if [ -z "${RTL_FILES:-}" ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json gives no source list"
fi
for file in $RTL_FILES; do
    [ -f "$file" ] || fail "missing source $file"
done

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in"

# Libraries of the synthesis run, slow corner
lib_dir=$platform/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

# Netlist from a layout
case $netlist in
    *.def)
        lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
        lefs="$lefs $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
        lefs="$lefs $platform/lef/fakeregfile_128x64.lef"
        cat > "$work/in/def_to_verilog.tcl" <<EOF
foreach lef {$lefs} { read_lef \$lef }
read_def $(readlink -f "$netlist")
write_verilog $work/in/layout.v
EOF
        ${OPENROAD:-openroad} -no_init -no_splash -exit -threads "$threads" "$work/in/def_to_verilog.tcl" \
            > "$work/def_to_verilog.log" 2>&1 || fail "could not write Verilog from $netlist"
        netlist=$work/in/layout.v
        ;;
esac

# Reference without the scan outputs, which only the stitched netlist drives
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top shimmy_ilv "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 || fail "reference not written (see $work/reference.log)"

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'EOF' || fail "scan_out not found in the netlist header"
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = text[:header_end]
if not re.search(r"\bscan_out\b", header):
    sys.exit(1)
header = re.sub(r",\s*scan_out\b", "", header, count=1)
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text[header_end:], count=1)
if count != 1:
    sys.exit(1)
# OpenROAD writes a port whose net has another name as an assign, and that net's old name can
# stay on a tie net inside, so the assigns onto scan_out go with the port
body = re.sub(r"\n\s*assign\s+scan_out\[\d+\]\s*=\s*[^;]+;", "", body)
open(sys.argv[2], "w").write(header + body)
EOF

# Spare flip-flops that an ECO uses carry the names of the RTL registers they implement, so
# that eqcheck pairs them by name
if [ -n "${EQ_REGISTER_NAMES:-}" ]; then
    python3 - "$EQ_REGISTER_NAMES" "$work/in/netlist.v" <<'EOF' || fail "a spare flip-flop of $EQ_REGISTER_NAMES is not in the netlist"
import sys
text = open(sys.argv[2]).read()
for line in open(sys.argv[1]):
    if not line.strip():
        continue
    instance, register = line.split()
    old = "\\" + instance + " "
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, "\\" + register + " ")
open(sys.argv[2], "w").write(text)
EOF
fi

hints=""
count=0
for folder in ${stages//:/ }; do
    cp -r "$folder" "$work/in/stages$count"
    hints="$hints'in/stages$count', "
    count=$((count + 1))
done
cp "$work/in/reference.v.boxes" "$work/in/netlist.v.boxes" 2>/dev/null

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'shimmy_ilv'
verilog_design2_top: 'shimmy_ilv'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: [${hints%, }]
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eq.log'
EOF

cd "$work" || fail "no work folder"
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
case $status in
    0) echo "PASS equivalence: $(basename "$netlist") equals the RTL (eqcheck exit 0, see $work/run.log)" ;;
    1) fail "not equivalent (eqcheck exit 1, see $work/run.log)" ;;
    2) fail "no answer within ${budget} s (eqcheck exit 2, see $work/run.log)" ;;
    124) fail "time-out after $((budget + 300)) s" ;;
    *) fail "eqcheck exit $status (see $work/run.log)" ;;
esac
