// clk as it stood in the previous step of the solver, from $global_clock in Yosys's formal mode
module llc_formal_step (
  input      clk,
  output reg stepped,
  output reg clk_before
);

  initial stepped = 1'b0;

  always @($global_clock) begin
    stepped <= 1'b1;
    clk_before <= clk;
  end

endmodule
