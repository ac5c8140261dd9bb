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
  input  logic         t1_scrub,
  input  logic [15:0]  t1_found_uncorrectable,
  output logic         hold_valid,
  output logic [7:0]   hold_set,
  output logic [735:0] hold_row,
  output logic [15:0]  hold_uncorrectable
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

  // The ways are taken as the scrub enters t2, a cycle before its row, so that an install that reads
  // the row from t2 finds them too. Nothing issues while the scrub writes, so no older row is read in between.
  always_ff @(posedge clk) begin
    if (t1_scrub) begin
      hold_uncorrectable <= t1_found_uncorrectable;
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
