# ==================================================================
# clip_patch.map   Where the ECO logic meets release 1.1's netlist
# ==================================================================
# port                  kind      instance/pin in the routed database
# A range [a:b] on both sides pairs the bits in order. "net" takes the
# net on the pin, "drive" moves the pin onto the patch output, "port"
# takes a top port's net, and "clock" leaves the pin to the clock step.

clk                     clock     core
scan_mode               port      scan_mode
core_reset_stage_n      net       u_rst_core.stage2_q$_DFF_PN0_/QN
axi_reset_stage_n       net       u_rst_axi_in_core.stage2_q$_DFF_PN0_/QN

prefix0_data[0:47]      net       u_cyclic_prefix.u_prefix0.u_ram/rdata_out[0:47]
prefix1_data[0:47]      net       u_cyclic_prefix.u_prefix1.u_ram/rdata_out[0:47]
clip_buffer_n           net       u_cyclic_prefix.clip_buffer_q$_DFFE_PP_/QN
clip_valid_n            net       u_cyclic_prefix.clip_valid_q$_DFF_P_/QN
clip_active_n           net       u_cyclic_prefix.clip_active_q$_DFFE_PP_/QN
clip_high_n[0:11]       net       u_cyclic_prefix.clip_high_q[0:11]$_DFFE_PP_/QN
clip_low_n[0:12]        net       u_cyclic_prefix.clip_low_q[0:12]$_DFFE_PP_/QN

state_n[0:1]            net       u_lane_regs.state_q[0:1]$_DFFE_PP_/QN
req_we_n                net       u_axi_slave.req_we$_DFFE_PP_/QN
req_addr_n[0:11]        net       u_axi_slave.req_addr[0:11]$_DFFE_PP_/QN
rdata_next[0:31]        net       u_lane_regs.ans_rdata[0:31]$_DFFE_PP_/D
rdata_patched[0:31]     drive     u_lane_regs.ans_rdata[0:31]$_DFFE_PP_/D

# New registers take the names that synthesis of the patched RTL gives.
# patch register        register  name in the layout
clip_flags_q            register  u_cyclic_prefix.clip_flags_q $_DFF_P_
clip_count              register  u_cyclic_prefix.clip_count $_DFF_P_
clip_count_q            register  u_lane_regs.clip_count_q $_DFF_P_
clip_clear              register  u_lane_regs.clip_clear $_DFF_P_
