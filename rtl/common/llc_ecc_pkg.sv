package llc_ecc_pkg;

  // code words are {check[7:0], data[63:0]} and {check[6:0], data[38:0]}
  // a clean word stored with its check byte XOR POISON reads with syndrome 8'h03, which no column matches
  localparam logic [7:0] POISON = 8'h03;

  // ce is set when one bit was flipped back, ue when a nonzero syndrome matches no column (code is then the raw word)
  typedef struct packed {
    logic [71:0] code;
    logic        ce;
    logic        ue;
  } ecc72_result_t;

  typedef struct packed {
    logic [45:0] code;
    logic        ce;
    logic        ue;
  } ecc46_result_t;

  // data columns are every weight-3 column in ascending order, then the left rotations of 5'b11111
  function automatic logic [63:0][7:0] ecc72_columns();
    logic [63:0][7:0] columns;
    int               count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    for (int shift = 0; shift < 8; shift++) begin
      columns[56 + shift] = (8'h1f << shift) | (8'h1f >> (8 - shift));
    end
    return columns;
  endfunction

  function automatic logic [38:0][6:0] ecc46_columns();
    logic [38:0][6:0] columns;
    int               count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) == 3) begin
        columns[count] = value[6:0];
        count++;
      end
    end
    for (int shift = 0; shift < 4; shift++) begin
      columns[35 + shift] = (7'h1f << shift) | (7'h1f >> (7 - shift));
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] ECC72_COLUMNS = ecc72_columns();
  localparam logic [38:0][6:0] ECC46_COLUMNS = ecc46_columns();

  // (72,64)
  function automatic logic [7:0] ecc72_encode(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      check = check ^ (data[bit_index] ? ECC72_COLUMNS[bit_index] : 8'h00);
    end
    return check;
  endfunction

  function automatic logic [7:0] ecc72_syndrome(input logic [71:0] code);
    return code[71:64] ^ ecc72_encode(code[63:0]);
  endfunction

  function automatic ecc72_result_t ecc72_correct(input logic [71:0] code);
    ecc72_result_t result;
    logic [7:0]    syndrome;
    logic [71:0]   flip;
    syndrome = ecc72_syndrome(code);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = syndrome == ECC72_COLUMNS[bit_index];
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      flip[64 + bit_index] = syndrome == (8'h01 << bit_index);
    end
    result.code = code ^ flip;
    result.ce = |flip;
    result.ue = |syndrome & ~|flip;
    return result;
  endfunction

  // (46,39)
  function automatic logic [6:0] ecc46_encode(input logic [38:0] data);
    logic [6:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      check = check ^ (data[bit_index] ? ECC46_COLUMNS[bit_index] : 7'h00);
    end
    return check;
  endfunction

  function automatic logic [6:0] ecc46_syndrome(input logic [45:0] code);
    return code[45:39] ^ ecc46_encode(code[38:0]);
  endfunction

  function automatic ecc46_result_t ecc46_correct(input logic [45:0] code);
    ecc46_result_t result;
    logic [6:0]    syndrome;
    logic [45:0]   flip;
    syndrome = ecc46_syndrome(code);
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      flip[bit_index] = syndrome == ECC46_COLUMNS[bit_index];
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      flip[39 + bit_index] = syndrome == (7'h01 << bit_index);
    end
    result.code = code ^ flip;
    result.ce = |flip;
    result.ue = |syndrome & ~|flip;
    return result;
  endfunction

endpackage
