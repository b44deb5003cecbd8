// Release 2.1's change, mapped by hand onto the free spare cells of group 4.
module chipkill_slice_patch (
  input  hrdata0_next,      // D of ahb_hrdata[0]
  input  hrdata1_next,      // D of ahb_hrdata[1]
  input  id_load,           // high when a read of ID loads ahb_hrdata in its wait state
  input  write_data,        // data_phase && write_q && word_q[9:8] == 0
  input  hresp_n,           // ahb_hresp, inverted
  input  haddr3,            // ahb_haddr[3] behind its port buffer
  input  start,             // a CONTROL write starts a command at this edge
  input  req_n,             // snapshot_req, inverted
  input  ack_n,             // the synchronized acknowledge, inverted
  output hrdata0_next_2_1,
  output hrdata1_next_2_1,
  output write_data_2_1,
  output haddr3_term_2_1
);

  wire busy;
  wire busy_n;
  wire quiet;

  // ID 0x434B_0002
  // Release 2.0 loads a 1 into bit 0 and a 0 into bit 1 whenever id_load is high.
  XOR2x1_ASAP7_75t_R id_bit0 (.A(hrdata0_next), .B(id_load), .Y(hrdata0_next_2_1));
  OR2x2_ASAP7_75t_R id_bit1 (.A(hrdata1_next), .B(id_load), .Y(hrdata1_next_2_1));

  // START OF A COMMAND
  AND2x2_ASAP7_75t_R start_gate (.A(write_data), .B(hresp_n), .Y(write_data_2_1));

  // REFUSAL OF A CONTROL WRITE
  // haddr3 | start | busy, in place of haddr3 in the term that refuses writes of the other
  // words below 0x010
  NAND2x1_ASAP7_75t_R busy_gate (.A(req_n), .B(ack_n), .Y(busy));
  INVx2_ASAP7_75t_R busy_inverter (.A(busy), .Y(busy_n));
  NOR2x1_ASAP7_75t_R quiet_gate (.A(haddr3), .B(start), .Y(quiet));
  NAND2x1_ASAP7_75t_R refuse_gate (.A(quiet), .B(busy_n), .Y(haddr3_term_2_1));

endmodule
