// Host link ingress: write flits into the write queue, return credits and sequence the flush.
module link_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lnk_in_valid,
  input  logic [255:0] lnk_in_data,
  input  logic [31:0]  lnk_in_be,
  input  logic         lnk_in_flush_ack,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic [6:0]   wq_head_gray,
  input  logic [6:0]   egress_lost_lines,
  input  logic         egress_idle,
  output logic         lnk_in_ready,
  output logic         lnk_in_credit,
  output logic         lnk_out_flush,
  output logic         wq_wr_en,
  output logic [6:0]   wq_wr_addr,
  output logic [319:0] wq_wr_row,
  output logic [6:0]   wq_fill_gray,
  output logic         link_ready,
  output logic [7:0]   link_lost_lines,
  output logic         link_open
);

  typedef enum logic [1:0] {
    CLOSING,  // wait for the egress, count the lost lines, clear the pointers
    CLOSED,   // flush high, wait for the core side and the acknowledge
    RELEASE,  // flush low, wait for the acknowledge to fall
    OPEN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        flush_ack_q;
  logic        flit_take;
  logic        flit_half;
  logic [6:0]  fill_line;
  logic [6:0]  fill_plus;
  logic        line_step;
  logic        step_pending;  // a line completed at the last edge
  logic [6:0]  write_line;
  logic        half_next;
  logic [6:0]  head_line;
  logic [6:0]  credit_line;
  logic [6:0]  held_lines;
  logic        room_now;
  logic        room_after_step;
  logic        room;
  logic        gated_clk;
  logic [6:0]  head_sync;
  logic        core_ready_sync;
  logic        core_closed;

  // SYNCHRONIZERS
  sync_cell #(.WIDTH(7)) u_head_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wq_head_gray),
    .q     (head_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // OPEN AND FLUSH SEQUENCING
  assign core_closed = !core_rst_n || !core_ready_sync;

  always_comb begin
    state_next = state;
    case (state)
      CLOSING:
        if (egress_idle)
          state_next = CLOSED;
      CLOSED:
        if (!core_closed && flush_ack_q)
          state_next = RELEASE;
      RELEASE:
        if (core_closed)
          state_next = CLOSED;
        else if (!flush_ack_q)
          state_next = OPEN;
      default:
        if (core_closed)
          state_next = CLOSING;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLOSED;
      flush_ack_q   <= 1'b0;
      lnk_out_flush <= 1'b1;
      link_open     <= 1'b0;
    end else begin
      state         <= state_next;
      flush_ack_q   <= lnk_in_flush_ack;
      lnk_out_flush <= (state_next == CLOSING) || (state_next == CLOSED);
      link_open     <= state_next == OPEN;
    end
  end

  assign link_ready = link_open;

  // FLIT REGISTER
  // Parity is formed ahead of the register so that the queue pins load straight from flops.
  assign flit_take = lnk_in_valid && lnk_in_ready;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 32; b++) begin
      wq_wr_row[8*b +: 8] <= lnk_in_data[8*b +: 8];
      wq_wr_row[256 + b]  <= lnk_in_be[b];
      wq_wr_row[288 + b]  <= ^{lnk_in_data[8*b +: 8], lnk_in_be[b]};
    end
    wq_wr_addr <= {write_line[5:0], flit_half};
  end

  // FILL AND HEAD POINTERS
  // A completed line is counted one edge later, and both room results come from registers,
  // so the valid port reaches no adder. The write address and the room check include the
  // pending line.
  assign line_step       = flit_take && flit_half;
  assign half_next       = flit_take ? !flit_half : flit_half;
  assign fill_plus       = fill_line + 7'd1;
  assign write_line      = step_pending ? fill_plus : fill_line;
  assign held_lines      = write_line - head_line;
  assign room_now        = held_lines < 7'd64;
  assign room_after_step = held_lines < 7'd63;
  assign room            = line_step ? room_after_step : room_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_wr_en      <= 1'b0;
      flit_half     <= 1'b0;
      step_pending  <= 1'b0;
      fill_line     <= '0;
      wq_fill_gray  <= '0;
      head_line     <= '0;
      credit_line   <= '0;
      lnk_in_ready  <= 1'b0;
      lnk_in_credit <= 1'b0;
    end else begin
      wq_wr_en <= flit_take;

      // The published pointer drops to zero at the close, while the core side is not following it.
      if (link_open)
        wq_fill_gray <= fill_line ^ (fill_line >> 1);
      else
        wq_fill_gray <= '0;

      // A partial line left by the close is dropped with the rest of the queue.
      if (state == CLOSING && egress_idle) begin
        flit_half    <= 1'b0;
        step_pending <= 1'b0;
        fill_line    <= '0;
        head_line    <= '0;
        credit_line  <= '0;
      end else begin
        flit_half    <= half_next;
        step_pending <= line_step;
        if (step_pending)
          fill_line <= fill_plus;
        if (state == OPEN) begin
          for (int i = 0; i < 7; i++)
            head_line[i] <= ^(head_sync >> i);
        end
      end

      // Credits chase the head, 64 lines ahead of it.
      lnk_in_credit <= 1'b0;
      if (state == OPEN && state_next == OPEN && credit_line != head_line + 7'd64) begin
        credit_line   <= credit_line + 7'd1;
        lnk_in_credit <= 1'b1;
      end

      lnk_in_ready <= (state_next == OPEN) && (half_next || room);
    end
  end

  // LOST LINES
  // The difference is taken in the pointers' own width, since the pointers wrap at 128.
  logic [6:0] held_at_close;
  assign held_at_close = fill_line - head_line;

  // Counted only when the queues were open, and held until the next close so that the
  // core side reads a stable value once it sees link_ready rise.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_lost_lines <= '0;
    else if (state == CLOSING && egress_idle)
      link_lost_lines <= 8'(held_at_close) + 8'(egress_lost_lines);
  end

  // GRAY POINTER CHECK
  // While the link side is open, the published fill pointer changes one bit at an edge at most.
  assert property (@(posedge clk) disable iff (!rst_n)
    link_open && $past(link_open) |-> $countones(wq_fill_gray ^ $past(wq_fill_gray)) <= 1);

endmodule
