module llc_req_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [45:0]  req_line,
  input  logic [1:0]   req_op,
  input  logic [11:0]  req_id,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_be,
  input  logic         rq_ready,
  output logic         rq_valid,
  output logic [45:0]  rq_addr,
  output logic [1:0]   rq_op,
  output logic [11:0]  rq_id,
  output logic [511:0] rq_data,
  output logic [63:0]  rq_be,
  output logic         stall
);

  logic open_q;
  logic accept;
  logic gclk;

  // handshake
  assign req_ready = rq_ready & open_q;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      rq_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      open_q <= 1'b1;
      rq_valid <= accept;
      stall <= req_valid & ~req_ready;
    end
  end

  // input register
  llc_icg u_icg (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    rq_addr <= req_line;
    rq_op <= req_op;
    rq_id <= req_id;
    rq_data <= req_data;
    rq_be <= req_be;
  end

endmodule
