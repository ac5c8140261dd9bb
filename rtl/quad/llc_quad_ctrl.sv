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

  logic             reset_n;
  logic             cmd_rd6;
  logic             cmd_wr6;
  logic             cmd_merge6;
  logic [7:0]       cmd_set6;
  logic [1:0]       cmd_rd_way6;
  logic [1:0]       cmd_wr_way6;
  logic [10:7][3:0] wr_way;
  logic [9:7]       wr_merge;
  logic [10:7][7:0] wr_set;

  // Input registers beside the pins, with neither a reset nor a load enable
  // ahead of them. The pipeline below is reset one cycle after the pin.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    cmd_rd6 <= cmd_rd;
    cmd_wr6 <= cmd_wr;
    cmd_merge6 <= cmd_merge;
    cmd_set6 <= cmd_set;
    cmd_rd_way6 <= cmd_rd_way;
    cmd_wr_way6 <= cmd_wr_way;
  end

  // ways addressed in cycle 6, across the quadrant
  assign rd_way6 = {4{cmd_rd6}} & (4'b0001 << cmd_rd_way6);
  assign rd_set6 = cmd_set6;

  // read pipeline, named by the cycle in which each value is seen
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid7 <= 1'b0;
      rd_valid8 <= 1'b0;
      rd_valid <= 1'b0;
    end
    else begin
      rd_valid7 <= cmd_rd6;
      rd_valid8 <= rd_valid7;
      rd_valid <= rd_valid8;
    end
  end

  // write command, delayed to cycle 10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_way <= '0;
      wr_merge <= '0;
    end
    else begin
      wr_way[7] <= {4{cmd_wr6}} & (4'b0001 << cmd_wr_way6);
      wr_merge[7] <= cmd_wr6 & cmd_merge6;
      for (int stage = 8; stage <= 10; stage++) begin
        wr_way[stage] <= wr_way[stage - 1];
      end
      for (int stage = 8; stage <= 9; stage++) begin
        wr_merge[stage] <= wr_merge[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_wr6) begin
      wr_set[7] <= cmd_set6;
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
