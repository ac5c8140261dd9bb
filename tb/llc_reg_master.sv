module llc_reg_master (
  input  logic        axi_clk,
  input  logic        clk,
  input  logic        axi_rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import llc_bank_env_pkg::*;

  // knobs set by the tests
  int ready_delay_max = 0;
  int limit = 1000;

  llc_random rng;

  bit write_open = 0;
  bit read_open = 0;

  // cycles of the last handshakes
  longint aw_cycle;
  longint w_cycle;
  longint b_cycle;
  longint ar_cycle;
  longint r_cycle;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  // inputs change at the falling clk edge inside the first half of an axi_clk cycle
  task automatic to_drive();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // at_once drives the first cycle at the current falling clk edge, whatever the phase of axi_clk
  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                       input int aw_delay, input int w_delay, output bit [1:0] resp, output bit ok,
                       input bit at_once = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int t = 0;
    int b_at = -1;
    ok = 0;
    resp = 2'b11;
    write_open = 1;
    forever begin
      if (!at_once || t > 0) to_drive();
      if (!axi_rst_n || t > limit) begin
        if (t > limit) fail($sformatf("axi write to %h not answered", addr));
        break;
      end
      if (aw_done && w_done && b_at < 0) b_at = t + (ready_delay_max > 0 ? rng.below(ready_delay_max + 1) : 0);
      axi_awvalid = !aw_done && t >= aw_delay;
      axi_awaddr = addr;
      axi_wvalid = !w_done && t >= w_delay;
      axi_wdata = data;
      axi_wstrb = strb;
      axi_bready = b_at >= 0 && t >= b_at;
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done = 1;
        aw_cycle = cycle;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done = 1;
        w_cycle = cycle;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_cycle = cycle;
        resp = axi_bresp;
        ok = 1;
        break;
      end
      t++;
    end
    to_drive();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    write_open = 0;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit ok,
                      input bit at_once = 0);
    bit ar_done = 0;
    int t = 0;
    int r_at = -1;
    ok = 0;
    resp = 2'b11;
    data = '0;
    read_open = 1;
    forever begin
      if (!at_once || t > 0) to_drive();
      if (!axi_rst_n || t > limit) begin
        if (t > limit) fail($sformatf("axi read of %h not answered", addr));
        break;
      end
      if (ar_done && r_at < 0) r_at = t + (ready_delay_max > 0 ? rng.below(ready_delay_max + 1) : 0);
      axi_arvalid = !ar_done;
      axi_araddr = addr;
      axi_rready = r_at >= 0 && t >= r_at;
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done = 1;
        ar_cycle = cycle;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_cycle = cycle;
        data = axi_rdata;
        resp = axi_rresp;
        ok = 1;
        break;
      end
      t++;
    end
    to_drive();
    axi_arvalid = 0;
    axi_rready = 0;
    read_open = 0;
  endtask

  // response channel checks
  bit b_stalled = 0;
  bit [1:0] b_stalled_resp;
  bit r_stalled = 0;
  bit [1:0] r_stalled_resp;
  bit [31:0] r_stalled_data;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      b_stalled = 0;
      r_stalled = 0;
    end else begin
      if (b_stalled && (axi_bvalid !== 1'b1 || axi_bresp != b_stalled_resp))
        fail("axi bvalid dropped or bresp changed before bready");
      if (r_stalled && (axi_rvalid !== 1'b1 || axi_rresp != r_stalled_resp || axi_rdata != r_stalled_data))
        fail("axi rvalid dropped or read data changed before rready");
      if (axi_bvalid === 1'b1 && !write_open) fail("axi bvalid with no write outstanding");
      if (axi_rvalid === 1'b1 && !read_open) fail("axi rvalid with no read outstanding");
      b_stalled = axi_bvalid === 1'b1 && !axi_bready;
      b_stalled_resp = axi_bresp;
      r_stalled = axi_rvalid === 1'b1 && !axi_rready;
      r_stalled_resp = axi_rresp;
      r_stalled_data = axi_rdata;
    end
  end

endmodule
