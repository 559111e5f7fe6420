# ===========================================================================
# pdn.tcl  Power grid of the requester, M1 to M7
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M7 straps are the block's supply pins; nothing goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  lassign $floorplan(pdn_[string tolower $layer]) width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -extend_to_core_ring -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $floorplan(pdn_m6_m7_cut_pitch)

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Macros that stand upright carry M4 supply stripes from east to west: M5
# straps pick these up and meet the core M6 straps.
define_pdn_grid -name upright -macro -cells $flow(macros) \
  -orient {R0 MY MX R180} -halo {0 0 0 0} -grid_over_boundary
lassign $floorplan(pdn_upright_m5) width pitch offset
add_pdn_stripe -grid upright -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid upright -layers {M4 M5}
add_pdn_connect -grid upright -layers {M5 M6}

# Turned by R90, the stripes run north to south beside the M5 straps, so M6
# straps reach them through stacked vias.
define_pdn_grid -name turned -macro -cells $flow(macros) \
  -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0} -grid_over_boundary
lassign $floorplan(pdn_turned_m6) width pitch offset
add_pdn_stripe -grid turned -layer M6 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid turned -layers {M4 M6}
add_pdn_connect -grid turned -layers {M6 M7} -cut_pitch $floorplan(pdn_m6_m7_cut_pitch)

pdngen
