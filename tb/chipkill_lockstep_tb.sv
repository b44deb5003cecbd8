`timescale 1ns / 1ps
package chipkill_lockstep_pkg;

  localparam int CLOCKS = 4;
  localparam string CLOCK_NAMES [CLOCKS] = '{"clk_core", "clk_lnk", "clk_fab", "test_clk"};

  localparam int REPORTED = 3;   // mismatches of each port given in full

  int unsigned compared_edges [CLOCKS];
  int unsigned mismatches = 0;
  int unsigned port_mismatches [string];
  real         first_mismatch [string];

endpackage

// One output port of the design against the same port of the reference. The clocking blocks
// sample in the Preponed region, before any register of either design updates at the edge,
// however many clock gates deep it sits, so the comparison cannot race the edge.
module chipkill_lockstep_port #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk_core,
  input logic             clk_lnk,
  input logic             clk_fab,
  input logic             test_clk,
  input logic [WIDTH-1:0] checked,
  input logic [WIDTH-1:0] reference
);
  import chipkill_lockstep_pkg::*;

  function automatic void compare(int clock, logic [WIDTH-1:0] checked_value, logic [WIDTH-1:0] reference_value);
    int differing;
    int lowest;
    if (checked_value === reference_value) return;
    differing = 0;
    lowest = -1;
    for (int i = 0; i < WIDTH; i++)
      if (checked_value[i] !== reference_value[i]) begin
        differing++;
        if (lowest < 0) lowest = i;
      end
    mismatches++;
    if (!port_mismatches.exists(NAME)) begin
      port_mismatches[NAME] = 0;
      first_mismatch[NAME] = $realtime;
    end
    port_mismatches[NAME]++;
    if (port_mismatches[NAME] <= REPORTED)
      u_bench.fail($sformatf("lockstep: %s differs from the reference before the rising edge of %s (%0d of %0d bits, lowest bit %0d): design 'h%h, reference 'h%h",
                             NAME, CLOCK_NAMES[clock], differing, WIDTH, lowest, checked_value, reference_value));
  endfunction

  clocking core_sample @(posedge clk_core);
    input checked, reference;
  endclocking

  clocking link_sample @(posedge clk_lnk);
    input checked, reference;
  endclocking

  clocking fab_sample @(posedge clk_fab);
    input checked, reference;
  endclocking

  clocking test_sample @(posedge test_clk);
    input checked, reference;
  endclocking

  always @(core_sample) compare(0, core_sample.checked, core_sample.reference);
  always @(link_sample) compare(1, link_sample.checked, link_sample.reference);
  always @(fab_sample) compare(2, fab_sample.checked, fab_sample.reference);
  always @(test_sample) compare(3, test_sample.checked, test_sample.reference);

endmodule

// Bound into the design under test, with every one of its ports as an input. The reference
// takes the very same inputs.
module chipkill_lockstep_check #(
  parameter int LANES = 8
) (
  input logic         clk_core,
  input logic         clk_lnk,
  input logic         clk_fab,
  input logic         test_clk,
  input logic         rst_core_n,
  input logic         rst_lnk_n,
  input logic         rst_fab_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,

  input logic         lnk_in_valid,
  input logic [255:0] lnk_in_data,
  input logic [31:0]  lnk_in_be,
  input logic         lnk_in_ready,
  input logic         lnk_in_credit,
  input logic         lnk_in_flush_ack,

  input logic         lnk_out_valid,
  input logic [255:0] lnk_out_data,
  input logic         lnk_out_poison,
  input logic         lnk_out_last,
  input logic         lnk_out_ready,
  input logic         lnk_out_flush,

  input logic [639:0] dfi_rddata,
  input logic [1:0]   dfi_rddata_valid,
  input logic [639:0] dfi_wrdata,
  input logic [1:0]   dfi_wrdata_en,

  input logic         sch_valid,
  input logic         sch_sub,
  input logic [1:0]   sch_kind,
  input logic [5:0]   sch_line,
  input logic [1:0]   sch_ready_rd,
  input logic [1:0]   sch_ready_wr,
  input logic [1:0]   sch_ready_rmw,
  input logic [6:0]   sch_wq_fill,
  input logic [6:0]   sch_rq_drain,

  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp
);
  import chipkill_lockstep_pkg::*;

  // REFERENCE OUTPUTS
  logic [15:0]  reference_scan_out;
  logic         reference_lnk_in_ready;
  logic         reference_lnk_in_credit;
  logic         reference_lnk_out_valid;
  logic [255:0] reference_lnk_out_data;
  logic         reference_lnk_out_poison;
  logic         reference_lnk_out_last;
  logic         reference_lnk_out_flush;
  logic [639:0] reference_dfi_wrdata;
  logic [1:0]   reference_dfi_wrdata_en;
  logic [1:0]   reference_sch_ready_rd;
  logic [1:0]   reference_sch_ready_wr;
  logic [1:0]   reference_sch_ready_rmw;
  logic [6:0]   reference_sch_wq_fill;
  logic [6:0]   reference_sch_rq_drain;
  logic [31:0]  reference_ahb_hrdata;
  logic         reference_ahb_hreadyout;
  logic         reference_ahb_hresp;

  chipkill_slice_ref #(
    .LANES (LANES)
  ) u_reference (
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
    .scan_out         (reference_scan_out),
    .lnk_in_valid     (lnk_in_valid),
    .lnk_in_data      (lnk_in_data),
    .lnk_in_be        (lnk_in_be),
    .lnk_in_ready     (reference_lnk_in_ready),
    .lnk_in_credit    (reference_lnk_in_credit),
    .lnk_in_flush_ack (lnk_in_flush_ack),
    .lnk_out_valid    (reference_lnk_out_valid),
    .lnk_out_data     (reference_lnk_out_data),
    .lnk_out_poison   (reference_lnk_out_poison),
    .lnk_out_last     (reference_lnk_out_last),
    .lnk_out_ready    (lnk_out_ready),
    .lnk_out_flush    (reference_lnk_out_flush),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_wrdata       (reference_dfi_wrdata),
    .dfi_wrdata_en    (reference_dfi_wrdata_en),
    .sch_valid        (sch_valid),
    .sch_sub          (sch_sub),
    .sch_kind         (sch_kind),
    .sch_line         (sch_line),
    .sch_ready_rd     (reference_sch_ready_rd),
    .sch_ready_wr     (reference_sch_ready_wr),
    .sch_ready_rmw    (reference_sch_ready_rmw),
    .sch_wq_fill      (reference_sch_wq_fill),
    .sch_rq_drain     (reference_sch_rq_drain),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (reference_ahb_hrdata),
    .ahb_hreadyout    (reference_ahb_hreadyout),
    .ahb_hresp        (reference_ahb_hresp)
  );

  // PORT COMPARISONS
  chipkill_lockstep_port #(.NAME("scan_out"), .WIDTH(16)) u_scan_out (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(scan_out), .reference(reference_scan_out));
  chipkill_lockstep_port #(.NAME("lnk_in_ready"), .WIDTH(1)) u_lnk_in_ready (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_in_ready), .reference(reference_lnk_in_ready));
  chipkill_lockstep_port #(.NAME("lnk_in_credit"), .WIDTH(1)) u_lnk_in_credit (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_in_credit), .reference(reference_lnk_in_credit));
  chipkill_lockstep_port #(.NAME("lnk_out_valid"), .WIDTH(1)) u_lnk_out_valid (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_out_valid), .reference(reference_lnk_out_valid));
  chipkill_lockstep_port #(.NAME("lnk_out_data"), .WIDTH(256)) u_lnk_out_data (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_out_data), .reference(reference_lnk_out_data));
  chipkill_lockstep_port #(.NAME("lnk_out_poison"), .WIDTH(1)) u_lnk_out_poison (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_out_poison), .reference(reference_lnk_out_poison));
  chipkill_lockstep_port #(.NAME("lnk_out_last"), .WIDTH(1)) u_lnk_out_last (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_out_last), .reference(reference_lnk_out_last));
  chipkill_lockstep_port #(.NAME("lnk_out_flush"), .WIDTH(1)) u_lnk_out_flush (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(lnk_out_flush), .reference(reference_lnk_out_flush));
  chipkill_lockstep_port #(.NAME("dfi_wrdata"), .WIDTH(640)) u_dfi_wrdata (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(dfi_wrdata), .reference(reference_dfi_wrdata));
  chipkill_lockstep_port #(.NAME("dfi_wrdata_en"), .WIDTH(2)) u_dfi_wrdata_en (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(dfi_wrdata_en), .reference(reference_dfi_wrdata_en));
  chipkill_lockstep_port #(.NAME("sch_ready_rd"), .WIDTH(2)) u_sch_ready_rd (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(sch_ready_rd), .reference(reference_sch_ready_rd));
  chipkill_lockstep_port #(.NAME("sch_ready_wr"), .WIDTH(2)) u_sch_ready_wr (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(sch_ready_wr), .reference(reference_sch_ready_wr));
  chipkill_lockstep_port #(.NAME("sch_ready_rmw"), .WIDTH(2)) u_sch_ready_rmw (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(sch_ready_rmw), .reference(reference_sch_ready_rmw));
  chipkill_lockstep_port #(.NAME("sch_wq_fill"), .WIDTH(7)) u_sch_wq_fill (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(sch_wq_fill), .reference(reference_sch_wq_fill));
  chipkill_lockstep_port #(.NAME("sch_rq_drain"), .WIDTH(7)) u_sch_rq_drain (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(sch_rq_drain), .reference(reference_sch_rq_drain));
  chipkill_lockstep_port #(.NAME("ahb_hrdata"), .WIDTH(32)) u_ahb_hrdata (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(ahb_hrdata), .reference(reference_ahb_hrdata));
  chipkill_lockstep_port #(.NAME("ahb_hreadyout"), .WIDTH(1)) u_ahb_hreadyout (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(ahb_hreadyout), .reference(reference_ahb_hreadyout));
  chipkill_lockstep_port #(.NAME("ahb_hresp"), .WIDTH(1)) u_ahb_hresp (
    .clk_core, .clk_lnk, .clk_fab, .test_clk, .checked(ahb_hresp), .reference(reference_ahb_hresp));

  // EDGE COUNTS
  always @(posedge clk_core) compared_edges[0]++;
  always @(posedge clk_lnk) compared_edges[1]++;
  always @(posedge clk_fab) compared_edges[2]++;
  always @(posedge test_clk) compared_edges[3]++;

endmodule

module chipkill_lockstep_tb;
  import chipkill_lockstep_pkg::*;

  chipkill_slice_tb u_bench ();

  bind chipkill_slice chipkill_lockstep_check #(.LANES(LANES)) u_lockstep (.*);

  // RESULT
  // The main bench printed its verdict before $finish, so the verdict is given again after the
  // edge counts to stay the last line, and a run that compared no edge turns it into a failure.
  final begin
    int unsigned total;
    total = 0;
    foreach (compared_edges[clock]) total += compared_edges[clock];
    $display("lockstep: LANES %0d, %0d edges compared (%s %0d, %s %0d, %s %0d, %s %0d), %0d mismatches",
             u_bench.dut.u_lockstep.u_reference.LANES, total, CLOCK_NAMES[0], compared_edges[0], CLOCK_NAMES[1],
             compared_edges[1], CLOCK_NAMES[2], compared_edges[2], CLOCK_NAMES[3], compared_edges[3], mismatches);
    foreach (port_mismatches[name])
      $display("lockstep: %s differed before %0d edges, the first at %0.3f ns", name, port_mismatches[name],
               first_mismatch[name]);
    if (total == 0) u_bench.fail("lockstep: no clock edge compared, so the design was never checked");
    if (u_bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
