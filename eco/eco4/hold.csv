# ===========================================================================
# hold.csv  Spare delay cells in front of ECO 4's reused inputs
# ===========================================================================
# The decode registers, on cfg_clk leaves, reach ERROR_STATUS on another
# branch of the scan clock, and missed hold there in shift mode at FF by
# 57 ps (unlisted_q) and 7 ps (error_word_q). access_wdata[0] is taken
# behind the release's own hold buffers, which cover its path.
input,delay_cells
unlisted_q,3
error_word_q,2
