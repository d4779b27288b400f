# ==============================================================================
#  pdn.tcl -- rails on M1 and M2, straps on M9, stacks to the rails and macros
# ==============================================================================
#  The specification gives M1 to M7 to signals and M8 and M9 to power, so
#  the grid's only shapes on M3 to M8 are the via stacks.
#
#  Strap pitch. Run R3 had a VDD strap every 12.96 um, fed straight down to
#  the M2 rails by stacks two cuts wide, and the macros' M4 supply pins fed by
#  stacks two cuts wide where a strap crossed them. Sign-off read 6.2% of
#  drop at the PLRU store, whose 7.4 mW came up only nine stacks, 2.2% under
#  a cluster of clock buffers between two straps, and 2.1% in the ways'
#  SRAMs, against the specification's 2%.
#
#  The rail drop between straps of one net P apart grows with P squared, and
#  the number of stacks with 1/P, so P is now 6.48 um (24 rows). The PLRU
#  store's stacks take as many cuts as the strap's width holds, and
#  floorplan.py puts it under two VDD straps and the VSS strap between them.
#  On run R3's placement and powers this grid read 1.28% on VDD and 1.27% on
#  VSS (own scratch analysis with the flow's analyze_power_grid, not a
#  sign-off figure), against 6.2% and 5.6% for R3's grid.
#
#  Cut pitch. pdngen's arrays put V6 cuts 34 nm apart, and the kit's deck
#  wants 45 (V6.S.1-2-3, 1,679 markers in run R3); V8 needs a pitch of
#  0.114 um, or the GDS check of the wires fails. Every stack therefore uses
#  a cut pitch of 0.114 um.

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

# Every macro takes its M4 supply pins straight from the M9 straps that
# cross it. The PLRU store draws 7.4 mW on 18 pins of each net, so its
# stacks are four cuts wide. At the cut pitch of 0.114 um a stack n cuts
# wide has an M5 pad (n - 1) x 114 + 24 nm wide, and the kit's design rule
# manual (M4-M5 design rules, M5.W.3) forbids an M5 width that is an even
# multiple of the 24 nm minimum: five cuts give 480 nm (20 x 24), four give
# 366 nm and two 138 nm, neither a multiple. Four cuts also keep the pad
# under the manual's 480 nm maximum (M5.W.2) and the M7 pad at 374 nm. A
# way draws 5.5 mW on 56 pins of each net, and stacks two cuts wide leave
# the same drop as wide ones; with stacks as wide as the strap, run R5's
# router kept shorts against VDD on M6 and M7 above way 3, next to the
# keep-out.
define_pdn_grid -name ways -macro -voltage_domains CORE \
    -cells {fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid ways -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

define_pdn_grid -name plru -macro -voltage_domains CORE \
    -cells {fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid plru -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
