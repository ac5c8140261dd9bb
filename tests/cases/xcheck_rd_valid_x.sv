module xcheck_rd_valid_x;
  initial begin
    #200;
    force llc_quad_xcheck.rd_valid = 1'bx;
  end
endmodule

bind llc_quad_xcheck xcheck_rd_valid_x u_case ();
