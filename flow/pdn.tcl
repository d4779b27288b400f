# ==============================================================================
#  pdn.tcl -- rails on M1 and M2, straps on M8 and M9
# ==============================================================================
#  Strap pitch. The block draws about 41.5 mW in its macros and 20 to 30 mW in
#  logic, near 2 W/mm2, which is 1.5 uA per um of each VDD rail at 0.7 V (a
#  rail serves 0.54 um of rows). The M2 rail (0.018 um at 0.83 ohm/sq) has
#  46 ohm/um, so between straps of one net P apart it drops J R P^2 / 8, and
#  the stack of seven cuts up to M9 (81 ohm, halved by two columns) adds
#  J P x 40 ohm. Half the 2% limit (7 mV at 0.7 V) is left to the level
#  above, and the other 7 mV allows P up to 24 um. Every 16.7 um way must be
#  crossed by a whole strap of each net, which needs P of 15 um at most, so
#  P is 12.96 um (48 rows): 1.5 mV in the rail and 0.8 mV in the stack.
#
#  The PLRU store is only 8.4 um wide, so floorplan.py places it under a pair
#  of VDD and VSS straps, which the 1.6 um spacing keeps within 4.8 um.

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
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Every macro takes its M4 supply stripes straight from the M9 straps above.
# M8 straps tie the M9 straps together over the macros only. Over the rows
# they would cut the rails' stacks to M9 beside them, which pdngen reports
# as channels it cannot repair (PDN-0179). M8 and M9 need a cut pitch of
# 0.114 um, or the GDS check of the wires fails.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 3.0 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
