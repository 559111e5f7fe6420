# ===========================================================================
# cone.sdc  Mapping constraint of ECO 4's cone
# ===========================================================================

# The spares are fixed and weak, so the cone is mapped for the fewest
# levels: a virtual clock far below any reach makes every path critical.
create_clock -name virtual -period 200
set_input_delay  0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
