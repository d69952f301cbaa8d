// Tristate buffers as plain drivers, out of context only
module \$_TBUF_ (input A, input E, output Y);
  assign Y = A;
endmodule
