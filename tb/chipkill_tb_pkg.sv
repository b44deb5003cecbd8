package chipkill_tb_pkg;

  // SLOT KINDS
  localparam bit [1:0] KIND_READ     = 2'd0;
  localparam bit [1:0] KIND_WRITE    = 2'd1;
  localparam bit [1:0] KIND_RMW      = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // COUNTERS, IN REGISTER ORDER FROM 0x040
  localparam int CNT_CORRECTED0      = 0;
  localparam int CNT_CORRECTED1      = 1;
  localparam int CNT_UNCORRECTABLE0  = 2;
  localparam int CNT_UNCORRECTABLE1  = 3;
  localparam int CNT_PARITY          = 4;
  localparam int CNT_POISONED_WRITES = 5;
  localparam int CNT_POISONED_READS  = 6;
  localparam int CNT_BAD_SLOTS       = 7;
  localparam int CNT_UNTAGGED        = 8;
  localparam int CNT_LOST_LINES      = 9;
  localparam int COUNTERS            = 10;

  // REGISTER MAP
  localparam bit [11:0] REG_ID       = 12'h000;
  localparam bit [11:0] REG_CONTROL  = 12'h004;
  localparam bit [11:0] REG_STATUS   = 12'h008;
  localparam bit [11:0] REG_COUNTERS = 12'h040;
  localparam bit [31:0] ID_VALUE     = 32'h434B_0001;

  // A line as the host link sends it
  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  enables;
  } host_line_t;

  // One scheduler slot, from its transfer to its last DFI cycle
  typedef struct packed {
    int         transfer_edge;  // core edge of the transfer
    bit [1:0]   kind;
    bit         sub;
    bit [5:0]   line;
    int         seq;            // queue line count within the queue epoch, -1 when bad
    bit         good;           // the line was held or free
    bit         open;           // the port was open in the bench's view
    int         addr;
    int         core_resets;    // core resets seen before the transfer
    int         link_resets;    // link resets seen before the transfer
    host_line_t host;
    bit [639:0] read_burst;     // as driven on dfi_rddata, errors included
    int         error_codeword; // two-device error in this codeword, -1 for none
    int         error_first;
    int         error_second;
    bit [7:0]   error_value;
    bit [1:0]   parity_error;   // per half: a bit of the stored row was flipped
  } slot_t;

  // Expected read-queue line at the egress
  typedef struct packed {
    bit [511:0] data;
    bit [1:0]   poison;
  } egress_line_t;

  function automatic bit [63:0] random_step(bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
