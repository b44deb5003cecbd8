// Core side of the scheduler port, the two queues and the read tags.
module slice_control #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sch_valid,
  input  logic         sch_sub,
  input  logic [1:0]   sch_kind,
  input  logic [5:0]   sch_line,
  output logic [1:0]   sch_ready_rd,
  output logic [1:0]   sch_ready_wr,
  output logic [1:0]   sch_ready_rmw,
  output logic [6:0]   sch_wq_fill,
  output logic [6:0]   sch_rq_drain,

  input  logic         lnk_rst_n,
  input  logic [1:0]   s0_valid,
  input  logic [1:0]   s0_half,
  input  logic [1:0]   s3_valid,
  input  logic [1:0]   s3_half,
  input  logic [511:0] s3_data,
  input  logic [7:0]   s3_uncorrectable,
  input  logic [6:0]   wq_fill_gray,
  input  logic [6:0]   rq_drain_gray,
  input  logic         link_ready,
  input  logic [7:0]   link_lost_lines,

  output logic [1:0]   wr_slot,
  output logic [1:0]   rmw_slot,
  output logic         m_valid,
  output logic         m_sub,
  output logic         m_half,
  output logic [1:0]   m_kind,
  output logic         wq_rd_en,
  output logic [6:0]   wq_rd_addr,
  output logic         rq_wr_en,
  output logic [6:0]   rq_wr_addr,
  output logic [255:0] rq_wr_data,
  output logic         rq_wr_poison,
  output logic [6:0]   wq_head_gray,
  output logic [6:0]   rq_fill_gray,
  output logic         core_ready,

  output logic         bad_slot,
  output logic         untagged_burst,
  output logic         poisoned_read,
  output logic         lost_lines_valid,
  output logic [7:0]   lost_lines
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RMW = 2'd2;

  localparam logic [1:0] MERGE_WRITE = 2'd0;
  localparam logic [1:0] MERGE_RMW = 2'd1;
  localparam logic [1:0] MERGE_BAD = 2'd2;

  localparam logic [4:0] RESET_WAIT = 5'd24;
  localparam logic [4:0] CLEAR_WAIT = 5'd20;

  typedef enum logic [1:0] {
    STATE_WAIT  = 2'd0,
    STATE_RUN   = 2'd1,
    STATE_DRAIN = 2'd3
  } state_t;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // CROSSINGS FROM THE LINK SIDE
  logic       link_up;
  logic       link_ready_seen;
  logic [6:0] wq_fill_sync;
  logic [6:0] rq_drain_sync;

  sync_cell #(.WIDTH(1)) u_link_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lnk_rst_n),
    .q     (link_up)
  );

  sync_cell #(.WIDTH(1)) u_link_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_ready),
    .q     (link_ready_seen)
  );

  sync_cell #(.WIDTH(7)) u_wq_fill_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wq_fill_gray),
    .q     (wq_fill_sync)
  );

  sync_cell #(.WIDTH(7)) u_rq_drain_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rq_drain_gray),
    .q     (rq_drain_sync)
  );

  // OPEN AND CLOSE
  state_t     state;
  state_t     state_next;
  logic [4:0] timer;
  logic [4:0] timer_next;
  logic       table_empty;
  logic       wq_step;
  logic       drained;     // no slot left and the head settled
  logic       clear;
  logic       open_next;

  // The lost-line terms are registered, so the drain ends a cycle after the head has settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= table_empty & ~wq_step & link_up;
    end
  end

  assign clear = state == STATE_DRAIN && drained;

  // After a drain the port stays closed a few cycles more, so that the cleared Gray pointers
  // have crossed to the link side before core_ready does.
  always_comb begin
    state_next = state;
    timer_next = timer;
    if (state == STATE_WAIT) begin
      timer_next = timer + 5'd1;
      if (timer == RESET_WAIT) begin
        state_next = STATE_RUN;
      end
    end else if (state == STATE_RUN) begin
      if (!link_up) begin
        state_next = STATE_DRAIN;
      end
    end else if (drained) begin
      state_next = STATE_WAIT;
      timer_next = CLEAR_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      timer <= '0;
      core_ready <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      core_ready <= state_next == STATE_RUN;
    end
  end

  assign open_next = state_next == STATE_RUN && link_ready_seen;

  // POINTERS SEEN FROM THE LINK SIDE
  // The raw link reset freezes these at once, ahead of the link's cleared pointers, and the
  // copies are kept in Gray code so that a late enable can only pick one of two valid values.
  logic       track;
  logic [6:0] wq_fill_gray_seen;
  logic [6:0] rq_drain_gray_seen;
  logic [6:0] wq_fill;
  logic [6:0] rq_drain;

  assign track = state == STATE_RUN && lnk_rst_n && link_up;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wq_fill_gray_seen <= '0;
      rq_drain_gray_seen <= '0;
    end else if (track) begin
      wq_fill_gray_seen <= wq_fill_sync;
      rq_drain_gray_seen <= rq_drain_sync;
    end
  end

  assign wq_fill = gray_to_binary(wq_fill_gray_seen);
  assign rq_drain = gray_to_binary(rq_drain_gray_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_wq_fill <= '0;
      sch_rq_drain <= '0;
    end else begin
      sch_wq_fill <= wq_fill;
      sch_rq_drain <= rq_drain;
    end
  end

  // SCHEDULER PORT
  logic       take;
  logic       slot_valid;
  logic [1:0] slot_kind;
  logic       slot_sub;
  logic [5:0] slot_line;

  assign take = sch_valid
              & ((sch_kind == KIND_READ & sch_ready_rd[sch_sub])
               | (sch_kind == KIND_WRITE & sch_ready_wr[sch_sub])
               | (sch_kind == KIND_RMW & sch_ready_rmw[sch_sub]));

  reservation_table #(.LANES(LANES)) u_reservation_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (take),
    .take_kind (sch_kind),
    .take_sub  (sch_sub),
    .open_next (open_next),
    .ready_rd  (sch_ready_rd),
    .ready_wr  (sch_ready_wr),
    .ready_rmw (sch_ready_rmw),
    .empty     (table_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_kind <= '0;
      slot_sub <= 1'b0;
      slot_line <= '0;
      wr_slot <= '0;
      rmw_slot <= '0;
    end else begin
      slot_valid <= take;
      slot_kind <= sch_kind;
      slot_sub <= sch_sub;
      slot_line <= sch_line;
      wr_slot[0] <= take & sch_kind == KIND_WRITE & ~sch_sub;
      wr_slot[1] <= take & sch_kind == KIND_WRITE & sch_sub;
      rmw_slot[0] <= take & sch_kind == KIND_RMW & ~sch_sub;
      rmw_slot[1] <= take & sch_kind == KIND_RMW & sch_sub;
    end
  end

  // LINE CHECKS
  logic [6:0]  wq_head;
  logic [63:0] wq_claim;
  logic [63:0] wq_done;
  logic [6:0]  rq_fill;
  logic [63:0] rq_claim;
  logic [63:0] rq_done;
  logic [6:0]  rq_claims;     // claimed lines that the fill pointer has not passed, a cycle late
  logic [5:0]  wq_offset;
  logic [6:0]  wq_filled;
  logic        wq_held;
  logic [5:0]  rq_offset;
  logic [6:0]  rq_room;
  logic        rq_free;
  logic        slot_read;
  logic        line_ok;
  logic        wq_claim_set;
  logic        rq_claim_set;

  assign wq_offset = slot_line - wq_head[5:0];
  assign wq_filled = wq_fill - wq_head;
  assign wq_held = {1'b0, wq_offset} < wq_filled && !wq_claim[slot_line];

  assign rq_offset = slot_line - rq_fill[5:0];
  assign rq_room = 7'd64 - (rq_fill - rq_drain);
  assign rq_free = {1'b0, rq_offset} < rq_room && !rq_claim[slot_line];

  assign slot_read = slot_kind == KIND_READ;
  assign line_ok = slot_read ? rq_free : wq_held;
  assign wq_claim_set = slot_valid & ~slot_read & wq_held;
  assign rq_claim_set = slot_valid & slot_read & rq_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_slot <= 1'b0;
    end else begin
      bad_slot <= slot_valid & ~line_ok;
    end
  end

  // READ TAGS
  // A tag is the slot's kind (high for a read-modify-write), its line and its line check.
  logic [1:0] tag_push;
  logic [1:0] tag_pop;
  logic [1:0] tag_empty;
  logic [7:0] tag_head [2];
  logic [1:0] burst_start;
  logic [1:0] untagged;
  logic       untagged_pending;
  logic [1:0] untagged_total;

  for (genvar s = 0; s < 2; s++) begin : g_tags
    assign tag_push[s] = slot_valid & slot_sub == s[0] & slot_kind != KIND_WRITE;
    assign burst_start[s] = s0_valid[s] & ~s0_half[s];
    assign tag_pop[s] = burst_start[s] & ~tag_empty[s];
    assign untagged[s] = burst_start[s] & tag_empty[s];

    tag_queue u_tag_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .push     (tag_push[s]),
      .push_tag ({slot_kind == KIND_RMW, slot_line, line_ok}),
      .pop      (tag_pop[s]),
      .empty    (tag_empty[s]),
      .head_tag (tag_head[s])
    );
  end

  // Untagged bursts of both subchannels can start at one edge, so one of them waits a cycle.
  assign untagged_total = {1'b0, untagged[0]} + {1'b0, untagged[1]} + {1'b0, untagged_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untagged_burst <= 1'b0;
      untagged_pending <= 1'b0;
    end else begin
      untagged_burst <= untagged_total != 2'd0;
      untagged_pending <= untagged_total[1];
    end
  end

  // BURST STAGES 1 TO 3
  // Stage 1 holds the burst's tag for both halves, one edge after the read input register.
  logic [1:0] burst_valid;
  logic [1:0] burst_half;
  logic [1:0] burst_tagged;
  logic [1:0] burst_rmw;
  logic [5:0] burst_line [2];
  logic [1:0] burst_ok;
  logic [1:0] fill_valid2;
  logic [5:0] fill_line2 [2];
  logic [1:0] fill_valid3;
  logic [5:0] fill_line3 [2];

  for (genvar s = 0; s < 2; s++) begin : g_burst
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        burst_valid[s] <= 1'b0;
        burst_half[s] <= 1'b0;
        burst_tagged[s] <= 1'b0;
        burst_rmw[s] <= 1'b0;
        burst_line[s] <= '0;
        burst_ok[s] <= 1'b0;
        fill_valid2[s] <= 1'b0;
        fill_line2[s] <= '0;
        fill_valid3[s] <= 1'b0;
        fill_line3[s] <= '0;
      end else begin
        burst_valid[s] <= s0_valid[s];
        burst_half[s] <= s0_half[s];
        if (burst_start[s]) begin
          burst_tagged[s] <= ~tag_empty[s];
        end else begin
          burst_tagged[s] <= burst_tagged[s] & burst_valid[s] & ~burst_half[s];
        end
        // An untagged burst keeps the old fields, since the empty queue's head is stale.
        if (burst_start[s] && !tag_empty[s]) begin
          burst_rmw[s] <= tag_head[s][7];
          burst_line[s] <= tag_head[s][6:1];
          burst_ok[s] <= tag_head[s][0];
        end
        fill_valid2[s] <= burst_valid[s] & burst_tagged[s] & ~burst_rmw[s] & burst_ok[s];
        fill_line2[s] <= burst_line[s];
        fill_valid3[s] <= fill_valid2[s];
        fill_line3[s] <= fill_line2[s];
      end
    end
  end

  // WRITE-QUEUE READ PORT
  // Sources never meet at one edge because the write-queue port is reserved. If read data
  // arrive off their slots, a second row or a read-modify-write wins over a new write.
  logic       row1_valid;
  logic       row1_sub;
  logic [5:0] row1_line;
  logic       row1_ok;
  logic [1:0] rmw_issue;
  logic       issue;
  logic       issue_sub;
  logic       issue_half;
  logic [5:0] issue_line;
  logic       issue_ok;
  logic       issue_rmw;
  logic       wq_line_read;

  assign rmw_issue = burst_valid & burst_tagged & burst_rmw;

  always_comb begin
    issue = 1'b1;
    issue_sub = slot_sub;
    issue_half = 1'b0;
    issue_line = slot_line;
    issue_ok = wq_held;
    issue_rmw = 1'b0;
    if (row1_valid) begin
      issue_sub = row1_sub;
      issue_half = 1'b1;
      issue_line = row1_line;
      issue_ok = row1_ok;
    end else if (rmw_issue[0]) begin
      issue_sub = 1'b0;
      issue_half = burst_half[0];
      issue_line = burst_line[0];
      issue_ok = burst_ok[0];
      issue_rmw = 1'b1;
    end else if (rmw_issue[1]) begin
      issue_sub = 1'b1;
      issue_half = burst_half[1];
      issue_line = burst_line[1];
      issue_ok = burst_ok[1];
      issue_rmw = 1'b1;
    end else if (!(slot_valid && slot_kind == KIND_WRITE)) begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row1_valid <= 1'b0;
      row1_sub <= 1'b0;
      row1_line <= '0;
      row1_ok <= 1'b0;
      m_valid <= 1'b0;
      m_sub <= 1'b0;
      m_half <= 1'b0;
      m_kind <= MERGE_WRITE;
      wq_rd_en <= 1'b0;
      wq_rd_addr <= '0;
    end else begin
      row1_valid <= slot_valid & slot_kind == KIND_WRITE;
      row1_sub <= slot_sub;
      row1_line <= slot_line;
      row1_ok <= wq_held;
      m_valid <= issue;
      m_sub <= issue_sub;
      m_half <= issue_half;
      m_kind <= !issue_ok ? MERGE_BAD : issue_rmw ? MERGE_RMW : MERGE_WRITE;
      wq_rd_en <= issue & issue_ok;
      wq_rd_addr <= {issue_line, issue_half};
    end
  end

  // A line is done once the read of its second row is issued.
  assign wq_line_read = issue & issue_ok & issue_half;

  // READ-QUEUE WRITE PORT
  // The decoder's stage 3 is written straight through, so the memory samples it at the next edge.
  logic rq_write0;
  logic rq_write1;
  logic rq_sub;
  logic rq_line_written;

  assign rq_write0 = fill_valid3[0] & s3_valid[0];
  assign rq_write1 = fill_valid3[1] & s3_valid[1];
  assign rq_sub = ~rq_write0;
  assign rq_wr_en = (rq_write0 | rq_write1) && state == STATE_RUN;
  assign rq_wr_addr = rq_sub ? {fill_line3[1], s3_half[1]} : {fill_line3[0], s3_half[0]};
  assign rq_wr_data = rq_sub ? s3_data[511:256] : s3_data[255:0];
  assign rq_wr_poison = rq_sub ? |s3_uncorrectable[7:4] : |s3_uncorrectable[3:0];
  assign rq_line_written = rq_wr_en & rq_wr_addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poisoned_read <= 1'b0;
    end else begin
      poisoned_read <= rq_wr_en & rq_wr_poison;
    end
  end

  // WRITE-QUEUE HEAD
  logic [6:0]  wq_head_next;
  logic [63:0] wq_release;
  logic [63:0] wq_claim_mask;
  logic [63:0] wq_done_mask;

  assign wq_step = wq_done[wq_head[5:0]];
  assign wq_head_next = wq_head + {6'd0, wq_step};
  assign wq_release = {63'd0, wq_step} << wq_head[5:0];
  assign wq_claim_mask = {63'd0, wq_claim_set} << slot_line;
  assign wq_done_mask = {63'd0, wq_line_read} << issue_line;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wq_head <= '0;
      wq_head_gray <= '0;
      wq_claim <= '0;
      wq_done <= '0;
    end else begin
      wq_head <= wq_head_next;
      wq_head_gray <= binary_to_gray(wq_head_next);
      wq_claim <= (wq_claim & ~wq_release) | wq_claim_mask;
      wq_done <= (wq_done & ~wq_release) | wq_done_mask;
    end
  end

  // READ-QUEUE FILL POINTER
  logic        rq_step;
  logic [6:0]  rq_fill_next;
  logic [63:0] rq_release;
  logic [63:0] rq_claim_mask;
  logic [63:0] rq_done_mask;
  logic        rq_claimed;
  logic        rq_stepped;

  assign rq_step = rq_done[rq_fill[5:0]];
  assign rq_fill_next = rq_fill + {6'd0, rq_step};
  assign rq_release = {63'd0, rq_step} << rq_fill[5:0];
  assign rq_claim_mask = {63'd0, rq_claim_set} << slot_line;
  assign rq_done_mask = {63'd0, rq_line_written} << rq_wr_addr[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rq_fill <= '0;
      rq_fill_gray <= '0;
      rq_claim <= '0;
      rq_done <= '0;
      rq_claims <= '0;
      rq_claimed <= 1'b0;
      rq_stepped <= 1'b0;
    end else begin
      rq_fill <= rq_fill_next;
      rq_fill_gray <= binary_to_gray(rq_fill_next);
      rq_claim <= (rq_claim & ~rq_release) | rq_claim_mask;
      rq_done <= (rq_done & ~rq_release) | rq_done_mask;
      rq_claimed <= rq_claim_set;
      rq_stepped <= rq_step;
      if (rq_claimed && !rq_stepped) begin
        rq_claims <= rq_claims + 7'd1;
      end else if (rq_stepped && !rq_claimed) begin
        rq_claims <= rq_claims - 7'd1;
      end
    end
  end

  // LOST LINES
  // The core's own count covers write lines filled but not released and read lines claimed or
  // filled but not drained. The link side's count is added when its ready is seen to rise.
  logic [6:0] wq_lost;
  logic [7:0] rq_lost;
  logic       link_ready_last;
  logic       link_rise;

  assign link_rise = link_ready_seen & ~link_ready_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_lost <= '0;
      rq_lost <= '0;
      link_ready_last <= 1'b0;
      lost_lines_valid <= 1'b0;
      lost_lines <= '0;
    end else begin
      wq_lost <= wq_fill - wq_head;
      rq_lost <= {1'b0, rq_fill - rq_drain} + {1'b0, rq_claims};
      link_ready_last <= link_ready_seen;
      lost_lines_valid <= clear | link_rise;
      lost_lines <= (({1'b0, wq_lost} + rq_lost) & {8{clear}}) + (link_lost_lines & {8{link_rise}});
    end
  end

  // GRAY POINTER CHECKS
  // While the core side is ready, each published pointer changes one bit at an edge at most.
  assert property (@(posedge clk) disable iff (!rst_n)
    core_ready && $past(core_ready) |-> $countones(wq_head_gray ^ $past(wq_head_gray)) <= 1);
  assert property (@(posedge clk) disable iff (!rst_n)
    core_ready && $past(core_ready) |-> $countones(rq_fill_gray ^ $past(rq_fill_gray)) <= 1);

endmodule
