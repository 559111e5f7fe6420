# ===========================================================================
# settings.tcl  Layout settings of the 1.2 GHz grade
# ===========================================================================

# Read after flow/settings.tcl, whose values hold unless set again here.
# One value a line, as there: make hashes a stage's lines of both files.
