# ==============================================================================
# outline.tcl : frozen outline, region bounds and macro origins
# ==============================================================================
# Frozen with the RTL. The values are derived in the specification, section
# 11, and lie on the site, row and M4 track grids. Lengths are in um from the
# die origin, and a macro origin is the lower left corner of its placed box.

set outline_margin      2.160
set outline_core_width  159.732
set outline_core_height 88.020
set outline_die_width   164.052
set outline_die_height  92.340

# Regions, west to east
set outline_regions {
    input         2.160  14.904
    coefficient  14.904  64.314
    gap          64.314  66.744
    record       66.744  99.414
    unroller     99.414 108.972
    interpolator 108.972 161.892
}

# Macros
set outline_macros {
    u_coef_lo   14.904  2.160 MY
    u_coef_hi   47.574  2.160 R0
    u_bank0_lo  66.744  2.160 MY
    u_bank0_hi  91.044  2.160 R0
    u_bank1_lo  66.744 45.360 MY
    u_bank1_hi  91.044 45.360 R0
}

# North pin stretches
set outline_ring_pins {14.904  64.314}
set outline_core_pins {99.414 161.892}
