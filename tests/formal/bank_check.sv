// Write-bus invariants of the bank, bound into llc_bank: a quadrant writes its macros, and the near
// way takes the write bus, only when the source register was loaded at the edge before the bus was
// taken or the bus carried the near line.
module llc_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       scan_mode,
  input logic [1:0] wsrc_c8,
  input logic [4:0] near_sel_c9,
  input logic       near_wr_c9,
  input logic       near_src_c9
);

  // the first check follows a reset as the interface asks for it, eight cycles of rst_n low
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;
  logic loaded;
  logic [3:0] quad_fresh;
  logic [3:0] quad_take;
  logic [3:0] quad_took;
  logic [3:0] quad_write;
  logic near_take;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
    loaded <= ~wsrc_c8[1];
    quad_fresh <= {4{loaded}} | near_sel_c9[3:0];
    quad_took <= quad_take;
  end

  // clk toggles in every step of the solver, so that two steps make one cycle
  logic stepped;
  logic clk_before;

  llc_formal_step u_step (
    .clk        (clk),
    .stepped    (stepped),
    .clk_before (clk_before)
  );

  assign quad_take = {u_quad3.wr_valid9, u_quad2.wr_valid9, u_quad1.wr_valid9, u_quad0.wr_valid9};
  assign quad_write = {|u_quad3.wr_way10, |u_quad2.wr_way10, |u_quad1.wr_way10, |u_quad0.wr_way10};
  // the near way's bus enable, as llc_near forms it
  assign near_take = near_wr_c9 & near_src_c9;

  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
    if (stepped) begin
      assume (clk != clk_before);
    end
    if (reset_seen) begin
      for (int quad = 0; quad < 4; quad++) begin
`ifdef WSRC
        // a quadrant writes its macros from the bus that it took in the cycle before
        assert (!quad_write[quad] || quad_took[quad]);
        assert (!quad_write[quad] || quad_fresh[quad]);
`endif
`ifdef WSRC_LIVE
        // fails on a near line written back to its home way
        assert (!quad_take[quad] || loaded);
`endif
      end
`ifdef WSRC
      assert (!near_take || loaded || near_sel_c9[4]);
`endif
    end
    cover (reset_seen & rst_n & |quad_write);
  end

endmodule

bind llc_bank llc_bank_check u_check (.*);
