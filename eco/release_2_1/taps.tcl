# RELEASE 2.1: WHERE THE PATCH JOINS RELEASE 2.0'S ROUTED LAYOUT
# Each input of patch.sv is the net on a pin of release 2.0's routed database, and each output
# takes over the pins listed, which leave their net. Every entry gives the pin's cell master as
# release 2.0 has it, which the ECO stage checks before it changes anything. The instance names
# are those of release 2.0's netlist, which rebuilds byte for byte.
set patch_inputs {
  hrdata0_next {u_ahb_registers.ahb_hrdata[0]$_DFFE_PP_ D SDFHx1_ASAP7_75t_R}
  hrdata1_next {u_ahb_registers.ahb_hrdata[1]$_DFFE_PP_ D SDFHx1_ASAP7_75t_R}
  id_load      {_29292_ Y AND3x2_ASAP7_75t_R}
  write_data   {_29472_ Y INVx1_ASAP7_75t_R}
  hresp_n      {u_ahb_registers.ahb_hresp$_DFFE_PP_ QN SDFHx1_ASAP7_75t_R}
  haddr3       {input2128 Y BUFx2_ASAP7_75t_R}
  start        {_29474_ Y OA21x2_ASAP7_75t_R}
  req_n        {u_ahb_registers.snapshot_req$_DFFE_PP_ QN SDFHx1_ASAP7_75t_R}
  ack_n        {u_ahb_registers.u_ack_sync.sync_q$_SDFF_PP0_ QN SDFHx1_ASAP7_75t_R}
}
set patch_outputs {
  hrdata0_next_2_1 {{u_ahb_registers.ahb_hrdata[0]$_DFFE_PP_ D SDFHx1_ASAP7_75t_R}}
  hrdata1_next_2_1 {{u_ahb_registers.ahb_hrdata[1]$_DFFE_PP_ D SDFHx1_ASAP7_75t_R}}
  write_data_2_1   {{_29473_ A AND5x1_ASAP7_75t_R}}
  haddr3_term_2_1  {{_29508_ A2 OA21x2_ASAP7_75t_R}}
}
