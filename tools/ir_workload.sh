#!/bin/bash
# Workload activity of a netlist for the drop analysis, simulated by poppy
#
# usage: tools/ir_workload.sh NETLIST OUT_DIR
# Writes OUT_DIR/workload.vcd, which holds the bench's strided workload over its own measuring
# window, and OUT_DIR/window.txt. Environment: PLATFORM_DIR, SIM_THREADS (4), SOURCE_DIR (.), the
# folder of the bench and design description (an ECO's patched copy).

set -o pipefail
netlist=$1
out=$2
threads=${SIM_THREADS:-4}
period="+period_ns=${PERIOD_NS:-0.909}"
mkdir -p "$out"
rm -f "$out/workload.vcd" "$out/window.txt"

fail() {
    echo "FAIL ir workload: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
models=$PLATFORM_DIR/verilog/stdcell
cells="$models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
       $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
       $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
source_dir=${SOURCE_DIR:-.}
bench="$source_dir/tb/ilv_fault_pkg.sv $source_dir/tb/ilv_ref_model.sv $source_dir/sim/fakeregfile_128x64.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json") \
    || fail "design.json lists no RTL"

# Window of the workload, from the RTL. The netlist is cycle for cycle the same, so its
# window lies at the same times.
poppy sim --threads "$threads" --top shimmy_ilv_tb +test=workload "$period" $bench \
    $(printf -- '-v %s ' $cells) $rtl "$source_dir/tb/shimmy_ilv_tb.sv" > "$out/rtl.log" 2>&1 \
    || fail "the workload failed on the RTL (see $out/rtl.log)"
start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$out/rtl.log")
end=$(awk '/^FIGURE window_end_ns/ {print $3}' "$out/rtl.log")
[ -n "$start" ] && [ -n "$end" ] || fail "no window in $out/rtl.log"

# Dump of the netlist over that window, which ends the run
cat > "$out/workload_dump.sv" <<EOF
\`timescale 1ns/1ps
module workload_dump;
  shimmy_ilv_tb tb ();
  initial begin
    #$start;
    \$dumpfile("$out/workload.vcd");
    \$dumpvars(0, tb.dut);
    #$((end - start));
    \$finish;
  end
endmodule
EOF
tclsh scripts/cell_shims.tcl "$out/cell_shims.v" $cells > /dev/null || fail "no cell shims"
poppy sim --threads "$threads" -nospecify +notimingchecks --top workload_dump +test=workload "$period" $bench \
    $(printf -- '-v %s ' $cells $models/empty.v "$out/cell_shims.v") "$netlist" "$source_dir/tb/shimmy_ilv_tb.sv" \
    "$out/workload_dump.sv" > "$out/netlist.log" 2>&1 \
    || fail "the workload failed on the netlist (see $out/netlist.log)"
grep -q "BENCH FAIL" "$out/netlist.log" && fail "the bench failed on the netlist (see $out/netlist.log)"
[ -s "$out/workload.vcd" ] || fail "no VCD written"
echo "$start $end" > "$out/window.txt"
echo "ir workload: window $start to $end ns, $(du -h "$out/workload.vcd" | cut -f1) of VCD"
