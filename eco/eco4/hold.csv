# ===========================================================================
# hold.csv  Spare delay cells in front of ECO 4's reused inputs
# ===========================================================================
# access_wdata[0] reaches ERROR_STATUS's clear a few gates from its register
# on the same scan clock, and missed hold in shift mode at FF by 31 ps;
# unlisted_q, on a cfg_clk leaf, reaches it on another branch of the scan
# clock and missed hold there by 57 ps, error_word_q likewise by 7 ps.
input,delay_cells
access_wdata_0,2
unlisted_q,3
error_word_q,2
