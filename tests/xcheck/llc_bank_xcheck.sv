`timescale 1ns / 1ps

module llc_bank_xcheck;

  import xcheck_pkg::*;

  // The reset pins are asynchronous and synchronized inside, and the tag
  // sweep takes 256 cycles after reset, so the run is longer than at the
  // partitions.
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;

  // idle inputs
  logic           clk = 1'b0;
  logic           axi_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           axi_rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [47:0]    scan_in = '0;
  logic           req_valid = 1'b0;
  logic [51:0]    req_addr = '0;
  logic [1:0]     req_op = '0;
  logic [11:0]    req_id = '0;
  logic [511:0]   req_data = '0;
  logic [63:0]    req_be = '0;
  logic           mrd_ready = 1'b1;
  logic           fill_valid = 1'b0;
  logic [4:0]     fill_id = '0;
  logic           fill_last = 1'b0;
  logic [255:0]   fill_data = '0;
  logic [3:0]     fill_poison = '0;
  logic           wb_ready = 1'b1;
  logic           axi_awvalid = 1'b0;
  logic [11:0]    axi_awaddr = '0;
  logic           axi_wvalid = 1'b0;
  logic [31:0]    axi_wdata = '0;
  logic [3:0]     axi_wstrb = '0;
  logic           axi_bready = 1'b1;
  logic           axi_arvalid = 1'b0;
  logic [11:0]    axi_araddr = '0;
  logic           axi_rready = 1'b1;

  logic [47:0]    scan_out;
  logic           req_ready;
  logic           rsp_valid;
  logic [11:0]    rsp_id;
  logic [1:0]     rsp_status;
  logic [511:0]   rsp_data;
  logic           mrd_valid;
  logic [45:0]    mrd_addr;
  logic [4:0]     mrd_id;
  logic           fill_ready;
  logic           wb_valid;
  logic [45:0]    wb_addr;
  logic           wb_last;
  logic [255:0]   wb_data;
  logic [3:0]     wb_poison;
  logic           axi_awready;
  logic           axi_wready;
  logic           axi_bvalid;
  logic [1:0]     axi_bresp;
  logic           axi_arready;
  logic           axi_rvalid;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  // axi_clk is clk divided by two, rising edges aligned
  always #5 clk = ~clk;
  initial begin
    #5;
    forever begin
      axi_clk = ~axi_clk;
      #10;
    end
  end

  llc_bank dut (.*);

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    #2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample("req_ready", req_ready);
      sample("rsp_valid", rsp_valid);
      sample("mrd_valid", mrd_valid);
      sample("fill_ready", fill_ready);
      sample("wb_valid", wb_valid);
      sample("wb_last", wb_last);
      sample("axi_awready", axi_awready);
      sample("axi_wready", axi_wready);
      sample("axi_bvalid", axi_bvalid);
      sample("axi_arready", axi_arready);
      sample("axi_rvalid", axi_rvalid);
    end
    void'(report("llc_bank"));
    $finish;
  end

endmodule
