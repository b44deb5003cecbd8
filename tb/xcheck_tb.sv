// Checks that no control output of the slice is unknown after reset, with idle inputs.
`timescale 1ns / 1ps

module xcheck_tb;
  localparam int RESET_CYCLES = 40;     // every reset is held at least this many own cycles
  localparam int SETTLE_CYCLES = 8;     // core cycles after the last release before checking
  localparam int CHECK_CYCLES = 400;    // core cycles checked

  // CLOCKS
  // Each clock starts at its own random phase, and the link clock runs slightly off the
  // core clock, so that the crossings see every alignment.
  real core_half = 0.5;
  real link_half = 0.5;
  real fabric_half = 1.0;
  logic clk_core = 1'b0;
  logic clk_lnk = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    link_half = 0.5 + real'($urandom_range(0, 40)) / 1000.0;
    #(real'($urandom_range(0, 999)) / 1000.0);
    forever #core_half clk_core = ~clk_core;
  end

  initial begin
    #(real'($urandom_range(0, 999)) / 1000.0);
    forever #link_half clk_lnk = ~clk_lnk;
  end

  initial begin
    #(real'($urandom_range(0, 1999)) / 1000.0);
    forever #fabric_half clk_fab = ~clk_fab;
  end

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         lnk_in_flush_ack = 1'b0;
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
    .test_clk         (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_lnk_n        (rst_lnk_n),
    .rst_fab_n        (rst_fab_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out),
    .lnk_in_valid     (1'b0),
    .lnk_in_data      (256'b0),
    .lnk_in_be        (32'b0),
    .lnk_in_ready     (lnk_in_ready),
    .lnk_in_credit    (lnk_in_credit),
    .lnk_in_flush_ack (lnk_in_flush_ack),
    .lnk_out_valid    (lnk_out_valid),
    .lnk_out_data     (lnk_out_data),
    .lnk_out_poison   (lnk_out_poison),
    .lnk_out_last     (lnk_out_last),
    .lnk_out_ready    (1'b1),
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
    .ahb_htrans       (2'b00),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b0),
    .ahb_hwdata       (32'b0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // LINK LAYER
  // An idle link layer answers the flush at once and drops its answer when the flush ends.
  always @(posedge clk_lnk) lnk_in_flush_ack <= #0.05 lnk_out_flush === 1'b1;

  // RESETS
  // Each reset is released after its minimum hold plus a random number of its own cycles,
  // at a random point of the cycle.
  bit released = 1'b0;

  task automatic release_reset(ref logic reset, input real half_period);
    #(2.0 * half_period * (RESET_CYCLES + $urandom_range(0, 15))
      + real'($urandom_range(0, 999)) / 1000.0 * 2.0 * half_period);
    reset = 1'b1;
  endtask

  initial begin
    fork
      release_reset(rst_core_n, core_half);
      release_reset(rst_lnk_n, link_half);
      release_reset(rst_fab_n, fabric_half);
    join
    $display("resets released by %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    released = 1'b1;
  end

  // CHECKS
  int unknown_count = 0;
  int checked_cycles = 0;

  // Values are passed zero-extended, so only their own bits can be unknown.
  task automatic expect_known(string name, logic [639:0] value, int width);
    int bits;
    if ($isunknown(value)) begin
      bits = 0;
      for (int i = 0; i < width; i++) bits += $isunknown(value[i]);
      if (unknown_count < 20)
        $display("%0.3f ns: %s has %0d unknown bits of %0d", $realtime, name, bits, width);
      unknown_count++;
    end
  endtask

  always @(negedge clk_lnk) if (released) begin
    expect_known("lnk_in_ready", 640'(lnk_in_ready), 1);
    expect_known("lnk_in_credit", 640'(lnk_in_credit), 1);
    expect_known("lnk_out_valid", 640'(lnk_out_valid), 1);
    expect_known("lnk_out_flush", 640'(lnk_out_flush), 1);
    // Poison and last belong to the flit, like its data, so they count only with valid.
    if (lnk_out_valid === 1'b1) begin
      expect_known("lnk_out_data", 640'(lnk_out_data), 256);
      expect_known("lnk_out_poison", 640'(lnk_out_poison), 1);
      expect_known("lnk_out_last", 640'(lnk_out_last), 1);
    end
  end

  always @(negedge clk_core) if (released) begin
    expect_known("scan_out", 640'(scan_out), 16);
    expect_known("dfi_wrdata_en", 640'(dfi_wrdata_en), 2);
    expect_known("sch_ready_rd", 640'(sch_ready_rd), 2);
    expect_known("sch_ready_wr", 640'(sch_ready_wr), 2);
    expect_known("sch_ready_rmw", 640'(sch_ready_rmw), 2);
    expect_known("sch_wq_fill", 640'(sch_wq_fill), 7);
    expect_known("sch_rq_drain", 640'(sch_rq_drain), 7);
    for (int s = 0; s < 2; s++)
      if (dfi_wrdata_en[s] === 1'b1)
        expect_known($sformatf("dfi_wrdata[%0d:%0d]", 320 * s + 319, 320 * s),
                     640'(dfi_wrdata[320 * s +: 320]), 320);
    checked_cycles++;
  end

  always @(negedge clk_fab) if (released) begin
    expect_known("ahb_hreadyout", 640'(ahb_hreadyout), 1);
    expect_known("ahb_hresp", 640'(ahb_hresp), 1);
  end

  initial begin
    wait (checked_cycles == CHECK_CYCLES);
    if (lnk_out_flush !== 1'b0) $display("note: lnk_out_flush is still %b", lnk_out_flush);
    if (unknown_count > 0)
      $error("%0d unknown control output samples in %0d core cycles", unknown_count, CHECK_CYCLES);
    else
      $display("every control output known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
