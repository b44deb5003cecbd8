  // LINK INGRESS READY
  // The link side's head lags the core's, so the lines it counts in the queue lie between two
  // bounds: lines sent less those the core side has released, and lines sent less the credits
  // returned past the first 64.
  bit ingress_open_seen = 1'b0;

  function automatic void check_ingress_ready();
    int held_least;
    int held_most;

    if (!rst_lnk_n || lnk_out_flush) begin
      ingress_open_seen = 1'b0;
      return;
    end
    if (lnk_in_credit) ingress_open_seen = 1'b1;

    // second flit of a line
    if (host_half) begin
      if (ingress_open_seen && !lnk_in_ready)
        fail($sformatf("lnk_in_ready low in link cycle %0d before the second flit of line %0d",
                       link_edge, host_lines_sent));
      return;
    end

    // first flit of a line
    held_least = host_lines_sent - released_max;
    held_most = host_lines_sent - credit_released;
    if (lnk_in_ready && held_least >= 64)
      fail($sformatf("lnk_in_ready high in link cycle %0d with %0d lines sent and %0d released",
                     link_edge, host_lines_sent, released_max));
    if (ingress_open_seen && !lnk_in_ready && held_most < 64)
      fail($sformatf("lnk_in_ready low in link cycle %0d with %0d lines sent and %0d credits returned past 64",
                     link_edge, host_lines_sent, credit_released));
  endfunction

  initial forever begin
    @(posedge clk_lnk);
    #(DRIVE_DELAY * 1.5);
    check_ingress_ready();
  end

  // READ-QUEUE LINES NAMED TWICE
  // Newest line first, so every line but the oldest is done before the fill pointer reaches
  // it. The second slot on each line finds it claimed.
  task automatic name_read_lines_twice();
    int oldest;
    int bad_before;

    drain("before naming read lines twice");
    bad_before = expected_count[CNT_BAD_SLOTS];
    oldest = drain_lines;
    for (int seq = oldest + 63; seq >= oldest; seq--) begin
      add_slot(KIND_READ, seq[0], seq & 63, -1, 1'b0);
      add_slot(KIND_READ, !seq[0], seq & 63, -1, 1'b0);
    end
    wait_directed("read lines named twice");
    drain("read lines named twice");
    if (expected_count[CNT_BAD_SLOTS] != bad_before + 64)
      fail($sformatf("bench: %0d read slots on claimed lines predicted, 64 named",
                     expected_count[CNT_BAD_SLOTS] - bad_before));
  endtask
