`timescale 1ps / 1fs

// stand-ins for the kit's flop primitives in the reference simulation, with
// the state in q so that the bench can load it; set and clear act as in the
// kit's tables and never change during a capture
module scan_state_dff (
  output reg q,
  input      notifier,
  input      clk,
  input      d,
  input      check
);

  always @(posedge clk)
    q <= d;

endmodule

module scan_state_dff_sr_0 (
  output reg q,
  input      notifier,
  input      clk,
  input      d,
  input      set,
  input      clear,
  input      check
);

  always @(posedge clk or posedge set or posedge clear)
    if (clear)
      q <= 1'b0;
    else if (set)
      q <= 1'b1;
    else
      q <= d;

endmodule

module scan_state_dff_sr_1 (
  output reg q,
  input      notifier,
  input      clk,
  input      d,
  input      set,
  input      clear,
  input      check
);

  always @(posedge clk or posedge set or posedge clear)
    if (set)
      q <= 1'b1;
    else if (clear)
      q <= 1'b0;
    else
      q <= d;

endmodule
