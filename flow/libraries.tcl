# ==============================================================================
# libraries.tcl : slow-corner Liberty of the cells and macros
# ==============================================================================

set nldm $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

read_liberty $nldm/fakeram7_256x32.lib
read_liberty $nldm/fakeram_256x128.lib
