# ==============================================================================
#  eco_region.tcl -- density cap over the late change region
# ==============================================================================

# A partial blockage, because global placement here ignores padding on
# instances. It scales the target density, so it is set only when the
# target alone would fill the region beyond ECO_REGION_FILL.
set density [expr {100.0 * $::env(ECO_REGION_FILL) / $::env(PLACE_DENSITY)}]
if {$density < 100} {
    create_blockage -region $::env(ECO_REGION) -max_density $density
    utl::info FLW 960 "late change region ($::env(ECO_REGION)) um capped at\
        [format %.1f $density]% of the target density"
} else {
    utl::info FLW 961 "late change region ($::env(ECO_REGION)) um left uncapped\
        at target density $::env(PLACE_DENSITY)"
}
