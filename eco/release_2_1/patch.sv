// Release 2.1's change as a function of nets that release 2.0's routed layout already has.
module chipkill_slice_patch (
  input  logic hrdata0_next,      // D of ahb_hrdata[0]
  input  logic hrdata1_next,      // D of ahb_hrdata[1]
  input  logic id_load,           // high when a read of ID loads ahb_hrdata in its wait state
  input  logic write_data,        // data_phase && write_q && word_q[9:8] == 0
  input  logic hresp_n,           // ahb_hresp, inverted (the register's QN)
  input  logic haddr3,            // ahb_haddr[3] behind its port buffer
  input  logic start,             // a CONTROL write starts a command at this edge
  input  logic req_n,             // snapshot_req, inverted
  input  logic ack_n,             // the synchronized acknowledge, inverted
  output logic hrdata0_next_2_1,
  output logic hrdata1_next_2_1,
  output logic write_data_2_1,
  output logic haddr3_term_2_1
);

  // ID 0x434B_0002: bit 0 falls and bit 1 rises. Release 2.0 loads a 1 into bit 0 and a 0 into
  // bit 1 whenever id_load is high, so an XOR clears the one and an OR sets the other.
  assign hrdata0_next_2_1 = hrdata0_next ^ id_load;
  assign hrdata1_next_2_1 = hrdata1_next | id_load;

  // A refused CONTROL write starts no command: the start also needs ahb_hresp low.
  assign write_data_2_1 = write_data & hresp_n;

  // In release 2.0, (!haddr[2] || haddr[3]) && hwrite is the term of ahb_hresp's next value
  // that refuses a write of any word but CONTROL in the first four. With BUSY set or a
  // command starting at this edge, it refuses a CONTROL write too.
  assign haddr3_term_2_1 = haddr3 | start | !(req_n & ack_n);

endmodule
