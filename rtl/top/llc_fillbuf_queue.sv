module llc_fillbuf_queue #(
  parameter int WIDTH = 5,
  parameter int PTR_W = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             nonempty
);

  localparam int DEPTH = 1 << PTR_W;

  logic [WIDTH-1:0] slot [DEPTH];
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;
  logic [PTR_W:0]   read_next;
  logic             full;
  logic             last;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_ptr[PTR_W-1:0]] <= push_data;
    end
  end

  // head register, so that a pop selects only between ready values
  assign read_next = read_ptr + 1'b1;
  assign last = write_ptr == read_next;

  always_ff @(posedge clk) begin
    if (pop && last) begin
      head <= push_data;
    end else if (pop) begin
      head <= slot[read_next[PTR_W-1:0]];
    end else if (!nonempty && push) begin
      head <= push_data;
    end
  end

  assign nonempty = write_ptr != read_ptr;
  assign full = write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]};

`ifndef SYNTHESIS
  // Registers may power up in any state, so the checks start once a reset has
  // reached this block.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && full));
      assert (!(pop && !nonempty));
    end
  end
`endif

endmodule
