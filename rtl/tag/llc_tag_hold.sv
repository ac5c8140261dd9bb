module llc_tag_hold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         t2_valid,
  input  logic         t2_scrub,
  input  logic         t2_row_write,
  input  logic [7:0]   t2_set,
  input  logic [735:0] t2_row,
  input  logic [16:0]  t2_owner,
  input  logic [16:0]  t2_source,
  output logic         hold_valid,
  output logic [7:0]   hold_set,
  output logic [735:0] hold_row
);

  logic        row_clk;
  logic        row_load;
  logic        release_hold;
  logic [16:0] owner;

  // every row write to the held set also lands here, so the held row never goes stale
  assign row_load = t2_scrub | (t2_row_write & hold_valid & t2_set == hold_set);
  assign release_hold = t2_valid & |(t2_source & owner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end
    else if (t2_scrub) begin
      hold_valid <= 1'b1;
    end
    else if (release_hold) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end
    else if (t2_scrub) begin
      owner <= t2_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_scrub) begin
      hold_set <= t2_set;
    end
  end

  llc_icg u_row_gate (
    .clk     (clk),
    .en      (row_load),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    hold_row <= t2_row;
  end

endmodule
