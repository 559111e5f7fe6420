# ===========================================================================
# settings.tcl  Layout settings of the 1.2 GHz grade
# ===========================================================================

# Read after flow/settings.tcl, whose values hold unless set again here.
# One value a line, as there: make hashes a stage's lines of both files.

# ---------------------------------------------------------------------------
# Every stage
# ---------------------------------------------------------------------------

# test_mode, which both modes hold low, reaches the clock mux selects and
# the reset synchronizers' bypass across the strip: the repairs size its
# tree as they do scan_en's (run g01 had 0.36 ns of slew at the cfg_clk mux).
set flow(repair_case_ports)  {scan_en test_mode}
