# ============================================================================
# pdn.tcl  Bank power grid
# ============================================================================

source $::env(FLOW_COMMON)/m6_plan.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top to join
# from M7. M5 straps every 2.7 um cut the drop from 0.78% to 0.26%, but took
# M5 from the clock, whose latency rose by 60 to 110 ps (runs bank-final-4
# and bank-final-5), so they stay every 5.4 um.
# The M5 offset puts a strap pair just outside the pending column's west
# edge, above the rows' ends. With the pair 0.3 um further east, the macro
# halo cut it, and the rows beside the column, where the tree's level-one
# buffers sit, were fed from 4 to 6 um away (0.78% at bank-final-3).
# Each M6 strap pair is centred in its lane on a multiple of the band pitch,
# so no strap enters a NIC band. The offset counts from the core edge to the
# centre of the first strap.
set strap_width   0.288
set strap_spacing 0.096
set core_bottom   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set first_lane    [expr {ceil(($core_bottom + $::m6_strap_lane / 2) / $::m6_pitch) * $::m6_pitch}]
set m6_offset     [expr {$first_lane - ($strap_width + $strap_spacing) / 2 - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.0
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $::m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across each macro. M5 straps over the
# whole macro join them and reach every M6 strap that crosses it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
