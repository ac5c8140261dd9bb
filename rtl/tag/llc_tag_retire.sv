module llc_tag_retire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  lookup_set,
  output logic [15:0] lookup_ways,
  input  logic        insert,
  input  logic [7:0]  insert_set,
  input  logic [15:0] insert_way,
  output logic        full
);

  logic [7:0]       valid;
  logic [7:0][7:0]  sets;
  logic [7:0][15:0] ways;
  logic [7:0]       free_first;

  // ways retired in the looked-up set, kept one-hot so that no decoder follows the set compare
  always_comb begin
    lookup_ways = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (valid[entry] && sets[entry] == lookup_set) begin
        lookup_ways = lookup_ways | ways[entry];
      end
    end
  end

  // insert at the first free entry
  always_comb begin
    free_first = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign full = &valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else if (insert) begin
      valid <= valid | free_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (insert && free_first[entry]) begin
        sets[entry] <= insert_set;
        ways[entry] <= insert_way;
      end
    end
  end

endmodule
