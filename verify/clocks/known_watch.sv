`timescale 1ps/1fs

module known_watch #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic             check,
  input logic             show,
  input int               cycle
);

  localparam int LISTED = 5;

  bit      known = 1'b0;
  realtime since = -1.0;
  int      since_cycle = -1;
  int      unknowns = 0;

  // the last change from unknown to known, and every unknown value once the check has begun
  always @(value or posedge check) begin
    if ($isunknown(value)) begin
      known = 1'b0;
      if (check === 1'b1) begin
        if (unknowns < LISTED) $display("UNKNOWN time=%.3f value=%b name=%s", $realtime, value, NAME);
        unknowns++;
      end
    end else if (!known) begin
      known = 1'b1;
      since = $realtime;
      since_cycle = cycle;
    end
  end

  always @(posedge show) begin
    $display("KNOWN width=%0d known=%0d since=%.3f cycle=%0d unknowns=%0d name=%s",
             WIDTH, known, since, since_cycle, unknowns, NAME);
  end

endmodule
