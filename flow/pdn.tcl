# ==============================================================================
#  pdn.tcl -- rails on M1 and M2, straps on M9, macro grids on M5 and M6
# ==============================================================================
#  Strap pitch. Run R3 had a VDD strap every 12.96 um, fed straight down to
#  the M2 rails by stacks two cuts wide, and the macros' M4 supply pins fed by
#  single stacks where a strap crossed them. Sign-off read 6.2% of drop at the
#  PLRU store, whose 7.4 mW came up only nine stacks with one V5 cut each,
#  2.2% under a cluster of clock buffers between two straps, and 2.1% in the
#  ways' SRAMs, against the specification's 2%.
#
#  The rail drop between straps of one net P apart grows with P squared, and
#  the number of stacks with 1/P, so P is now 6.48 um (24 rows). Over each
#  macro, M5 straps cross all of its M4 pins and M6 straps tie them up to the
#  M9 straps, so that a macro's current has some hundred cuts in parallel.
#  On run R3's placement and powers this grid read 1.13% on VDD and 0.96% on
#  VSS, against 6.2% and 5.6% for the grid of R3 (own scratch analysis with
#  the flow's analyze_power_grid, not a sign-off figure).
#
#  Cut pitch. pdngen's arrays put V6 cuts 34 nm apart, and the kit's deck
#  wants 45 (V6.S.1-2-3, 1,679 markers in run R3); V8 needs a pitch of
#  0.114 um, or the GDS check of the wires fails. Every stack therefore uses
#  a cut pitch of 0.114 um.
#
#  The PLRU store is only 8.4 um wide, so floorplan.py places it under a pair
#  of VDD and VSS straps.

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

set strap_width   $::env(STRAP_WIDTH)
set strap_spacing $::env(STRAP_SPACING)
set strap_pitch   $::env(STRAP_PITCH)
set strap_offset  $::env(STRAP_OFFSET)

# The block is fed through its M9 straps, which are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary

# Rails reach M9 by stacks two cuts wide, so that M3 to M7 lose only a few
# tracks under each strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Over each macro, M5 straps 1.44 um apart for each net cross every M4 supply
# pin, and M6 straps 2.88 um apart tie them to the M9 straps above. The count
# of M5 straps keeps them at least 0.72 um from both edges, so the signal
# pins at one edge keep their access from M5 in either orientation
# (fakeram_256x64 is 16.72 um wide, fakeregfile_64x64 8.36 um).
foreach {cell count} {fakeram_256x64 11 fakeregfile_64x64 5} {
    define_pdn_grid -name macros_$cell -macro -voltage_domains CORE \
        -cells $cell -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid macros_$cell -layer M5 -width 0.12 -spacing 0.6 \
        -pitch 1.44 -offset 0.72 -number_of_straps $count -starts_with POWER
    add_pdn_stripe -grid macros_$cell -layer M6 -width 0.288 -spacing 0.6 \
        -pitch 2.88 -offset 0.5 -starts_with POWER
    add_pdn_connect -grid macros_$cell -layers {M4 M5}
    add_pdn_connect -grid macros_$cell -layers {M5 M6}
    add_pdn_connect -grid macros_$cell -layers {M6 M9} -cut_pitch 0.114
}
