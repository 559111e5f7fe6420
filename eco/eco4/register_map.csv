# ===========================================================================
# register_map.csv  Spare flops that carry ECO 4's registers
# ===========================================================================
# The patch script checks that each is the nearest free spare flop to its
# gates; the final netlist's proof renames it to the register.
register,spare
u_cfg_axil.unmapped_q$_SDFFE_PP0P_,spare_17_flop
