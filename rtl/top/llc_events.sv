module llc_events (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [7:0]        c_ev,
  input  logic              c_valid,
  input  logic              c_fill,
  input  logic              wb_valid,
  input  logic              wb_ready,
  input  logic              wb_last,
  input  logic              stall,
  output logic [10:0][31:0] count
);

  logic [9:0]  event_q;
  logic [10:0] step;

  // order of the event counter registers from 0x080 on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q[0] <= c_ev[0];
      event_q[1] <= c_ev[1];
      event_q[2] <= c_ev[2];
      event_q[3] <= c_ev[3];
      event_q[4] <= c_ev[4];
      event_q[5] <= c_ev[5];
      event_q[6] <= c_ev[6];
      event_q[7] <= c_valid & c_fill;
      event_q[8] <= wb_valid & wb_ready & wb_last;
      event_q[9] <= c_ev[7];
    end
  end

  // the stall flag comes registered from the request port
  assign step = {stall, event_q};

  for (genvar index = 0; index < 11; index++) begin : g_count
    llc_counter #(
      .STEP_WIDTH (1),
      .SATURATE   (1'b0)
    ) u_count (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear),
      .step  (step[index]),
      .value (count[index])
    );
  end

endmodule
