// An unproven pairing becomes an assertion on the gold signal, which its readers keep.
module \$equiv (A, B, Y);
  input A;
  input B;
  output Y;
  assign Y = A;
  \$assert _TECHMAP_REPLACE_ (.A(A == B), .EN(1'b1));
endmodule
