# ===========================================================================
# spares.tcl  Spare cell clusters of ECO 3
# ===========================================================================

# Each line holds one value, and the Python checks read the lines as they
# stand, so keep the form "set spare(key) value".

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------

# Every spare cell and tie net is named spare_NN_*, by cluster. The checks
# take cells of this pattern as spares: tied off, on no scan chain and no
# clock tree, and allowed anywhere in the standard-cell area.
set spare(pattern)        spare_*

# ---------------------------------------------------------------------------
# Cluster
# ---------------------------------------------------------------------------

# Function, cell and count; the flavour suffix is added to each cell.
set spare(cells)          {inv INVx2 2 buf BUFx2 1 nand NAND2xp5 3 nor NOR2xp33 3 aoi AOI22xp5 1 oai OAI22xp5 1 xor XOR2xp5 1 delay HB1xp67 1 flop DFFHQNx1 1}
set spare(tie)            TIELOx1
set spare(flavour)        R
set spare(cluster_reach)  5.0

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

set spare(pitch)          21.0
set spare(rows)           4
set spare(relax_rounds)   5
set spare(macro_halo)     1.0
set spare(edge_inset)     2.5

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set spare(route_layers)   M2-M3
