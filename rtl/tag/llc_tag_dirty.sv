module llc_tag_dirty (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  read_set,
  output logic [15:0] read_row,
  input  logic        write_enable,
  input  logic [7:0]  write_set,
  input  logic [15:0] write_row
);

  logic [15:0] rows [256];

  // one gated row of 16 flops per set, cleared by the sweep
  for (genvar set = 0; set < 256; set++) begin : g_row
    logic        row_clk;
    logic [15:0] row;

    llc_icg u_gate (
      .clk     (clk),
      .en      (write_enable & (write_set == 8'(set))),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_row;
    end

    assign rows[set] = row;
  end

  assign read_row = rows[read_set];

endmodule
