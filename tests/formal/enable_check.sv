// no register or output of the tag partition and writeback buffer may hold x, checked on the script's miter
module llc_enable_check;

  wire clk;
  wire scan_en;
  wire trigger;
  wire c_wb;
  wire stepped;
  wire clk_before;

  llc_formal_step u_step (
    .clk        (clk),
    .stepped    (stepped),
    .clk_before (clk_before)
  );

  miter u_pair (
    .in_clk        (clk),
    .in_scan_en    (scan_en),
    .trigger       (trigger),
    .gate_c_wb_d   (c_wb)
  );

  always @* begin
    assume (!scan_en);
    if (stepped) begin
      assume (clk != clk_before);
    end
    assert (!trigger);
    cover (stepped && c_wb);
  end

endmodule
