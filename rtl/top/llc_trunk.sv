module llc_trunk (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             q_rd_c9,
  input  logic [3:0]             rd_valid,
  input  logic [3:0][7:0][71:0]  rd_code,
  input  logic [3:0][7:0]        rd_ce,
  input  logic [3:0][7:0]        rd_ue,
  input  logic                   line_near_c10,
  input  logic [511:0]           near_data,
  input  logic [7:0]             near_ue,
  output logic [7:0][71:0]       home_code,
  output logic                   home_valid,
  output logic [1:0]             home_quad,
  output logic [7:0]             home_ce,
  output logic [7:0]             home_ue,
  output logic [511:0]           line_data,
  output logic [7:0]             line_ue
);

  logic [3:0]             bus_gclk;
  logic [3:0]             bus_valid;
  logic [3:0][7:0]        word_valid;
  logic [3:0][7:0][71:0]  bus_code;
  logic [3:0][7:0]        bus_ce;
  logic [3:0][7:0]        bus_ue;
  logic [7:0][63:0]       home_data;

  // north quadrants 2 and 3 land in the trunk stations, south quadrants 0 and 1 in the alignment registers
  for (genvar quad = 0; quad < 4; quad++) begin : g_bus
    llc_icg u_icg (
      .clk     (clk),
      .en      (q_rd_c9[quad]),
      .scan_en (scan_en),
      .gclk    (bus_gclk[quad])
    );

    logic [7:0][71:0] code_q;
    logic [7:0]       ce_q;
    logic [7:0]       ue_q;

    always_ff @(posedge bus_gclk[quad]) begin
      code_q <= rd_code[quad];
      ce_q <= rd_ce[quad];
      ue_q <= rd_ue[quad];
    end

    assign bus_code[quad] = code_q;
    assign bus_ce[quad] = ce_q;
    assign bus_ue[quad] = ue_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= rd_valid;
    end
  end

  // One copy of the valid flag for each word, so that each register drives only
  // the masks of its own word, which lie apart along the trunk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      for (int quad = 0; quad < 4; quad++) begin
        word_valid[quad] <= {8{rd_valid[quad]}};
      end
    end
  end

  // home read bus of this operation, cycle 10
  always_comb begin
    home_code = '0;
    home_ce = '0;
    home_ue = '0;
    for (int quad = 0; quad < 4; quad++) begin
      for (int word = 0; word < 8; word++) begin
        home_code[word] = home_code[word] | (bus_code[quad][word] & {72{word_valid[quad][word]}});
      end
      home_ce = home_ce | (bus_ce[quad] & word_valid[quad]);
      home_ue = home_ue | (bus_ue[quad] & word_valid[quad]);
    end
  end

  assign home_valid = |bus_valid;
  assign home_quad = {bus_valid[3] | bus_valid[2], bus_valid[3] | bus_valid[1]};

  for (genvar word = 0; word < 8; word++) begin : g_word
    assign home_data[word] = home_code[word][63:0];
  end

  // response and victim line
  assign line_data = line_near_c10 ? near_data : home_data;
  assign line_ue = line_near_c10 ? near_ue : home_ue;

endmodule
