module llc_fillbuf_pick (
  input  logic [31:0] request,
  output logic        any,
  output logic [4:0]  index
);

  logic [3:0] group_any;
  logic [2:0] group_index [4];

  // lowest request within each group of eight
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |request[8*g +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (request[8*g + b]) begin
          group_index[g] = b[2:0];
        end
      end
    end
  end

  // lowest group
  always_comb begin
    any = |group_any;
    index = {2'd3, group_index[3]};
    for (int g = 2; g >= 0; g--) begin
      if (group_any[g]) begin
        index = {g[1:0], group_index[g]};
      end
    end
  end

endmodule
