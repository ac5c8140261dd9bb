module llc_wordlog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [7:0]  ce,
  input  logic [7:0]  ue,
  input  logic [7:0]  set,
  input  logic [3:0]  way,
  output logic [31:0] ce_count,
  output logic [31:0] ue_count,
  output logic [16:0] first
);

  logic [3:0]  ce_sum;
  logic [3:0]  ue_sum;
  logic [2:0]  word;
  logic        word_ue;
  logic [3:0]  ce_step;
  logic [3:0]  ue_step;
  logic        found;
  logic [15:0] info;

  // words counted, and the lowest word in error reported
  always_comb begin
    ce_sum = '0;
    ue_sum = '0;
    word = '0;
    for (int index = 0; index < 8; index++) begin
      ce_sum = ce_sum + {3'b000, ce[index]};
      ue_sum = ue_sum + {3'b000, ue[index]};
    end
    for (int index = 7; index >= 0; index--) begin
      if (ce[index] | ue[index]) begin
        word = 3'(index);
      end
    end
    word_ue = ue[word];
  end

  // detection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_step <= '0;
      ue_step <= '0;
      found <= 1'b0;
    end else begin
      ce_step <= valid ? ce_sum : 4'd0;
      ue_step <= valid ? ue_sum : 4'd0;
      found <= valid & |(ce | ue);
    end
  end

  always_ff @(posedge clk) begin
    info <= {word_ue, word, way, set};
  end

  // counts
  llc_counter #(
    .STEP_WIDTH (4),
    .SATURATE   (1'b1)
  ) u_ce_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .step  (ce_step),
    .value (ce_count)
  );

  llc_counter #(
    .STEP_WIDTH (4),
    .SATURATE   (1'b1)
  ) u_ue_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .step  (ue_step),
    .value (ue_count)
  );

  // first error since clear
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      first <= '0;
    end else if (found & ~first[0]) begin
      first <= {info, 1'b1};
    end
  end

endmodule
