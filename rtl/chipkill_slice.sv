// Chipkill data slice of the memory expander.
`ifndef CHIPKILL_LANES
`define CHIPKILL_LANES 8
`endif

module chipkill_slice #(
  parameter int LANES = `CHIPKILL_LANES
) (
  input  logic         clk_core,
  input  logic         clk_lnk,
  input  logic         clk_fab,
  input  logic         test_clk,
  input  logic         rst_core_n,
  input  logic         rst_lnk_n,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,   // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         lnk_in_valid,
  input  logic [255:0] lnk_in_data,
  input  logic [31:0]  lnk_in_be,
  output logic         lnk_in_ready,
  output logic         lnk_in_credit,
  input  logic         lnk_in_flush_ack,

  output logic         lnk_out_valid,
  output logic [255:0] lnk_out_data,
  output logic         lnk_out_poison,
  output logic         lnk_out_last,
  input  logic         lnk_out_ready,
  output logic         lnk_out_flush,

  input  logic [639:0] dfi_rddata,
  input  logic [1:0]   dfi_rddata_valid,
  output logic [639:0] dfi_wrdata,
  output logic [1:0]   dfi_wrdata_en,

  input  logic         sch_valid,
  input  logic         sch_sub,
  input  logic [1:0]   sch_kind,
  input  logic [5:0]   sch_line,
  output logic [1:0]   sch_ready_rd,
  output logic [1:0]   sch_ready_wr,
  output logic [1:0]   sch_ready_rmw,
  output logic [6:0]   sch_wq_fill,
  output logic [6:0]   sch_rq_drain,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // CLOCKS AND RESETS
  logic clk_core_tree;
  logic clk_lnk_tree;
  logic clk_fab_tree;
  logic rst_core_sync_n;
  logic rst_lnk_sync_n;
  logic rst_fab_sync_n;
  logic lnk_rst_core_n;   // link reset seen on the core clock
  logic core_rst_lnk_n;   // core reset seen on the link clock

  clock_mux u_clk_core_mux (
    .clk_func (clk_core),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk_core_tree)
  );

  clock_mux u_clk_lnk_mux (
    .clk_func (clk_lnk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk_lnk_tree)
  );

  clock_mux u_clk_fab_mux (
    .clk_func (clk_fab),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk_fab_tree)
  );

  reset_sync u_rst_core_sync (
    .clk         (clk_core_tree),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_sync_n)
  );

  reset_sync u_rst_lnk_sync (
    .clk         (clk_lnk_tree),
    .rst_async_n (rst_lnk_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_lnk_sync_n)
  );

  reset_sync u_rst_fab_sync (
    .clk         (clk_fab_tree),
    .rst_async_n (rst_fab_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_fab_sync_n)
  );

  reset_sync u_rst_lnk_core_sync (
    .clk         (clk_core_tree),
    .rst_async_n (rst_lnk_n),
    .test_mode   (test_mode),
    .rst_sync_n  (lnk_rst_core_n)
  );

  reset_sync u_rst_core_lnk_sync (
    .clk         (clk_lnk_tree),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_lnk_n)
  );

  assign scan_out = '0;

  // UNIT CONNECTIONS
  logic [6:0]   wq_fill_gray;
  logic [6:0]   wq_head_gray;
  logic [6:0]   rq_fill_gray;
  logic [6:0]   rq_drain_gray;
  logic         link_ready;
  logic         link_open;
  logic [7:0]   link_lost_lines;
  logic         core_ready;
  logic [6:0]   egress_lost_lines;
  logic         egress_idle;

  logic         wq_wr_en;
  logic [6:0]   wq_wr_addr;
  logic [319:0] wq_wr_row;
  logic         wq_rd_en;
  logic [6:0]   wq_rd_addr;
  logic [319:0] wq_rd_row;
  logic         rq_wr_en;
  logic [6:0]   rq_wr_addr;
  logic [255:0] rq_wr_data;
  logic         rq_wr_poison;
  logic         rq_rd_en;
  logic [6:0]   rq_rd_addr;
  logic [255:0] rq_rd_row;
  logic         rq_rd_poison;

  logic [1:0]   s0_valid;
  logic [1:0]   s0_half;
  logic [1:0]   s3_valid;
  logic [1:0]   s3_half;
  logic [511:0] s3_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]   s3_corrected;   // counted through the count outputs
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]   s3_uncorrectable;
  logic [2:0]   count_corrected0;
  logic [2:0]   count_corrected1;
  logic [2:0]   count_uncorrectable0;
  logic [2:0]   count_uncorrectable1;

  logic [1:0]   wr_slot;
  logic [1:0]   rmw_slot;
  logic         m_valid;
  logic         m_sub;
  logic         m_half;
  logic [1:0]   m_kind;

  logic         parity_error;
  logic         poisoned_write;
  logic         poisoned_read;
  logic         bad_slot;
  logic         untagged_burst;
  logic         lost_lines_valid;
  logic [7:0]   lost_lines;

  logic         snapshot_req;
  logic [1:0]   snapshot_cmd;
  logic         snapshot_ack;
  logic [159:0] snapshot_words;

  // LINK DOMAIN
  link_ingress u_link_ingress (
    .clk               (clk_lnk_tree),
    .rst_n             (rst_lnk_sync_n),
    .scan_en           (scan_en),
    .lnk_in_valid      (lnk_in_valid),
    .lnk_in_data       (lnk_in_data),
    .lnk_in_be         (lnk_in_be),
    .lnk_in_flush_ack  (lnk_in_flush_ack),
    .core_rst_n        (core_rst_lnk_n),
    .core_ready        (core_ready),
    .wq_head_gray      (wq_head_gray),
    .egress_lost_lines (egress_lost_lines),
    .egress_idle       (egress_idle),
    .lnk_in_ready      (lnk_in_ready),
    .lnk_in_credit     (lnk_in_credit),
    .lnk_out_flush     (lnk_out_flush),
    .wq_wr_en          (wq_wr_en),
    .wq_wr_addr        (wq_wr_addr),
    .wq_wr_row         (wq_wr_row),
    .wq_fill_gray      (wq_fill_gray),
    .link_ready        (link_ready),
    .link_lost_lines   (link_lost_lines),
    .link_open         (link_open)
  );

  link_egress u_link_egress (
    .clk               (clk_lnk_tree),
    .rst_n             (rst_lnk_sync_n),
    .scan_en           (scan_en),
    .lnk_out_ready     (lnk_out_ready),
    .link_open         (link_open),
    .rq_fill_gray      (rq_fill_gray),
    .rq_rd_row         (rq_rd_row),
    .rq_rd_poison      (rq_rd_poison),
    .lnk_out_valid     (lnk_out_valid),
    .lnk_out_data      (lnk_out_data),
    .lnk_out_poison    (lnk_out_poison),
    .lnk_out_last      (lnk_out_last),
    .rq_rd_en          (rq_rd_en),
    .rq_rd_addr        (rq_rd_addr),
    .rq_drain_gray     (rq_drain_gray),
    .egress_lost_lines (egress_lost_lines),
    .egress_idle       (egress_idle)
  );

  // QUEUES
  write_queue u_write_queue (
    .wr_clk  (clk_lnk_tree),
    .rd_clk  (clk_core_tree),
    .scan_en (scan_en),
    .wr_en   (wq_wr_en),
    .wr_addr (wq_wr_addr),
    .wr_row  (wq_wr_row),
    .rd_en   (wq_rd_en),
    .rd_addr (wq_rd_addr),
    .rd_row  (wq_rd_row)
  );

  read_queue u_read_queue (
    .wr_clk    (clk_core_tree),
    .rd_clk    (clk_lnk_tree),
    .wr_rst_n  (rst_core_sync_n),
    .scan_en   (scan_en),
    .wr_en     (rq_wr_en),
    .wr_addr   (rq_wr_addr),
    .wr_row    (rq_wr_data),
    .wr_poison (rq_wr_poison),
    .rd_en     (rq_rd_en),
    .rd_addr   (rq_rd_addr),
    .rd_row    (rq_rd_row),
    .rd_poison (rq_rd_poison)
  );

  // CORE DOMAIN
  chipkill_decoder #(
    .LANES (LANES)
  ) u_chipkill_decoder (
    .clk                  (clk_core_tree),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .dfi_rddata           (dfi_rddata),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .s0_valid             (s0_valid),
    .s0_half              (s0_half),
    .s3_valid             (s3_valid),
    .s3_half              (s3_half),
    .s3_data              (s3_data),
    .s3_corrected         (s3_corrected),
    .s3_uncorrectable     (s3_uncorrectable),
    .count_corrected0     (count_corrected0),
    .count_corrected1     (count_corrected1),
    .count_uncorrectable0 (count_uncorrectable0),
    .count_uncorrectable1 (count_uncorrectable1)
  );

  merge_encoder u_merge_encoder (
    .clk              (clk_core_tree),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .wr_slot          (wr_slot),
    .rmw_slot         (rmw_slot),
    .m_valid          (m_valid),
    .m_sub            (m_sub),
    .m_half           (m_half),
    .m_kind           (m_kind),
    .wq_rd_row        (wq_rd_row),
    .s3_data          (s3_data),
    .s3_uncorrectable (s3_uncorrectable),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .parity_error     (parity_error),
    .poisoned_write   (poisoned_write)
  );

  slice_control #(
    .LANES (LANES)
  ) u_slice_control (
    .clk              (clk_core_tree),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .sch_valid        (sch_valid),
    .sch_sub          (sch_sub),
    .sch_kind         (sch_kind),
    .sch_line         (sch_line),
    .sch_ready_rd     (sch_ready_rd),
    .sch_ready_wr     (sch_ready_wr),
    .sch_ready_rmw    (sch_ready_rmw),
    .sch_wq_fill      (sch_wq_fill),
    .sch_rq_drain     (sch_rq_drain),
    .lnk_rst_n        (lnk_rst_core_n),
    .s0_valid         (s0_valid),
    .s0_half          (s0_half),
    .s3_valid         (s3_valid),
    .s3_half          (s3_half),
    .s3_data          (s3_data),
    .s3_uncorrectable (s3_uncorrectable),
    .wq_fill_gray     (wq_fill_gray),
    .rq_drain_gray    (rq_drain_gray),
    .link_ready       (link_ready),
    .link_lost_lines  (link_lost_lines),
    .wr_slot          (wr_slot),
    .rmw_slot         (rmw_slot),
    .m_valid          (m_valid),
    .m_sub            (m_sub),
    .m_half           (m_half),
    .m_kind           (m_kind),
    .wq_rd_en         (wq_rd_en),
    .wq_rd_addr       (wq_rd_addr),
    .rq_wr_en         (rq_wr_en),
    .rq_wr_addr       (rq_wr_addr),
    .rq_wr_data       (rq_wr_data),
    .rq_wr_poison     (rq_wr_poison),
    .wq_head_gray     (wq_head_gray),
    .rq_fill_gray     (rq_fill_gray),
    .core_ready       (core_ready),
    .bad_slot         (bad_slot),
    .untagged_burst   (untagged_burst),
    .poisoned_read    (poisoned_read),
    .lost_lines_valid (lost_lines_valid),
    .lost_lines       (lost_lines)
  );

  error_counters u_error_counters (
    .clk                  (clk_core_tree),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .count_corrected0     (count_corrected0),
    .count_corrected1     (count_corrected1),
    .count_uncorrectable0 (count_uncorrectable0),
    .count_uncorrectable1 (count_uncorrectable1),
    .parity_error         (parity_error),
    .poisoned_write       (poisoned_write),
    .poisoned_read        (poisoned_read),
    .bad_slot             (bad_slot),
    .untagged_burst       (untagged_burst),
    .lost_lines_valid     (lost_lines_valid),
    .lost_lines           (lost_lines),
    .snapshot_req         (snapshot_req),
    .snapshot_cmd         (snapshot_cmd),
    .snapshot_ack         (snapshot_ack),
    .snapshot_words       (snapshot_words)
  );

  // FABRIC DOMAIN
  ahb_registers #(
    .LANES8 (LANES == 8)
  ) u_ahb_registers (
    .clk            (clk_fab_tree),
    .rst_n          (rst_fab_sync_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .snapshot_ack   (snapshot_ack),
    .snapshot_words (snapshot_words),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .snapshot_req   (snapshot_req),
    .snapshot_cmd   (snapshot_cmd)
  );

endmodule
