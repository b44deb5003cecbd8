// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_FLOPS = 1024;
  localparam int EXTRA_CYCLES = 256;  // shifted past the longest chain

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_lnk = 1'b0;
  logic         clk_fab = 1'b0;
  logic         test_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_lnk_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          lnk_in_ready;
  wire          lnk_in_credit;
  wire          lnk_out_valid;
  wire  [255:0] lnk_out_data;
  wire          lnk_out_poison;
  wire          lnk_out_last;
  wire          lnk_out_flush;
  wire  [639:0] dfi_wrdata;
  wire  [1:0]   dfi_wrdata_en;
  wire  [1:0]   sch_ready_rd;
  wire  [1:0]   sch_ready_wr;
  wire  [1:0]   sch_ready_rmw;
  wire  [6:0]   sch_wq_fill;
  wire  [6:0]   sch_rq_drain;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  chipkill_slice dut (
    .clk_core         (clk_core),
    .clk_lnk          (clk_lnk),
    .clk_fab          (clk_fab),
    .test_clk         (test_clk),
    .rst_core_n       (rst_core_n),
    .rst_lnk_n        (rst_lnk_n),
    .rst_fab_n        (rst_fab_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lnk_in_valid     (1'b0),
    .lnk_in_data      (256'b0),
    .lnk_in_be        (32'b0),
    .lnk_in_ready     (lnk_in_ready),
    .lnk_in_credit    (lnk_in_credit),
    .lnk_in_flush_ack (1'b0),
    .lnk_out_valid    (lnk_out_valid),
    .lnk_out_data     (lnk_out_data),
    .lnk_out_poison   (lnk_out_poison),
    .lnk_out_last     (lnk_out_last),
    .lnk_out_ready    (1'b0),
    .lnk_out_flush    (lnk_out_flush),
    .dfi_rddata       (640'b0),
    .dfi_rddata_valid (2'b0),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .sch_valid        (1'b0),
    .sch_sub          (1'b0),
    .sch_kind         (2'b0),
    .sch_line         (6'b0),
    .sch_ready_rd     (sch_ready_rd),
    .sch_ready_wr     (sch_ready_wr),
    .sch_ready_rmw    (sch_ready_rmw),
    .sch_wq_fill      (sch_wq_fill),
    .sch_rq_drain     (sch_rq_drain),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'b0),
    .ahb_htrans       (2'b0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b0),
    .ahb_hwdata       (32'b0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // CHAIN LENGTHS
  int flops[CHAINS];
  int lockups[CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    string line;
    int file;
    int chain;
    int flop_count;
    int lockup_count;
    int found[CHAINS];

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d %d", chain, flop_count, lockup_count) != 3)
        $fatal(1, "cannot read '%s' in %s", line, path);
      if (chain < 0 || chain >= CHAINS || flop_count < 1 || flop_count > MAX_FLOPS)
        $fatal(1, "bad chain line '%s' in %s", line, path);
      flops[chain] = flop_count;
      lockups[chain] = lockup_count;
      found[chain]++;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (found[i] != 1) $fatal(1, "chain %0d is listed %0d times in %s", i, found[i], path);
    longest = 0;
    foreach (flops[i]) longest = flops[i] > longest ? flops[i] : longest;
  endtask

  // SHIFT AND COMPARE
  // Bit k of a chain's pattern is taken at test_clk edge k. After edge e the last flop
  // holds the bit of edge e - flops + 1, inverted once by every flop on the way.
  logic pattern[CHAINS][MAX_FLOPS + EXTRA_CYCLES];
  int errors[CHAINS];
  int compared[CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;

    read_lengths();
    cycles = longest + EXTRA_CYCLES;
    foreach (pattern[i, k]) pattern[i][k] = 1'($urandom);

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][edge_index];
      #2 test_clk = 1'b1;
      #5 test_clk = 1'b0;
      #3;
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_index < flops[i] - 1) continue;
        expected = pattern[i][edge_index - flops[i] + 1] ^ flops[i][0];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          if (errors[i] < 5)
            $display("chain %0d: scan_out is %b after edge %0d, expected %b", i, scan_out[i],
                     edge_index, expected);
          errors[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %0d lockup latches, %4d bits compared, %0d wrong", i,
               flops[i], lockups[i], compared[i], errors[i]);
      if (errors[i] > 0 || compared[i] < EXTRA_CYCLES) failed++;
    end
    if (failed > 0) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    else $display("scan shift passed on all %0d chains", CHAINS);
    $finish;
  end

endmodule
