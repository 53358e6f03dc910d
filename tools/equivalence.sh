#!/bin/sh
# ==============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL or a netlist
# ==============================================================================
# Usage: tools/equivalence.sh RESULT_DIR NETLIST STAGES_DIR RTL_FILE...
#        tools/equivalence.sh --reference REFERENCE RESULT_DIR NETLIST [STAGES_DIR]
# The layout netlist has scan, so scan_en is held low and the scan outputs are
# taken off both sides. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder with the inputs in in/.
# With --reference the reference is a netlist of synthesis instead of the RTL.
set -e

reference=""
if [ "$1" = "--reference" ]; then
    reference=$(realpath "$2")
    shift 2
fi

result=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=""
if [ -n "$3" ]; then
    stages=$(realpath "$3")
fi
if [ $# -ge 3 ]; then shift 3; else shift $#; fi
nldm=$PLATFORM_DIR/lib/NLDM

rm -rf "$result"
mkdir -p "$result/in"

libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $nldm/fakeram7_256x32.lib $nldm/fakeram_256x128.lib"

# Scan outputs that a cell drives (buffers of a final netlist, tie buffers of
# synthesis) are opened first, since drop_port.py refuses a driven port.
open_scan_out() {
    sed 's/\.\([A-Za-z0-9_]*\)(scan_out\[[0-9]*\])/.\1()/g' "$1" > "$2"
}

if [ -z "$reference" ]; then
    # Reference from the RTL, without the scan outputs
    lib_flags=""
    for lib in $libs; do
        lib_flags="$lib_flags --lib $lib"
    done
    gatesyn ref --top feldspar_fti $lib_flags --remove-port scan_out \
        --findings "$result/in/ref.found" -o "$result/in/ref.v" "$@" \
        > "$result/ref.log" 2>&1 || { tail -20 "$result/ref.log"; exit 1; }
    golden="['in/ref.v', 'in/ref.v.boxes']"
    candidate="['in/net.v', 'in/ref.v.boxes']"
    cells=true
else
    # Reference netlist copy without the scan outputs
    open_scan_out "$reference" "$result/in/ref_open.v"
    python3 "$(dirname "$0")/drop_port.py" scan_out "$result/in/ref_open.v" "$result/in/ref.v"
    rm "$result/in/ref_open.v"
    golden="'in/ref.v'"
    candidate="'in/net.v'"
    cells=false
fi

# Netlist copy without the scan outputs
open_scan_out "$netlist" "$result/in/net_open.v"
python3 "$(dirname "$0")/drop_port.py" scan_out "$result/in/net_open.v" "$result/in/net.v"
rm "$result/in/net_open.v"

hints=""
if [ -n "$stages" ]; then
    cp -r "$stages" "$result/in/stages"
    hints="hints: ['in/stages']"
fi

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$result/job.yaml" <<JOB
input_paths:
  - $golden
  - $candidate
verilog_design1_top: 'feldspar_fti'
verilog_design2_top: 'feldspar_fti'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: $cells
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
sed -i '/^$/d' "$result/job.yaml"

cd "$result"
eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
tail -5 run.log
