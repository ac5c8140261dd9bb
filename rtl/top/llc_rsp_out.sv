module llc_rsp_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rsp_c10,
  input  logic [11:0]  rsp_id_c10,
  input  logic [1:0]   rsp_src_c10,
  input  logic [511:0] line_data,
  input  logic [7:0]   line_ue,
  output logic         rsp_valid,
  output logic [11:0]  rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data
);

  localparam logic [1:0] SRC_OPCODE = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DATA = 2'd1;
  localparam logic [1:0] STATUS_OPCODE = 2'd2;

  logic       has_data;
  logic [1:0] status;
  logic       data_gclk;

  assign has_data = rsp_c10 & ~rsp_src_c10[1];

  always_comb begin
    if (rsp_src_c10 == SRC_OPCODE) begin
      status = STATUS_OPCODE;
    end else if (has_data & |line_ue) begin
      status = STATUS_DATA;
    end else begin
      status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_status <= STATUS_OK;
    end else begin
      rsp_valid <= rsp_c10;
      if (rsp_c10) begin
        rsp_id <= rsp_id_c10;
        rsp_status <= status;
      end
    end
  end

  // the data register also loads during reset so that the port leaves reset at zero
  llc_icg u_icg (
    .clk     (clk),
    .en      (rsp_c10 | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    rsp_data <= line_data & {512{has_data}};
  end

endmodule
