  // TEST MODE
  // From time 0 the three bench clocks follow test_clk and the clock pins stay low, so a
  // domain that still needs its functional clock stops.
  initial if ($test$plusargs("test=test_mode")) begin
    test_clock_only = 1'b1;
    test_mode = 1'b1;
  end

  function automatic bit [5:0] scheduler_ready();
    return {sch_ready_rd, sch_ready_wr, sch_ready_rmw};
  endfunction

  // Resets in test mode fall just after edge n of test_clk, and the checks look just after the
  // edges that follow.
  task automatic test_mode_reset_core();
    fork
      reset_core(40);
      begin
        @(posedge clk_core);
        #(RESET_DELAY);
        if (scheduler_ready() != '1 || lnk_out_flush || !lnk_in_ready)
          fail("bench: the queues are not open and idle before the core reset");
        @(posedge clk_core);
        #(DRIVE_DELAY);
        if (scheduler_ready() != '0)
          fail("sch_ready_* high after the first test_clk edge after rst_core_n fell");
        if (!lnk_out_flush || lnk_in_ready)
          fail("the link side still open after the first test_clk edge after rst_core_n fell");
      end
    join
    run_reset_probes();
  endtask

  task automatic test_mode_reset_link();
    fork
      reset_link(40);
      begin
        @(posedge clk_lnk);
        #(RESET_DELAY);
        if (scheduler_ready() != '1 || lnk_out_flush || !lnk_in_ready)
          fail("bench: the queues are not open and idle before the link reset");
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge clk_lnk);
          #(DRIVE_DELAY);
          if (edge_count == 1 && (!lnk_out_flush || lnk_in_ready || lnk_in_credit || lnk_out_valid))
            fail("the link side not in reset after the first test_clk edge after rst_lnk_n fell");
          if (edge_count < 3 && scheduler_ready() != '1)
            fail($sformatf("scheduler port closed at test_clk edge %0d after rst_lnk_n fell (3 expected)",
                           edge_count));
          if (edge_count == 3 && scheduler_ready() != '0)
            fail("scheduler port still open after the third test_clk edge after rst_lnk_n fell");
        end
      end
    join
    host_probe = 1'b1;
    wait_port_open("link reset in test mode");
  endtask

  // The address phase of a read of ID stays on the bus in the cycle in which rst_fab_n falls
  task automatic test_mode_reset_fab();
    int id;
    int guard;

    @(posedge clk_fab);
    id = ahb_issue(1'b0, REG_ID, '0);
    #(DRIVE_DELAY * 2.0);
    for (guard = 0; !(addr_active && addr_ours && addr_request.id == id) && guard < 20; guard++) begin
      @(posedge clk_fab);
      #(DRIVE_DELAY * 2.0);
    end
    if (!(addr_active && addr_ours && addr_request.id == id)) begin
      fail("bench: the read of ID never reached its address phase");
      return;
    end

    #(RESET_DELAY - DRIVE_DELAY * 2.0);
    rst_fab_n = 1'b0;
    probe_on = 1'b0;
    addr_active = 1'b0;
    data_active = 1'b0;
    other_data_active = 1'b0;
    @(posedge clk_fab);
    #(DRIVE_DELAY / 2.0);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b after the first test_clk edge after rst_fab_n fell (1 and 0 expected)",
                     ahb_hreadyout, ahb_hresp));

    fab_cycles(39);
    #(RESET_DELAY);
    rst_fab_n = 1'b1;
    fab_released();
  endtask

  // LINES, REGISTERS AND RESETS ON TEST_CLK ALONE
  task automatic test_test_mode();
    bit [31:0] value;

    // lines both ways, with corrections to count
    failed_device[0] = 2;
    mixed_settings();
    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain("test mode");
    if (dram.num() == 0 || lines_delivered == 0)
      fail($sformatf("bench: %0d lines written to DRAM and %0d read lines delivered in test mode",
                     dram.num(), lines_delivered));
    ahb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h in test mode", value));
    check_counters("test mode");
    if (expected_count[CNT_CORRECTED0] == 0) fail("bench: no codeword corrected in test mode");

    // the fabric reset clears the counter registers that the snapshot filled
    test_mode_reset_fab();
    ahb_read(REG_COUNTERS + 4 * CNT_CORRECTED0, value);
    if (value != 0) fail($sformatf("CORRECTED0 reads %0d after the fabric reset in test mode", value));

    test_mode_reset_core();
    check_counters("core reset in test mode");
    test_mode_reset_link();
    check_counters("link reset in test mode");

    traffic(1'b1, 1'b1);
    core_cycles(200);
    drain("resets in test mode");
    check_counters("resets in test mode");
  endtask
