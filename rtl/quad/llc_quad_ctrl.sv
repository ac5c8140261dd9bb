module llc_quad_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_rd,
  input  logic       cmd_wr,
  input  logic       cmd_merge,
  input  logic [7:0] cmd_set,
  input  logic [1:0] cmd_rd_way,
  input  logic [1:0] cmd_wr_way,

  output logic [3:0] rd_way6,
  output logic [7:0] rd_set6,
  output logic       rd_valid7,
  output logic       rd_valid8,
  output logic       rd_valid,

  output logic       merge8,
  output logic       merge9,
  output logic       wr_valid9,
  output logic [3:0] wr_way10,
  output logic [7:0] wr_set10
);

  logic             rd_valid6;
  logic [10:6][3:0] wr_way;
  logic [9:6]       wr_merge;
  logic [10:7][7:0] wr_set;

  // command register and read pipeline, named by the cycle in which each value is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_way6 <= '0;
      rd_valid6 <= 1'b0;
      rd_valid7 <= 1'b0;
      rd_valid8 <= 1'b0;
      rd_valid <= 1'b0;
    end
    else begin
      rd_way6 <= {4{cmd_rd}} & (4'b0001 << cmd_rd_way);
      rd_valid6 <= cmd_rd;
      rd_valid7 <= rd_valid6;
      rd_valid8 <= rd_valid7;
      rd_valid <= rd_valid8;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_rd | cmd_wr) begin
      rd_set6 <= cmd_set;
    end
  end

  // write command, delayed to cycle 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_way <= '0;
      wr_merge <= '0;
    end
    else begin
      wr_way[6] <= {4{cmd_wr}} & (4'b0001 << cmd_wr_way);
      wr_merge[6] <= cmd_wr & cmd_merge;
      for (int stage = 7; stage <= 10; stage++) begin
        wr_way[stage] <= wr_way[stage - 1];
      end
      for (int stage = 7; stage <= 9; stage++) begin
        wr_merge[stage] <= wr_merge[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|wr_way[6]) begin
      wr_set[7] <= rd_set6;
    end
    for (int stage = 8; stage <= 10; stage++) begin
      if (|wr_way[stage - 1]) begin
        wr_set[stage] <= wr_set[stage - 1];
      end
    end
  end

  assign merge8 = wr_merge[8];
  assign merge9 = wr_merge[9];
  assign wr_valid9 = |wr_way[9];
  assign wr_way10 = wr_way[10];
  assign wr_set10 = wr_set[10];

endmodule
