# ===========================================================================
# register_map.csv  Spare flops that carry ECO 4's registers
# ===========================================================================
# In this order, each is the free spare flop nearest the access_word
# registers, which the patch script checks, on a leaf of its clock's tree;
# the final netlist's proof renames it to the register.
register,spare,clock_root
u_cfg_axil.unmapped_q$_SDFFE_PP0P_,spare_21_flop,u_clock_mux_core.u_mux/Y
u_cfg_axil.unlisted_q$_DFF_P_,spare_35_flop,u_clock_mux_cfg.u_mux/Y
u_cfg_axil.error_word_q$_DFF_P_,spare_15_flop,u_clock_mux_cfg.u_mux/Y
