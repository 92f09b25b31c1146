module initial_step (
  output step
);

  assign step = $initstate;

endmodule
