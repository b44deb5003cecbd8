// AHB-Lite register slave with the fabric side of the counter snapshot.
module ahb_registers #(
  parameter bit LANES8 = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,   // byte lanes ignored
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,   // every access is a word
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  input  logic         snapshot_ack,
  input  logic [159:0] snapshot_words,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         snapshot_req,
  output logic [1:0]   snapshot_cmd
);

  localparam int COUNTERS = 10;

  logic        address_phase;
  logic        wait_state;
  logic        data_phase;
  logic        write_q;
  logic [9:0]  word_q;
  logic        ack;
  logic        busy;
  logic        copy;
  logic [31:0] read_word;
  logic [15:0] counter [COUNTERS];
  logic        counter_clk;

  // ADDRESS AND DATA PHASES
  // Every transfer takes one wait state, so the bus never offers a new address while
  // the slave is in its wait state.
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_state    <= 1'b0;
      data_phase    <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      wait_state    <= address_phase;
      data_phase    <= wait_state;
      ahb_hreadyout <= !address_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      word_q  <= ahb_haddr[11:2];
    end
  end

  // READ DATA
  always_comb begin
    read_word = '0;
    case (word_q)
      10'h000: read_word = 32'h434B_0001;
      10'h002: read_word = {30'd0, LANES8, busy};
      default:
        for (int i = 0; i < COUNTERS; i++)
          if (word_q == 10'h010 + 10'(i))
            read_word = {16'd0, counter[i]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahb_hrdata <= '0;
    else if (wait_state)
      ahb_hrdata <= write_q ? 32'd0 : read_word;
  end

  assign ahb_hresp = 1'b0;

  // SNAPSHOT HANDSHAKE
  // After a fabric reset the core may still hold its acknowledge, which keeps BUSY set
  // until it falls, so no new command starts early.
  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (ack)
  );

  assign busy = snapshot_req || ack;
  assign copy = snapshot_req && ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
      snapshot_cmd <= 2'b00;
    end else if (copy) begin
      snapshot_req <= 1'b0;
    end else if (data_phase && write_q && word_q == 10'h001 && !busy && ahb_hwdata[1:0] != 2'b00) begin
      snapshot_req <= 1'b1;
      snapshot_cmd <= ahb_hwdata[1:0];
    end
  end

  // COUNTER REGISTERS
  // The gate also opens during reset, since the reset is synchronous.
  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (!rst_n || (copy && snapshot_cmd[0])),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n)
        counter[i] <= '0;
      else
        counter[i] <= snapshot_words[16*i +: 16];
    end
  end

endmodule
