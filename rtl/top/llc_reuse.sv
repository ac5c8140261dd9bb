module llc_reuse (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              c_valid,
  input  logic              c_count,
  input  logic              c_count_near,
  input  logic signed [4:0] threshold,
  input  logic              cot_override,
  input  logic              cot_force,
  output logic signed [4:0] counter,
  output logic              cot_on
);

  localparam logic signed [4:0] COUNT_MAX = 5'sd15;
  localparam logic signed [4:0] COUNT_MIN = -5'sd15;

  logic signed [4:0] stepped;

  // saturating step, cycle 5
  always_comb begin
    if (c_count_near) begin
      stepped = counter >= COUNT_MAX - 5'sd1 ? COUNT_MAX : counter + 5'sd2;
    end else begin
      stepped = counter <= COUNT_MIN ? COUNT_MIN : counter - 5'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else if (c_valid & c_count) begin
      counter <= stepped;
    end
  end

  // copy-on-touch, registered at the end of cycle 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cot_on <= 1'b1;
    end else if (cot_override) begin
      cot_on <= cot_force;
    end else if (counter < threshold) begin
      cot_on <= 1'b0;
    end else if (counter > threshold) begin
      cot_on <= 1'b1;
    end
  end

endmodule
