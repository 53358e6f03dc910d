#!/bin/sh
# ==============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ==============================================================================
# Usage: tools/equivalence.sh RESULT_DIR NETLIST STAGES_DIR RTL_FILE...
# The layout netlist has scan, so scan_en is held low and the scan outputs are
# taken off both sides. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder with the inputs in in/.
set -e

result=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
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

# Reference from the RTL, without the scan outputs
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top feldspar_fti $lib_flags --remove-port scan_out \
    --findings "$result/in/ref.found" -o "$result/in/ref.v" "$@" \
    > "$result/ref.log" 2>&1 || { tail -20 "$result/ref.log"; exit 1; }

# Netlist copy without the scan outputs
python3 "$(dirname "$0")/drop_port.py" scan_out "$netlist" "$result/in/net.v"
cp -r "$stages" "$result/in/stages"

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$result/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'feldspar_fti'
verilog_design2_top: 'feldspar_fti'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$result"
eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
tail -5 run.log
