// Yosys gate cells to spare cell types

module \$_NAND_ (A, B, Y);
  input A, B;
  output Y;
  sg13g2_nand2_1 _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOR_ (A, B, Y);
  input A, B;
  output Y;
  sg13g2_nor2_1 _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOT_ (A, Y);
  input A;
  output Y;
  sg13g2_inv_1 _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_XOR_ (A, B, Y);
  input A, B;
  output Y;
  sg13g2_xor2_1 _TECHMAP_REPLACE_ (.A(A), .B(B), .X(Y));
endmodule

module \$_MUX_ (A, B, S, Y);
  input A, B, S;
  output Y;
  sg13g2_mux2_1 _TECHMAP_REPLACE_ (.A0(A), .A1(B), .S(S), .X(Y));
endmodule

module \$_AOI3_ (A, B, C, Y);
  input A, B, C;
  output Y;
  sg13g2_a21oi_1 _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B1(C), .Y(Y));
endmodule

module \$_OAI3_ (A, B, C, Y);
  input A, B, C;
  output Y;
  sg13g2_o21ai_1 _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B1(C), .Y(Y));
endmodule

// Buffers vanish: a plain connection needs no spare
module \$_BUF_ (A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule
