  // RESET EDGES
  // Rising edges of each clock since each reset pin last fell or rose. The pins are low from
  // power-up, when the synchronizers start unknown, so the first reset arrives one edge late.
  int core_edges_after_core_fall = -1;
  int core_edges_after_core_rise = 0;
  int core_edges_after_link_fall = -1;
  int link_edges_after_link_fall = -1;
  int link_edges_after_link_rise = 0;
  int link_edges_after_core_fall = -1;
  int fab_edges_after_fab_fall = -1;
  int fab_edges_after_fab_rise = 0;

  initial forever begin
    @(negedge rst_core_n);
    core_edges_after_core_fall = 0;
    link_edges_after_core_fall = 0;
  end

  initial forever begin
    @(posedge rst_core_n);
    core_edges_after_core_rise = 0;
  end

  initial forever begin
    @(negedge rst_lnk_n);
    link_edges_after_link_fall = 0;
    core_edges_after_link_fall = 0;
  end

  initial forever begin
    @(posedge rst_lnk_n);
    link_edges_after_link_rise = 0;
  end

  initial forever begin
    @(negedge rst_fab_n);
    fab_edges_after_fab_fall = 0;
  end

  initial forever begin
    @(posedge rst_fab_n);
    fab_edges_after_fab_rise = 0;
  end

  // A domain is in reset from the second edge after its pin falls (the first in test mode) to the
  // third after it rises
  function automatic int reset_lag();
    return test_clock_only ? 1 : 2;
  endfunction

  function automatic bit core_in_reset();
    return rst_core_n ? core_edges_after_core_rise <= 3 : core_edges_after_core_fall >= reset_lag();
  endfunction

  function automatic bit link_in_reset();
    return rst_lnk_n ? link_edges_after_link_rise <= 3 : link_edges_after_link_fall >= reset_lag();
  endfunction

  function automatic bit fab_in_reset();
    return rst_fab_n ? fab_edges_after_fab_rise <= 3 : fab_edges_after_fab_fall >= reset_lag();
  endfunction

  function automatic bit [5:0] ready_bits();
    return {sch_ready_rd, sch_ready_wr, sch_ready_rmw};
  endfunction

  // CORE OUTPUTS IN AND AFTER RESETS
  bit         core_known = 1'b0;          // the core side has been reset once
  bit         core_reopen_pending = 1'b0;
  bit         pointers_frozen = 1'b0;     // a link reset stopped the published pointers
  bit [6:0]   frozen_fill;
  bit [6:0]   frozen_drain;
  logic [319:0] previous_wrdata [2];

  function automatic void check_core_resets();
    bit compare;
    compare = core_known;
    if (core_in_reset()) begin
      core_known = 1'b1;
      core_reopen_pending = 1'b1;
      pointers_frozen = 1'b0;
      if (ready_bits() !== '0 || sch_wq_fill !== '0 || sch_rq_drain !== '0)
        fail($sformatf("sch_ready_* %b, sch_wq_fill %0d, sch_rq_drain %0d in the core reset (all zero expected)",
                       ready_bits(), sch_wq_fill, sch_rq_drain));
    end else if (core_reopen_pending) begin
      if (ready_bits() !== '0) core_reopen_pending = 1'b0;
      else if (sch_wq_fill !== '0 || sch_rq_drain !== '0)
        fail($sformatf("sch_wq_fill %0d, sch_rq_drain %0d after a core reset, before the queues reopened",
                       sch_wq_fill, sch_rq_drain));
    end
    if (!core_known) return;

    // a link reset: the port closes at the fourth edge, the pointers stop at the second (one edge
    // earlier in test mode)
    if (!rst_lnk_n && core_edges_after_link_fall >= reset_lag() + 2 && ready_bits() !== '0)
      fail($sformatf("sch_ready_* %b at the clk_core edge %0d after rst_lnk_n fell", ready_bits(),
                     core_edges_after_link_fall));
    if (!rst_lnk_n && core_edges_after_link_fall == reset_lag() && !core_in_reset()) begin
      pointers_frozen = 1'b1;
      frozen_fill = sch_wq_fill;
      frozen_drain = sch_rq_drain;
    end else if (pointers_frozen) begin
      // they clear only once the link reset has ended and the accepted slots have finished
      if (rst_lnk_n && ready_bits() !== '0) pointers_frozen = 1'b0;
      else begin
        if (sch_wq_fill !== frozen_fill && (sch_wq_fill !== '0 || !rst_lnk_n))
          fail($sformatf("sch_wq_fill moved from %0d to %0d after rst_lnk_n fell", frozen_fill, sch_wq_fill));
        if (sch_rq_drain !== frozen_drain && (sch_rq_drain !== '0 || !rst_lnk_n))
          fail($sformatf("sch_rq_drain moved from %0d to %0d after rst_lnk_n fell", frozen_drain, sch_rq_drain));
        frozen_fill = sch_wq_fill;
        frozen_drain = sch_rq_drain;
      end
    end

    // write data hold between write cycles, resets included
    for (int sub = 0; sub < 2; sub++) begin
      if (compare && dfi_checks_on && dfi_wrdata_en[sub] !== 1'b1 && dfi_wrdata[320*sub +: 320] !== previous_wrdata[sub])
        fail($sformatf("dfi_wrdata of subchannel %0d changed in cycle %0d with dfi_wrdata_en low", sub, core_edge));
      previous_wrdata[sub] = dfi_wrdata[320*sub +: 320];
    end
  endfunction

  initial forever begin
    @(posedge clk_core);
    core_edges_after_core_fall++;
    core_edges_after_core_rise++;
    core_edges_after_link_fall++;
    #(DRIVE_DELAY / 2.0);
    check_core_resets();
  end

  // LINK OUTPUTS IN AND AFTER RESETS
  bit         link_known = 1'b0;
  bit         link_reopen_pending = 1'b0;  // a link reset: no flit until the flush ends
  logic       previous_flush;
  logic       previous_flush_ack;
  logic [257:0] previous_flit;

  function automatic void check_link_resets();
    bit core_seen;
    bit compare;
    logic [257:0] flit;

    compare = link_known;
    flit = {lnk_out_data, lnk_out_poison, lnk_out_last};
    core_seen = rst_core_n ? core_edges_after_core_rise <= 24 : link_edges_after_core_fall >= reset_lag();
    if (link_in_reset()) begin
      link_known = 1'b1;
      link_reopen_pending = 1'b1;
      if (lnk_in_ready !== 1'b0 || lnk_in_credit !== 1'b0 || lnk_out_valid !== 1'b0 || lnk_out_flush !== 1'b1)
        fail($sformatf("lnk_in_ready %b, lnk_in_credit %b, lnk_out_valid %b, lnk_out_flush %b in the link reset",
                       lnk_in_ready, lnk_in_credit, lnk_out_valid, lnk_out_flush));
    end
    if (!link_known) return;
    if (!compare) begin
      previous_flush = lnk_out_flush;
      previous_flush_ack = lnk_in_flush_ack;
      previous_flit = flit;
    end

    if (core_seen && (lnk_out_flush !== 1'b1 || lnk_in_ready !== 1'b0 || lnk_in_credit !== 1'b0))
      fail($sformatf("lnk_out_flush %b, lnk_in_ready %b, lnk_in_credit %b at the %s edge %0d after rst_core_n %s",
                     lnk_out_flush, lnk_in_ready, lnk_in_credit, rst_core_n ? "clk_core" : "clk_lnk",
                     rst_core_n ? core_edges_after_core_rise : link_edges_after_core_fall,
                     rst_core_n ? "rose" : "fell"));
    if (link_reopen_pending) begin
      if (lnk_out_flush === 1'b0) link_reopen_pending = 1'b0;
      else if (lnk_out_valid !== 1'b0) fail("lnk_out_valid high after a link reset, before the flush ended");
    end

    // the flush rises only with a reset and falls only on the acknowledge of a ready core side
    if (previous_flush === 1'b0 && lnk_out_flush === 1'b1 &&
        link_edges_after_core_fall != reset_lag() && link_edges_after_link_fall != reset_lag())
      fail($sformatf("lnk_out_flush rose %0d clk_lnk edges after rst_core_n fell and %0d after rst_lnk_n fell",
                     link_edges_after_core_fall, link_edges_after_link_fall));
    if (previous_flush === 1'b1 && lnk_out_flush === 1'b0) begin
      if (previous_flush_ack !== 1'b1) fail("lnk_out_flush fell although lnk_in_flush_ack was low at the edge before");
      if (!rst_core_n || core_edges_after_core_rise < 24)
        fail("lnk_out_flush fell less than 24 core cycles after the core reset");
    end

    // the flit outputs move only with a flit on the port, or as the link side takes its reset
    if (lnk_out_valid !== 1'b1 && flit !== previous_flit && !(!rst_lnk_n && link_edges_after_link_fall == reset_lag()))
      fail($sformatf("lnk_out_data, lnk_out_poison or lnk_out_last changed at link edge %0d with lnk_out_valid low",
                     link_edge));

    previous_flush = lnk_out_flush;
    previous_flush_ack = lnk_in_flush_ack;
    previous_flit = flit;
  endfunction

  initial forever begin
    @(posedge clk_lnk);
    link_edges_after_link_fall++;
    link_edges_after_link_rise++;
    link_edges_after_core_fall++;
    #(DRIVE_DELAY / 2.0);
    check_link_resets();
  end

  // FABRIC OUTPUTS IN AND AFTER RESETS
  bit          fab_known = 1'b0;
  logic [31:0] previous_hrdata_seen;
  logic        previous_hreadyout;

  function automatic void check_fab_resets();
    bit compare;
    compare = fab_known;
    if (fab_in_reset()) begin
      fab_known = 1'b1;
      if (ahb_hrdata !== '0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hrdata 0x%08h, ahb_hreadyout %b, ahb_hresp %b in the fabric reset",
                       ahb_hrdata, ahb_hreadyout, ahb_hresp));
    end
    if (!fab_known) return;

    // read data load as a wait state ends, and clear as the reset is taken
    if (compare && ahb_hrdata !== previous_hrdata_seen && previous_hreadyout !== 1'b0 &&
        !(!rst_fab_n && fab_edges_after_fab_fall == reset_lag()))
      fail($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h at an edge that ends no wait state",
                     previous_hrdata_seen, ahb_hrdata));
    previous_hrdata_seen = ahb_hrdata;
    previous_hreadyout = ahb_hreadyout;
  endfunction

  initial forever begin
    @(posedge clk_fab);
    fab_edges_after_fab_fall++;
    fab_edges_after_fab_rise++;
    #(DRIVE_DELAY / 2.0);
    check_fab_resets();
  end

  // FIRST EDGE AFTER A FALL
  // With no traffic every ready bit and lnk_in_ready are high, so the edge at which a side
  // takes a reset shows on them.
  task automatic watch_core_fall();
    @(negedge rst_core_n);
    fork
      begin
        @(posedge clk_core);
        #(DRIVE_DELAY / 2.0);
        if (ready_bits() !== '1)
          fail($sformatf("sch_ready_* %b at the first clk_core edge after rst_core_n fell", ready_bits()));
      end
      begin
        @(posedge clk_lnk);
        #(DRIVE_DELAY / 2.0);
        if (lnk_out_flush !== 1'b0 || lnk_in_ready !== 1'b1)
          fail($sformatf("lnk_out_flush %b, lnk_in_ready %b at the first clk_lnk edge after rst_core_n fell",
                         lnk_out_flush, lnk_in_ready));
      end
    join
  endtask

  task automatic watch_link_fall();
    @(negedge rst_lnk_n);
    fork
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk_core);
        #(DRIVE_DELAY / 2.0);
        if (ready_bits() !== '1)
          fail($sformatf("sch_ready_* %b at clk_core edge %0d after rst_lnk_n fell", ready_bits(), edge_count));
      end
      begin
        @(posedge clk_lnk);
        #(DRIVE_DELAY / 2.0);
        if (lnk_out_flush !== 1'b0 || lnk_in_ready !== 1'b1)
          fail($sformatf("lnk_out_flush %b, lnk_in_ready %b at the first clk_lnk edge after rst_lnk_n fell",
                         lnk_out_flush, lnk_in_ready));
      end
    join
  endtask

  task automatic read_counter_registers(string where, int expected [COUNTERS]);
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), value);
      if (value != 32'(expected[i]))
        fail($sformatf("%s: counter register at 0x%03h reads %0d, expected %0d", where, REG_COUNTERS + 4 * i,
                       value, expected[i]));
    end
  endtask

  function automatic void expect_idle(string where);
    if (ready_bits() !== '1 || !lnk_in_ready || lnk_out_flush || lnk_out_valid)
      fail($sformatf("bench: %s: the ports are not idle (ready %b, lnk_in_ready %b)", where, ready_bits(),
                     lnk_in_ready));
  endfunction

  // RESETS HELD FOR THE FABRIC SIDE
  // The fabric side's accesses take a number of clk_fab cycles, so the reset is held for the
  // given count of its own cycles and until they are done.
  bit fabric_side_done = 1'b0;

  task automatic reset_core_until_done(int cycles);
    core_reset_extended = 1'b1;
    fork
      reset_core(cycles);
      begin
        wait (fabric_side_done);
        core_reset_extended = 1'b0;
      end
    join
  endtask

  task automatic reset_link_until_done(int cycles);
    link_reset_extended = 1'b1;
    fork
      reset_link(cycles);
      begin
        wait (fabric_side_done);
        link_reset_extended = 1'b0;
      end
    join
  endtask

  // CORE RESET FROM IDLE
  // The counters hold counts and the fabric side a snapshot of them. A snapshot written while
  // the core side is in reset waits for it to end, and then shows the cleared counters.
  task automatic core_reset_from_idle();
    bit [31:0] value;
    int last_snapshot [COUNTERS];
    int zero [COUNTERS];

    move_counters();
    failed_device[0] = 2;
    failed_device[1] = 7;
    traffic(1'b1, 1'b1);
    core_cycles(100);
    drain("before a core reset from idle");
    failed_device[0] = -1;
    failed_device[1] = -1;
    check_counters("before a core reset from idle");
    for (int i = 0; i < COUNTERS; i++) begin
      last_snapshot[i] = expected_count[i];
      zero[i] = 0;
      if (i != CNT_PARITY && last_snapshot[i] == 0)
        fail($sformatf("bench: counter at 0x%03h is zero before the core reset", REG_COUNTERS + 4 * i));
    end
    expect_idle("core reset from idle");
    fabric_side_done = 1'b0;
    fork
      reset_core_until_done(200);
      watch_core_fall();
      begin
        @(negedge rst_core_n);
        ahb_read(REG_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h in a core reset", value));
        ahb_read(REG_STATUS, value);
        if (value != {30'b0, LANES == 8, 1'b0}) fail($sformatf("STATUS reads 0x%08h in a core reset", value));
        read_counter_registers("core reset", last_snapshot);
        ahb_write(REG_CONTROL, 32'h1);
        fab_cycles(20);
        ahb_read(REG_STATUS, value);
        if (!value[0]) fail("STATUS.BUSY cleared while the core side was in reset");
        if (rst_core_n) fail("bench: the core reset ended before the snapshot could be checked");
        fabric_side_done = 1'b1;
      end
    join
    wait_not_busy("snapshot after a core reset");
    read_counter_registers("snapshot after a core reset from idle", zero);
    wait_port_open("core reset from idle");
    check_counters("after a core reset from idle");
    core_reset_while_reopening();
  endtask

  // CORE RESET WHILE THE QUEUES REOPEN
  // The link layer holds its acknowledge after the flush falls, so the link side waits to open,
  // and the core side resets in that window. The flush rises again and the handshake restarts.
  task automatic core_reset_while_reopening();
    flush_ack_held = 1'b1;
    reset_core(33);
    @(negedge lnk_out_flush);
    reset_core(33);
    @(posedge clk_lnk);
    #(2 * DRIVE_DELAY);
    flush_ack_held = 1'b0;
    lnk_in_flush_ack = 1'b0;
    wait_port_open("core reset while the queues reopen");
    check_counters("after a core reset while the queues reopen");
  endtask

  // LINK RESET FROM IDLE
  task automatic link_reset_from_idle();
    bit [31:0] value;
    int last_snapshot [COUNTERS];

    traffic(1'b1, 1'b1);
    core_cycles(100);
    drain("before a link reset from idle");
    check_counters("before a link reset from idle");
    for (int i = 0; i < COUNTERS; i++) last_snapshot[i] = expected_count[i];
    expect_idle("link reset from idle");
    fabric_side_done = 1'b0;
    fork
      reset_link_until_done(40);
      watch_link_fall();
      begin
        @(negedge rst_lnk_n);
        ahb_read(REG_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h in a link reset", value));
        ahb_read(REG_STATUS, value);
        if (value != {30'b0, LANES == 8, 1'b0}) fail($sformatf("STATUS reads 0x%08h in a link reset", value));
        read_counter_registers("link reset", last_snapshot);
        if (rst_lnk_n) fail("bench: the link reset ended before the registers were read");
        fabric_side_done = 1'b1;
      end
    join
    host_probe = 1'b1;
    wait_port_open("link reset from idle");
    traffic(1'b1, 1'b1);
    core_cycles(100);
    drain("after a link reset from idle");
    check_counters("after a link reset from idle");
  endtask

  // FABRIC RESET FROM IDLE
  // A read of ID leaves it on ahb_hrdata, so the edge at which the slave takes the reset shows.
  task automatic fab_reset_from_idle();
    bit [31:0] value;
    int zero [COUNTERS];

    for (int i = 0; i < COUNTERS; i++) zero[i] = 0;
    ahb_read(REG_ID, value);
    fork
      reset_fab(33);
      begin
        @(negedge rst_fab_n);
        @(posedge clk_fab);
        #(DRIVE_DELAY / 2.0);
        if (ahb_hrdata !== ID_VALUE || ahb_hreadyout !== 1'b1)
          fail($sformatf("ahb_hrdata 0x%08h, ahb_hreadyout %b at the first clk_fab edge after rst_fab_n fell",
                         ahb_hrdata, ahb_hreadyout));
      end
    join
    ahb_read(REG_STATUS, value);
    if (value != {30'b0, LANES == 8, 1'b0}) fail($sformatf("STATUS reads 0x%08h after a fabric reset", value));
    read_counter_registers("fabric reset from idle", zero);
  endtask
