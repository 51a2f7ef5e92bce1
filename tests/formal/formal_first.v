// First step of a trace
module formal_first (
  output wire first
);

  assign first = $initstate;

endmodule
