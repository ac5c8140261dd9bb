module llc_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        core_up,
  input  logic        core_sync_n,
  output logic        wreq,
  output logic [11:2] waddr,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wack,
  input  logic [1:0]  bresp,
  output logic        rreq,
  output logic [11:2] raddr,
  input  logic        rack,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // core registers are sampled here without synchronizers, because both clocks come from
  // one source with aligned rising edges and these are timed as single-cycle clk paths
  logic core_ready;

  // The readies follow the synchronized core reset ahead of its tree as well as core_up,
  // which the tree clears two clk cycles later, so that they are low before the core logic
  // enters reset.
  logic aw_full;
  logic w_full;
  logic ar_full;

  assign axi_awready = ~aw_full & core_ready;
  assign axi_wready = ~w_full & core_ready;
  assign axi_arready = ~ar_full & core_ready;

  // write channel
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      wreq <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else begin
      core_ready <= core_up & core_sync_n;
      if (axi_bvalid & axi_bready) begin
        axi_bvalid <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end else begin
        if (axi_awvalid & axi_awready) begin
          aw_full <= 1'b1;
        end
        if (axi_wvalid & axi_wready) begin
          w_full <= 1'b1;
        end
      end
      if (wreq & wack) begin
        wreq <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= bresp;
      end else if (aw_full & w_full & ~wreq & ~axi_bvalid & ~wack) begin
        wreq <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awvalid & axi_awready) begin
      waddr <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      wdata <= axi_wdata;
      wstrb <= axi_wstrb;
    end
  end

  // read channel
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      rreq <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
    end else begin
      if (axi_rvalid & axi_rready) begin
        axi_rvalid <= 1'b0;
        ar_full <= 1'b0;
      end else if (axi_arvalid & axi_arready) begin
        ar_full <= 1'b1;
      end
      if (rreq & rack) begin
        rreq <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= rresp;
      end else if (ar_full & ~rreq & ~axi_rvalid & ~rack) begin
        rreq <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid & axi_arready) begin
      raddr <= axi_araddr;
    end
    if (rreq & rack) begin
      axi_rdata <= rdata;
    end
  end

endmodule
