// Future use of the shared slot resources and the ready bits of the scheduler port.
module reservation_table #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,        // a slot transfers at this edge
  input  logic [1:0] take_kind,
  input  logic       take_sub,
  input  logic       open_next,   // the port is open in the next cycle
  output logic [1:0] ready_rd,
  output logic [1:0] ready_wr,
  output logic [1:0] ready_rmw,
  output logic       empty
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RMW = 2'd2;

  localparam int READ_LATENCY = 16;
  localparam int WRITE_ROW = 2;
  localparam int RMW_ROW = READ_LATENCY + 3;
  localparam int FILL_ROW = READ_LATENCY + 4;
  localparam int DEPTH = FILL_ROW + 1;

  // Bit d of each row is the use of the resource at d+1 edges from the last one.
  // The DFI write outputs need no row because every write and read-modify-write loads its
  // output register exactly three edges after it reads the write queue, so the write-queue
  // read port already keeps them apart.
  logic [DEPTH-1:0] wq_port_busy;
  logic [DEPTH-1:0] rq_port_busy;
  logic [DEPTH-1:0] read_input_busy [2];

  logic [DEPTH-1:0] wq_port_next;
  logic [DEPTH-1:0] rq_port_next;
  logic [DEPTH-1:0] read_input_next [2];

  logic [1:0] ready_rd_next;
  logic [1:0] ready_wr_next;
  logic [1:0] ready_rmw_next;

  // RESOURCE USE BY KIND
  function automatic logic uses_wq_port(input logic [1:0] kind, input int offset);
    return (kind == KIND_WRITE && (offset == WRITE_ROW || offset == WRITE_ROW + 1))
        || (kind == KIND_RMW && (offset == RMW_ROW || offset == RMW_ROW + 1));
  endfunction

  function automatic logic uses_rq_port(input logic [1:0] kind, input int offset);
    return kind == KIND_READ && (offset == FILL_ROW || offset == FILL_ROW + 1);
  endfunction

  function automatic logic uses_read_input(input logic [1:0] kind, input int offset);
    return (kind == KIND_READ || kind == KIND_RMW)
        && (offset == READ_LATENCY || offset == READ_LATENCY + 1);
  endfunction

  // TABLE AFTER THIS EDGE
  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      wq_port_next[d] = take && uses_wq_port(take_kind, d + 1);
      rq_port_next[d] = take && uses_rq_port(take_kind, d + 1);
      for (int s = 0; s < 2; s++) begin
        read_input_next[s][d] = take && take_sub == s[0] && uses_read_input(take_kind, d + 1);
      end
      if (d < DEPTH - 1) begin
        wq_port_next[d] = wq_port_next[d] | wq_port_busy[d+1];
        rq_port_next[d] = rq_port_next[d] | rq_port_busy[d+1];
        for (int s = 0; s < 2; s++) begin
          read_input_next[s][d] = read_input_next[s][d] | read_input_busy[s][d+1];
        end
      end
    end
  end

  // READY BITS
  // A slot taken at the next edge with offset d uses the edge d+1 edges after this one.
  logic [DEPTH-1:0] data_in_next [2];
  logic [1:0] read_hit;
  logic [1:0] write_hit;
  logic [1:0] rmw_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      data_in_next[s] = read_input_next[s];
      if (LANES == 4) begin
        data_in_next[s] = data_in_next[s] | read_input_next[1-s];
      end
      read_hit[s] = 1'b0;
      write_hit[s] = 1'b0;
      rmw_hit[s] = 1'b0;
      for (int d = 1; d < DEPTH; d++) begin
        read_hit[s] = read_hit[s] | (uses_rq_port(KIND_READ, d) & rq_port_next[d]);
        read_hit[s] = read_hit[s] | (uses_read_input(KIND_READ, d) & data_in_next[s][d]);
        write_hit[s] = write_hit[s] | (uses_wq_port(KIND_WRITE, d) & wq_port_next[d]);
        rmw_hit[s] = rmw_hit[s] | (uses_wq_port(KIND_RMW, d) & wq_port_next[d]);
        rmw_hit[s] = rmw_hit[s] | (uses_read_input(KIND_RMW, d) & data_in_next[s][d]);
      end
      ready_rd_next[s] = open_next & ~read_hit[s];
      ready_wr_next[s] = open_next & ~write_hit[s];
      ready_rmw_next[s] = open_next & ~rmw_hit[s];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_port_busy <= '0;
      rq_port_busy <= '0;
      read_input_busy[0] <= '0;
      read_input_busy[1] <= '0;
      ready_rd <= '0;
      ready_wr <= '0;
      ready_rmw <= '0;
    end else begin
      wq_port_busy <= wq_port_next;
      rq_port_busy <= rq_port_next;
      read_input_busy[0] <= read_input_next[0];
      read_input_busy[1] <= read_input_next[1];
      ready_rd <= ready_rd_next;
      ready_wr <= ready_wr_next;
      ready_rmw <= ready_rmw_next;
    end
  end

  assign empty = ~|{wq_port_busy, rq_port_busy, read_input_busy[0], read_input_busy[1]};

endmodule
