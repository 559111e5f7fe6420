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

# Register files stand upright with M4 supply stripes across them: M5
# straps pick these up and meet the core M6 straps.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0} -grid_over_boundary
lassign $floorplan(pdn_regfile_m5) width pitch offset
add_pdn_stripe -grid regfile -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# The descriptor RAMs are turned by R90, so their M4 stripes run north to
# south beside the M5 straps: M6 straps reach them through stacked vias.
define_pdn_grid -name ram -macro -cells {fakeram_256x128} \
  -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0} -grid_over_boundary
lassign $floorplan(pdn_ram_m6) width pitch offset
add_pdn_stripe -grid ram -layer M6 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid ram -layers {M4 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch $floorplan(pdn_m6_m7_cut_pitch)

pdngen
