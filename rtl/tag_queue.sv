// Queue of read tags for one subchannel, oldest first.
module tag_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_tag,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_tag
);

  // The reservations keep at most nine reads of a subchannel outstanding, so sixteen
  // entries never fill and a push is not checked against a full queue.
  localparam int ENTRIES = 16;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [WIDTH-1:0] entry [ENTRIES];
  logic storage_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer <= read_pointer + {4'd0, pop};
    end
  end

  assign empty = write_pointer == read_pointer;

  // STORAGE
  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    entry[write_pointer[3:0]] <= push_tag;
  end

  assign head_tag = entry[read_pointer[3:0]];

endmodule
