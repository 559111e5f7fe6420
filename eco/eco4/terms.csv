# ===========================================================================
# terms.csv  Bindings of the ECO 4 patch's inputs and outputs
# ===========================================================================
# Inputs. pin: the net on a routed pin; copy: of the nets that carry that
# pin's value, the nearest to the slave; register: a register's value (QN
# inverted); new: the QN of the spare flop that carries the register;
# term: a routed net whose function over the registers is the expression,
# else the expression built from spares; term@INSTANCE takes, of such nets,
# the one driven nearest that instance. In expressions, names are
# registers of u_cfg_axil or earlier inputs.
# Outputs. drives: the routed pin, or the D of the spare flop that carries
# the register, that the output takes.
input,binding
access_word,register:u_cfg_axil.access_word
access_wstrb_0,register:u_cfg_axil.access_wstrb[0]
access_wdata_0,term@spare_17_flop:access_wdata[0]
core_reset_n,copy:u_reset_sync_core.u_bypass/Y
cfg_reset_n,copy:u_reset_sync_cfg.u_bypass/Y
unmapped_q,new:u_cfg_axil.unmapped_q$_SDFFE_PP0P_
unlisted_q,new:u_cfg_axil.unlisted_q$_DFF_P_
error_word_q,new:u_cfg_axil.error_word_q$_DFF_P_
resp_next_old,pin:u_cfg_axil.resp_q[1]$_SDFFE_PP0P_/D
rdata_next_old,pin:u_cfg_axil.rdata_q[0]$_SDFFE_PP0P_/D
op_start,term:access_request & ~core_ack & ~op_active & u_sync_cfg_alive.stage2
write_now,term:op_start & access_write
answer_load_resp,term@u_cfg_axil.resp_q[1]$_SDFFE_PP0P_:cfg_reset_n & bus_state[1] & ~bus_state[0] & core_ack
answer_load_rdata,term@u_cfg_axil.rdata_q[0]$_SDFFE_PP0P_:cfg_reset_n & bus_state[1] & ~bus_state[0] & core_ack
high_zero,term:access_word[13:8] == 0
middle_zero,term:access_word[7:4] == 0
low_zero,term:access_word[3:0] == 0
resp_next,drives:u_cfg_axil.resp_q[1]$_SDFFE_PP0P_/D
rdata_next,drives:u_cfg_axil.rdata_q[0]$_SDFFE_PP0P_/D
unmapped_next,drives:new:u_cfg_axil.unmapped_q$_SDFFE_PP0P_
unlisted_next,drives:new:u_cfg_axil.unlisted_q$_DFF_P_
error_word_next,drives:new:u_cfg_axil.error_word_q$_DFF_P_
