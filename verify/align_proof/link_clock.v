// read by the yosys front end, which has the solver's step clock
module link_clock (
  input wire clk
);

  reg last;

  always @($global_clock) begin
    last <= clk;
  end

  // one edge a step, so no step passes without an edge
  always @* begin
    assume (clk != last);
  end

endmodule
