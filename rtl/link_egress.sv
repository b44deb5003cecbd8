// Host link egress: drain read-queue lines in order as flit pairs.
module link_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lnk_out_ready,
  input  logic         link_open,
  input  logic [6:0]   rq_fill_gray,
  input  logic [255:0] rq_rd_row,
  input  logic         rq_rd_poison,
  output logic         lnk_out_valid,
  output logic [255:0] lnk_out_data,
  output logic         lnk_out_poison,
  output logic         lnk_out_last,
  output logic         rq_rd_en,
  output logic [6:0]   rq_rd_addr,
  output logic [6:0]   rq_drain_gray,
  output logic [6:0]   egress_lost_lines,
  output logic         egress_idle
);

  logic [6:0]   fill_sync;
  logic [6:0]   fill_line;
  logic [6:0]   read_line;
  logic         read_half;
  logic [6:0]   drain_line;
  logic         fetch_valid;
  logic         fetch_last;
  logic         line_started;
  logic         depart;
  logic         out_free;
  logic         from_skid;
  logic         to_skid;
  logic         read_issue;
  logic [2:0]   occupancy;
  logic [1:0]   skid_count;
  logic [257:0] skid_first;    // data, poison, last
  logic [257:0] skid_second;
  logic [255:0] next_data;
  logic         next_poison;
  logic         next_last;
  logic         out_load;
  logic         completion;
  logic         started_after;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clk;
  logic [6:0]   drain_plus;
  logic         out_clk;

  // FILL POINTER FROM THE CORE
  sync_cell #(.WIDTH(7)) u_fill_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rq_fill_gray),
    .q     (fill_sync)
  );

  // FLIT MOVEMENT
  // The output register, two skid entries and the reads in flight never exceed three
  // flits, so a read issued now always finds a place when its data arrive two edges later.
  assign depart     = lnk_out_valid && lnk_out_ready;
  assign out_free   = !lnk_out_valid || depart;
  assign from_skid  = out_free && (skid_count != 2'd0);
  assign to_skid    = fetch_valid && !(out_free && (skid_count == 2'd0));
  assign occupancy  = 3'(lnk_out_valid) + 3'(skid_count) + 3'(rq_rd_en) + 3'(fetch_valid);
  assign read_issue = link_open && (read_half || read_line != fill_line) && (depart ? occupancy < 3'd4 : occupancy < 3'd3);

  // After a close the flit on the port stays until it transfers. A line whose first flit
  // has gone out is then finished with a poisoned all-zero second flit.
  assign started_after = depart ? !lnk_out_last : line_started;
  assign completion    = !link_open && out_free && started_after;

  // Only the completion flit loads while closed, so the data select never waits on ready.
  always_comb begin
    if (!link_open) begin
      next_data   = '0;
      next_poison = 1'b1;
      next_last   = 1'b1;
    end else if (skid_count != 2'd0) begin
      {next_data, next_poison, next_last} = skid_first;
    end else begin
      next_data   = rq_rd_row;
      next_poison = rq_rd_poison;
      next_last   = fetch_last;
    end
  end

  assign out_load = completion || (link_open && out_free && (skid_count != 2'd0 || fetch_valid));

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lnk_out_data   <= next_data;
    lnk_out_poison <= next_poison;
    lnk_out_last   <= next_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lnk_out_valid <= 1'b0;
    else if (out_load)
      lnk_out_valid <= 1'b1;
    else if (depart)
      lnk_out_valid <= 1'b0;
  end

  // SKID BUFFER
  // Entry 0 takes entry 1 only when both are full, so the ready port reaches the entries
  // through their gate enables alone.
  assign skid_load[0] = from_skid || (to_skid && skid_count == 2'd0);
  assign skid_load[1] = to_skid && skid_count != 2'd0;

  clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    if (skid_count == 2'd2)
      skid_first <= skid_second;
    else
      skid_first <= {rq_rd_row, rq_rd_poison, fetch_last};
  end

  always_ff @(posedge skid_clk[1])
    skid_second <= {rq_rd_row, rq_rd_poison, fetch_last};

  always_ff @(posedge clk) begin
    if (!rst_n || !link_open)
      skid_count <= '0;
    else
      skid_count <= skid_count - 2'(from_skid) + 2'(to_skid);
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_rd_en    <= 1'b0;
      rq_rd_addr  <= '0;
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      rq_rd_en    <= read_issue;
      fetch_valid <= rq_rd_en;
      fetch_last  <= rq_rd_addr[0];
      if (read_issue)
        rq_rd_addr <= {read_line[5:0], read_half};
    end
  end

  // POINTERS
  assign drain_plus = drain_line + 7'd1;

  // The pointers are cleared once a close has finished, after the lost lines are taken,
  // so that they are zero when the queues reopen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_line         <= '0;
      read_line         <= '0;
      read_half         <= 1'b0;
      drain_line        <= '0;
      rq_drain_gray     <= '0;
      line_started      <= 1'b0;
      egress_idle       <= 1'b1;
      egress_lost_lines <= '0;
    end else begin
      line_started <= started_after;

      // The published pointer drops to zero at the close, while the core side is not following it.
      if (link_open)
        rq_drain_gray <= drain_line ^ (drain_line >> 1);
      else
        rq_drain_gray <= '0;

      if (link_open) begin
        for (int i = 0; i < 7; i++)
          fill_line[i] <= ^(fill_sync >> i);
      end

      if (read_issue) begin
        read_half <= !read_half;
        if (read_half)
          read_line <= read_line + 7'd1;
      end

      if (depart && lnk_out_last)
        drain_line <= drain_plus;

      if (link_open) begin
        egress_idle <= 1'b0;
      end else if (!egress_idle && !lnk_out_valid && !line_started) begin
        egress_idle       <= 1'b1;
        egress_lost_lines <= fill_line - drain_line;
        fill_line         <= '0;
        read_line         <= '0;
        read_half         <= 1'b0;
        drain_line        <= '0;
      end
    end
  end

  // GRAY POINTER CHECK
  // While the link side is open, the published drain pointer changes one bit at an edge at most.
  assert property (@(posedge clk) disable iff (!rst_n)
    link_open && $past(link_open) |-> $countones(rq_drain_gray ^ $past(rq_drain_gray)) <= 1);

endmodule
