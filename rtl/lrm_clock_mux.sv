module lrm_clock_mux #(
  parameter int INPUTS = 3
) (
  input  logic [INPUTS-1:0] clk_in,
  input  logic [INPUTS-2:0] func_sel,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              por_n,
  output logic              clk_out,
  output logic              scan_en_out
);

  localparam int SCAN = INPUTS - 1;

  logic [INPUTS-1:0] enable;
  logic [INPUTS-1:0] held;
  logic [INPUTS-1:0] gated_n;
  logic              scan_state;

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    localparam logic [INPUTS-1:0] OTHERS = ~(INPUTS'(1) << i);

    logic other_on;
    logic request_n;
    logic sync1;
    logic sync2_n;
    logic clock_n;

    assign other_on = |(held & OTHERS);

    INVx1_ASAP7_75t_R u_clock_inv (
      .Y(clock_n),
      .A(clk_in[i])
    );

    // enable synchronizer, complement stored in alternate stages
    if (i < SCAN) begin : g_func
      logic test_n;
      logic test1;
      logic test2_n;
      logic sync2;
      logic passed1;
      logic passed2;
      logic passed1_n_d;
      logic passed2_n_d;
      logic stop;
      logic enable_n_d;
      logic counted;

      assign request_n = ~(func_sel[i] & ~scan_en & ~scan_state & ~other_on);

      DFFASRHQNx1_ASAP7_75t_R u_sync1 (
        .QN(sync1),
        .D(request_n),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      DFFASRHQNx1_ASAP7_75t_R u_sync2 (
        .QN(sync2_n),
        .D(sync1),
        .RESETN(por_n),
        .SETN(1'b1),
        .CLK(clk_in[i])
      );

      // test mode synchronizer
      assign test_n = ~test_mode;

      DFFASRHQNx1_ASAP7_75t_R u_test1 (
        .QN(test1),
        .D(test_n),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      DFFASRHQNx1_ASAP7_75t_R u_test2 (
        .QN(test2_n),
        .D(test1),
        .RESETN(por_n),
        .SETN(1'b1),
        .CLK(clk_in[i])
      );

      // pulse limiter: counts the pulses passed since the input was selected
      assign sync2 = ~sync2_n;
      assign passed1_n_d = ~(sync2 & (passed1 | counted));
      assign passed2_n_d = ~(sync2 & (passed2 | (passed1 & counted)));

      DFFASRHQNx1_ASAP7_75t_R u_passed1 (
        .QN(passed1),
        .D(passed1_n_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      DFFASRHQNx1_ASAP7_75t_R u_passed2 (
        .QN(passed2),
        .D(passed2_n_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      // in test mode the enable drops after the second pulse; the input stays
      // held against the others until its request is withdrawn
      assign stop = ~test2_n & passed2;
      assign enable_n_d = sync2_n | stop;
      assign held[i] = enable[i] | (sync2 & stop);

      DFFASRHQNx1_ASAP7_75t_R u_enable (
        .QN(enable[i]),
        .D(enable_n_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clock_n)
      );

      // the count reads a copy of the enable flop, because the constraints hold
      // the enable flop's output by case analysis, which would leave the
      // count's half-cycle path untimed
      DFFASRHQNx1_ASAP7_75t_R u_count_enable (
        .QN(counted),
        .D(enable_n_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clock_n)
      );
    end else begin : g_scan
      logic state_d;
      logic enable_d;

      assign request_n = ~(scan_en & ~other_on);

      DFFASRHQNx1_ASAP7_75t_R u_sync1 (
        .QN(sync1),
        .D(request_n),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      DFFASRHQNx1_ASAP7_75t_R u_sync2 (
        .QN(sync2_n),
        .D(sync1),
        .RESETN(por_n),
        .SETN(1'b1),
        .CLK(clk_in[i])
      );

      // domain scan enable rises before scan_clk passes and falls after it stops
      assign state_d = sync2_n & ~enable[i];

      DFFASRHQNx1_ASAP7_75t_R u_scan_state (
        .QN(scan_state),
        .D(state_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clk_in[i])
      );

      assign enable_d = sync2_n | ~scan_state;

      DFFASRHQNx1_ASAP7_75t_R u_enable (
        .QN(enable[i]),
        .D(enable_d),
        .RESETN(1'b1),
        .SETN(por_n),
        .CLK(clock_n)
      );

      assign held[i] = enable[i];
    end
  end

  assign scan_en_out = scan_state;

  // gate and combine with one cell type, so the rise and fall delays of the
  // pair cancel; each gate takes its clock on the pin by which the combine
  // takes its output, so that both switch through the same transistors
  if (INPUTS == 2) begin : g_two
    for (genvar i = 0; i < INPUTS; i++) begin : g_gate
      logic pin_a;
      logic pin_b;

      assign pin_a = i == 0 ? clk_in[i] : enable[i];
      assign pin_b = i == 1 ? clk_in[i] : enable[i];

      NAND2x1_ASAP7_75t_L u_gate (
        .Y(gated_n[i]),
        .A(pin_a),
        .B(pin_b)
      );
    end

    NAND2x1_ASAP7_75t_L u_combine (
      .Y(clk_out),
      .A(gated_n[0]),
      .B(gated_n[1])
    );
  end else if (INPUTS == 3) begin : g_three
    // the gating cell takes its enable on both spare pins
    for (genvar i = 0; i < INPUTS; i++) begin : g_gate
      logic pin_a;
      logic pin_b;
      logic pin_c;

      assign pin_a = i == 0 ? clk_in[i] : enable[i];
      assign pin_b = i == 1 ? clk_in[i] : enable[i];
      assign pin_c = i == 2 ? clk_in[i] : enable[i];

      NAND3x2_ASAP7_75t_R u_gate (
        .Y(gated_n[i]),
        .A(pin_a),
        .B(pin_b),
        .C(pin_c)
      );
    end

    NAND3x2_ASAP7_75t_R u_combine (
      .Y(clk_out),
      .A(gated_n[0]),
      .B(gated_n[1]),
      .C(gated_n[2])
    );
  end

endmodule
