module llc_tag_plru (
  input  logic [14:0] plru,
  input  logic [15:0] touch,
  input  logic [15:0] allowed,
  output logic [14:0] plru_next,
  output logic [15:0] victim,
  output logic [15:0] recent
);

  // node n has children 2n+1 (left, lower ways) and 2n+2 (right, upper ways), and a node bit of 1 points the victim right
  logic [14:0] touch_left;
  logic [14:0] touch_right;
  logic [14:0] allowed_left;
  logic [14:0] allowed_right;
  logic [14:0] go_right;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar index = 0; index < (1 << level); index++) begin : g_node
      localparam int NODE = (1 << level) - 1 + index;
      localparam int SPAN = 16 >> level;
      localparam int LOW = index * SPAN;
      localparam int MIDDLE = LOW + SPAN / 2;

      assign touch_left[NODE] = |touch[MIDDLE - 1:LOW];
      assign touch_right[NODE] = |touch[LOW + SPAN - 1:MIDDLE];
      assign allowed_left[NODE] = |allowed[MIDDLE - 1:LOW];
      assign allowed_right[NODE] = |allowed[LOW + SPAN - 1:MIDDLE];
      assign go_right[NODE] = (plru[NODE] & allowed_right[NODE]) | ~allowed_left[NODE];
    end
  end

  assign plru_next = touch_left | (plru & ~touch_right);

  // victim and most recently used way
  for (genvar way = 0; way < 16; way++) begin : g_way
    logic [3:0] victim_step;
    logic [3:0] recent_step;

    for (genvar level = 0; level < 4; level++) begin : g_step
      localparam int NODE = (1 << level) - 1 + (way >> (4 - level));
      localparam int RIGHT = (way >> (3 - level)) & 1;

      if (RIGHT == 1) begin : g_right
        assign victim_step[level] = go_right[NODE];
        assign recent_step[level] = ~plru[NODE];
      end
      else begin : g_left
        assign victim_step[level] = ~go_right[NODE];
        assign recent_step[level] = plru[NODE];
      end
    end

    assign victim[way] = &victim_step;
    assign recent[way] = &recent_step;
  end

endmodule
