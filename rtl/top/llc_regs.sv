module llc_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sweep_busy,
  output logic              core_up,
  input  logic              wreq,
  input  logic [11:2]       waddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]        wstrb,
  output logic              wack,
  output logic [1:0]        bresp,
  input  logic              rreq,
  input  logic [11:2]       raddr,
  output logic              rack,
  output logic [31:0]       rdata,
  output logic [1:0]        rresp,
  output logic              cot_override,
  output logic              cot_force,
  output logic signed [4:0] threshold,
  input  logic              cot_on,
  input  logic signed [4:0] counter,
  output logic              inj_arm,
  output logic              inj_target,
  output logic              inj_double,
  output logic [2:0]        inj_word,
  output logic [6:0]        inj_bit0,
  output logic [6:0]        inj_bit1,
  input  logic              inj_applied,
  output logic              tinj_en,
  output logic              tinj_double,
  output logic [7:0]        tinj_set,
  output logic [3:0]        tinj_way,
  output logic [5:0]        tinj_bit0,
  output logic [5:0]        tinj_bit1,
  output logic [2:0]        log_clear,
  output logic              ev_clear,
  input  logic [31:0]       tag_ce,
  input  logic [31:0]       tag_ue,
  input  logic [31:0]       tag_hard,
  input  logic [13:0]       tag_first,
  input  logic [31:0]       data_ce,
  input  logic [31:0]       data_ue,
  input  logic [16:0]       data_first,
  input  logic [31:0]       near_ce,
  input  logic [31:0]       near_ue,
  input  logic [16:0]       near_first,
  input  logic [10:0][31:0] ev_count
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INJ_DATA = 12'h010;
  localparam logic [11:0] ADDR_INJ_TAG = 12'h014;
  localparam logic [11:0] ADDR_TAG_CE = 12'h020;
  localparam logic [11:0] ADDR_TAG_UE = 12'h024;
  localparam logic [11:0] ADDR_TAG_HARD = 12'h028;
  localparam logic [11:0] ADDR_TAG_FIRST = 12'h02C;
  localparam logic [11:0] ADDR_DATA_CE = 12'h030;
  localparam logic [11:0] ADDR_DATA_UE = 12'h034;
  localparam logic [11:0] ADDR_DATA_FIRST = 12'h038;
  localparam logic [11:0] ADDR_NEAR_CE = 12'h040;
  localparam logic [11:0] ADDR_NEAR_UE = 12'h044;
  localparam logic [11:0] ADDR_NEAR_FIRST = 12'h048;
  localparam logic [11:0] ADDR_LOG_CLEAR = 12'h04C;
  localparam logic [11:0] ADDR_EV_FIRST = 12'h080;
  localparam logic [11:0] ADDR_EV_LAST = 12'h0A8;
  localparam logic [11:0] ADDR_EV_CLEAR = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_4331;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic [11:0] write_addr;
  logic [11:0] read_addr;
  logic        do_write;
  logic        do_read;
  logic        write_ok;
  logic        threshold_legal;
  logic [31:0] read_value;
  logic        read_ok;
  logic [19:0] inj_data;
  logic [25:0] inj_tag;
  logic [3:0]  ev_index;

  assign write_addr = {waddr, 2'b00};
  assign read_addr = {raddr, 2'b00};
  // a request runs once, in the cycle it is seen without its acknowledge, and a core reset
  // clears the acknowledge so that a request still held by the AXI side runs after the sweep
  assign do_write = wreq & ~wack & core_up;
  assign do_read = rreq & ~rack & core_up;

  // write decode
  assign threshold_legal = signed'(wdata[4:0]) >= -5'sd14 & signed'(wdata[4:0]) <= 5'sd14;

  always_comb begin
    case (write_addr)
      ADDR_CTRL, ADDR_INJ_DATA, ADDR_INJ_TAG, ADDR_LOG_CLEAR, ADDR_EV_CLEAR: write_ok = &wstrb;
      ADDR_THRESH: write_ok = &wstrb & threshold_legal;
      default: write_ok = 1'b0;
    endcase
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      wack <= 1'b0;
      rack <= 1'b0;
      cot_override <= 1'b0;
      cot_force <= 1'b0;
      threshold <= '0;
      inj_data <= '0;
      inj_tag <= '0;
      log_clear <= '0;
      ev_clear <= 1'b0;
    end else begin
      core_up <= ~sweep_busy;
      if (do_write) begin
        wack <= 1'b1;
      end else if (!wreq) begin
        wack <= 1'b0;
      end
      if (do_read) begin
        rack <= 1'b1;
      end else if (!rreq) begin
        rack <= 1'b0;
      end
      if (do_write & write_ok & write_addr == ADDR_CTRL) begin
        cot_override <= wdata[0];
        cot_force <= wdata[1];
      end
      if (do_write & write_ok & write_addr == ADDR_THRESH) begin
        threshold <= wdata[4:0];
      end
      if (do_write & write_ok & write_addr == ADDR_INJ_DATA) begin
        inj_data <= wdata[19:0];
      end else if (inj_applied) begin
        inj_data[0] <= 1'b0;
      end
      if (do_write & write_ok & write_addr == ADDR_INJ_TAG) begin
        inj_tag <= wdata[25:0];
      end
      log_clear <= do_write & write_ok & write_addr == ADDR_LOG_CLEAR ? wdata[2:0] : 3'b000;
      ev_clear <= do_write & write_ok & write_addr == ADDR_EV_CLEAR & wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
    if (do_read) begin
      rdata <= read_value;
      rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign inj_arm = inj_data[0];
  assign inj_target = inj_data[1];
  assign inj_double = inj_data[2];
  assign inj_word = inj_data[5:3];
  assign inj_bit0 = inj_data[12:6];
  assign inj_bit1 = inj_data[19:13];
  assign tinj_en = inj_tag[0];
  assign tinj_double = inj_tag[1];
  assign tinj_set = inj_tag[9:2];
  assign tinj_way = inj_tag[13:10];
  assign tinj_bit0 = inj_tag[19:14];
  assign tinj_bit1 = inj_tag[25:20];

  // read mux
  assign ev_index = read_addr[5:2];

  always_comb begin
    read_ok = 1'b1;
    read_value = '0;
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, cot_force, cot_override};
      ADDR_THRESH: read_value = {27'd0, threshold};
      ADDR_STATUS: read_value = {15'd0, sweep_busy, 7'd0, counter, 3'd0, cot_on};
      ADDR_INJ_DATA: read_value = {12'd0, inj_data};
      ADDR_INJ_TAG: read_value = {6'd0, inj_tag};
      ADDR_TAG_CE: read_value = tag_ce;
      ADDR_TAG_UE: read_value = tag_ue;
      ADDR_TAG_HARD: read_value = tag_hard;
      ADDR_TAG_FIRST: read_value = {18'd0, tag_first};
      ADDR_DATA_CE: read_value = data_ce;
      ADDR_DATA_UE: read_value = data_ue;
      ADDR_DATA_FIRST: read_value = {15'd0, data_first};
      ADDR_NEAR_CE: read_value = near_ce;
      ADDR_NEAR_UE: read_value = near_ue;
      ADDR_NEAR_FIRST: read_value = {15'd0, near_first};
      ADDR_LOG_CLEAR, ADDR_EV_CLEAR: read_value = '0;
      default: begin
        if (read_addr >= ADDR_EV_FIRST & read_addr <= ADDR_EV_LAST) begin
          read_value = ev_count[ev_index];
        end else begin
          read_ok = 1'b0;
        end
      end
    endcase
  end

endmodule
