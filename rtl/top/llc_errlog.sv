module llc_errlog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  clear,
  input  logic [2:0]  c_tag_err,
  input  logic [3:0]  c_err_way,
  input  logic [7:0]  c_set,
  input  logic        home_valid,
  input  logic [1:0]  home_quad,
  input  logic [1:0]  rd_way_c10,
  input  logic [7:0]  home_ce,
  input  logic [7:0]  home_ue,
  input  logic        near_valid,
  input  logic [7:0]  near_ce,
  input  logic [7:0]  near_ue,
  input  logic [7:0]  set_c10,
  output logic [31:0] tag_ce,
  output logic [31:0] tag_ue,
  output logic [31:0] tag_hard,
  output logic [13:0] tag_first,
  output logic [31:0] data_ce,
  output logic [31:0] data_ue,
  output logic [16:0] data_first,
  output logic [31:0] near_ce_count,
  output logic [31:0] near_ue_count,
  output logic [16:0] near_first
);

  logic [2:0] tag_err_q;
  logic [3:0] tag_way_q;
  logic [7:0] tag_set_q;

  // tag errors, registered at the end of cycle 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_err_q <= '0;
    end else begin
      tag_err_q <= c_tag_err;
    end
  end

  always_ff @(posedge clk) begin
    tag_way_q <= c_err_way;
    tag_set_q <= c_set;
  end

  llc_counter #(
    .STEP_WIDTH (1),
    .SATURATE   (1'b1)
  ) u_tag_ce (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[0]),
    .step  (tag_err_q[0]),
    .value (tag_ce)
  );

  llc_counter #(
    .STEP_WIDTH (1),
    .SATURATE   (1'b1)
  ) u_tag_ue (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[0]),
    .step  (tag_err_q[1]),
    .value (tag_ue)
  );

  llc_counter #(
    .STEP_WIDTH (1),
    .SATURATE   (1'b1)
  ) u_tag_hard (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[0]),
    .step  (tag_err_q[2]),
    .value (tag_hard)
  );

  always_ff @(posedge clk) begin
    if (!rst_n | clear[0]) begin
      tag_first <= '0;
    end else if (|tag_err_q & ~tag_first[0]) begin
      tag_first <= {tag_err_q[1], tag_way_q, tag_set_q, 1'b1};
    end
  end

  // home-way and near-way words, cycle 10
  llc_wordlog u_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear[1]),
    .valid    (home_valid),
    .ce       (home_ce),
    .ue       (home_ue),
    .set      (set_c10),
    .way      ({home_quad, rd_way_c10}),
    .ce_count (data_ce),
    .ue_count (data_ue),
    .first    (data_first)
  );

  llc_wordlog u_near (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear[2]),
    .valid    (near_valid),
    .ce       (near_ce),
    .ue       (near_ue),
    .set      (set_c10),
    .way      (4'd0),
    .ce_count (near_ce_count),
    .ue_count (near_ue_count),
    .first    (near_first)
  );

endmodule
