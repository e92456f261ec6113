`timescale 1ps/1fs

module power_up_tb;

  `include "dut.svh"

  localparam realtime NS = 1000.0;

  logic core_source = 1'b0;
  logic reg_source = 1'b0;
  logic full_source [4];
  logic check = 1'b0;
  logic show = 1'b0;
  int   cycle = 0;

  int unsigned seed = 1;
  realtime     core_half;
  realtime     reg_half;
  realtime     full_half [4];
  realtime     core_start;
  realtime     reg_start;
  realtime     full_start [4];

  assign core_clk = core_source;
  assign reg_clk = reg_source;
  assign lnk_red_clk = '0;

  for (genvar q = 0; q < 4; q++) begin : g_link_clock
    assign lnk_full_clk[q] = full_source[q];

    initial begin
      full_source[q] = 1'b0;
      #1;
      #(full_start[q]);
      forever #(full_half[q]) full_source[q] = ~full_source[q];
    end
  end

  initial begin
    #1;
    #(core_start);
    forever #(core_half) core_source = ~core_source;
  end

  initial begin
    #1;
    #(reg_start);
    forever #(reg_half) reg_source = ~reg_source;
  end

  always @(posedge core_clk) cycle++;

  // control outputs, then every mux output, enable, scan state, test mode synchronizer and pulse count,
  // and the rate selects
  known_watch #(.NAME("out_valid"), .WIDTH(1)) u_out_valid (
    .value(out_valid), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("out_slot"), .WIDTH(16)) u_out_slot (
    .value(out_slot), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("reg_ack"), .WIDTH(1)) u_reg_ack (
    .value(reg_ack), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("reg_irq"), .WIDTH(1)) u_reg_irq (
    .value(reg_irq), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_core_mux clock"), .WIDTH(1)) u_core_clock (
    .value(dut.\u_core_mux.g_two.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_core_mux enable core_clk"), .WIDTH(1)) u_core_functional (
    .value(dut.\u_core_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_core_mux enable scan_clk"), .WIDTH(1)) u_core_scan (
    .value(dut.\u_core_mux.g_input[1].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_core_mux scan state"), .WIDTH(1)) u_core_state (
    .value(dut.\u_core_mux.g_input[1].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_core_mux test mode and count core_clk"), .WIDTH(4)) u_core_limiter (
    .value({dut.\u_core_mux.g_input[0].g_func.u_test1 .QN,
            dut.\u_core_mux.g_input[0].g_func.u_test2 .QN,
            dut.\u_core_mux.g_input[0].g_func.u_passed1 .QN,
            dut.\u_core_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_reg_mux clock"), .WIDTH(1)) u_reg_clock (
    .value(dut.\u_reg_mux.g_two.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_reg_mux enable reg_clk"), .WIDTH(1)) u_reg_functional (
    .value(dut.\u_reg_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_reg_mux enable scan_clk"), .WIDTH(1)) u_reg_scan (
    .value(dut.\u_reg_mux.g_input[1].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_reg_mux scan state"), .WIDTH(1)) u_reg_state (
    .value(dut.\u_reg_mux.g_input[1].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_reg_mux test mode and count reg_clk"), .WIDTH(4)) u_reg_limiter (
    .value({dut.\u_reg_mux.g_input[0].g_func.u_test1 .QN,
            dut.\u_reg_mux.g_input[0].g_func.u_test2 .QN,
            dut.\u_reg_mux.g_input[0].g_func.u_passed1 .QN,
            dut.\u_reg_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux clock"), .WIDTH(1)) u_link0_clock (
    .value(dut.u_quad0.\u_link_mux.g_three.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux enable lnk_full_clk"), .WIDTH(1)) u_link0_full (
    .value(dut.u_quad0.\u_link_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux enable lnk_red_clk"), .WIDTH(1)) u_link0_reduced (
    .value(dut.u_quad0.\u_link_mux.g_input[1].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux enable scan_clk"), .WIDTH(1)) u_link0_scan (
    .value(dut.u_quad0.\u_link_mux.g_input[2].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux scan state"), .WIDTH(1)) u_link0_state (
    .value(dut.u_quad0.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux test mode and count lnk_full_clk"), .WIDTH(4)) u_link0_full_limiter (
    .value({dut.u_quad0.\u_link_mux.g_input[0].g_func.u_test1 .QN,
            dut.u_quad0.\u_link_mux.g_input[0].g_func.u_test2 .QN,
            dut.u_quad0.\u_link_mux.g_input[0].g_func.u_passed1 .QN,
            dut.u_quad0.\u_link_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_link_mux test mode and count lnk_red_clk"), .WIDTH(4)) u_link0_reduced_limiter (
    .value({dut.u_quad0.\u_link_mux.g_input[1].g_func.u_test1 .QN,
            dut.u_quad0.\u_link_mux.g_input[1].g_func.u_test2 .QN,
            dut.u_quad0.\u_link_mux.g_input[1].g_func.u_passed1 .QN,
            dut.u_quad0.\u_link_mux.g_input[1].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad0.u_rate_hold rate"), .WIDTH(1)) u_link0_rate (
    .value(dut.u_quad0.\u_rate_hold.u_flop .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux clock"), .WIDTH(1)) u_link1_clock (
    .value(dut.u_quad1.\u_link_mux.g_three.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux enable lnk_full_clk"), .WIDTH(1)) u_link1_full (
    .value(dut.u_quad1.\u_link_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux enable lnk_red_clk"), .WIDTH(1)) u_link1_reduced (
    .value(dut.u_quad1.\u_link_mux.g_input[1].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux enable scan_clk"), .WIDTH(1)) u_link1_scan (
    .value(dut.u_quad1.\u_link_mux.g_input[2].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux scan state"), .WIDTH(1)) u_link1_state (
    .value(dut.u_quad1.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux test mode and count lnk_full_clk"), .WIDTH(4)) u_link1_full_limiter (
    .value({dut.u_quad1.\u_link_mux.g_input[0].g_func.u_test1 .QN,
            dut.u_quad1.\u_link_mux.g_input[0].g_func.u_test2 .QN,
            dut.u_quad1.\u_link_mux.g_input[0].g_func.u_passed1 .QN,
            dut.u_quad1.\u_link_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_link_mux test mode and count lnk_red_clk"), .WIDTH(4)) u_link1_reduced_limiter (
    .value({dut.u_quad1.\u_link_mux.g_input[1].g_func.u_test1 .QN,
            dut.u_quad1.\u_link_mux.g_input[1].g_func.u_test2 .QN,
            dut.u_quad1.\u_link_mux.g_input[1].g_func.u_passed1 .QN,
            dut.u_quad1.\u_link_mux.g_input[1].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad1.u_rate_hold rate"), .WIDTH(1)) u_link1_rate (
    .value(dut.u_quad1.\u_rate_hold.u_flop .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux clock"), .WIDTH(1)) u_link2_clock (
    .value(dut.u_quad2.\u_link_mux.g_three.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux enable lnk_full_clk"), .WIDTH(1)) u_link2_full (
    .value(dut.u_quad2.\u_link_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux enable lnk_red_clk"), .WIDTH(1)) u_link2_reduced (
    .value(dut.u_quad2.\u_link_mux.g_input[1].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux enable scan_clk"), .WIDTH(1)) u_link2_scan (
    .value(dut.u_quad2.\u_link_mux.g_input[2].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux scan state"), .WIDTH(1)) u_link2_state (
    .value(dut.u_quad2.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux test mode and count lnk_full_clk"), .WIDTH(4)) u_link2_full_limiter (
    .value({dut.u_quad2.\u_link_mux.g_input[0].g_func.u_test1 .QN,
            dut.u_quad2.\u_link_mux.g_input[0].g_func.u_test2 .QN,
            dut.u_quad2.\u_link_mux.g_input[0].g_func.u_passed1 .QN,
            dut.u_quad2.\u_link_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_link_mux test mode and count lnk_red_clk"), .WIDTH(4)) u_link2_reduced_limiter (
    .value({dut.u_quad2.\u_link_mux.g_input[1].g_func.u_test1 .QN,
            dut.u_quad2.\u_link_mux.g_input[1].g_func.u_test2 .QN,
            dut.u_quad2.\u_link_mux.g_input[1].g_func.u_passed1 .QN,
            dut.u_quad2.\u_link_mux.g_input[1].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad2.u_rate_hold rate"), .WIDTH(1)) u_link2_rate (
    .value(dut.u_quad2.\u_rate_hold.u_flop .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux clock"), .WIDTH(1)) u_link3_clock (
    .value(dut.u_quad3.\u_link_mux.g_three.u_combine .Y), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux enable lnk_full_clk"), .WIDTH(1)) u_link3_full (
    .value(dut.u_quad3.\u_link_mux.g_input[0].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux enable lnk_red_clk"), .WIDTH(1)) u_link3_reduced (
    .value(dut.u_quad3.\u_link_mux.g_input[1].g_func.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux enable scan_clk"), .WIDTH(1)) u_link3_scan (
    .value(dut.u_quad3.\u_link_mux.g_input[2].g_scan.u_enable .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux scan state"), .WIDTH(1)) u_link3_state (
    .value(dut.u_quad3.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux test mode and count lnk_full_clk"), .WIDTH(4)) u_link3_full_limiter (
    .value({dut.u_quad3.\u_link_mux.g_input[0].g_func.u_test1 .QN,
            dut.u_quad3.\u_link_mux.g_input[0].g_func.u_test2 .QN,
            dut.u_quad3.\u_link_mux.g_input[0].g_func.u_passed1 .QN,
            dut.u_quad3.\u_link_mux.g_input[0].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_link_mux test mode and count lnk_red_clk"), .WIDTH(4)) u_link3_reduced_limiter (
    .value({dut.u_quad3.\u_link_mux.g_input[1].g_func.u_test1 .QN,
            dut.u_quad3.\u_link_mux.g_input[1].g_func.u_test2 .QN,
            dut.u_quad3.\u_link_mux.g_input[1].g_func.u_passed1 .QN,
            dut.u_quad3.\u_link_mux.g_input[1].g_func.u_passed2 .QN}),
    .check(check), .show(show), .cycle(cycle));
  known_watch #(.NAME("u_quad3.u_rate_hold rate"), .WIDTH(1)) u_link3_rate (
    .value(dut.u_quad3.\u_rate_hold.u_flop .QN), .check(check), .show(show), .cycle(cycle));

  function automatic realtime draw(input realtime low, input realtime high);
    return low + (high - low) * ($urandom() / 4294967296.0);
  endfunction

  task automatic read(input string name, input logic [15:0] address);
    logic [31:0] value;
    bit          done;
    register_access(1'b0, address, '0, value, done);
    $display("READ name=%s address=0x%03h done=%0d known=%0d value=0x%08h cycle=%0d",
             name, address, done, !$isunknown(value), value, cycle);
  endtask

  initial begin
    logic [31:0] result;
    bit          done;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("SEED seed=%0d", seed);

    // clocks start within the first 5 ns at random phases
    core_half = 500.0;
    reg_half = 2000.0;
    core_start = draw(1 * NS, 5 * NS);
    reg_start = draw(1 * NS, 5 * NS);
    for (int q = 0; q < 4; q++) begin
      full_half[q] = 500.0;
      full_start[q] = draw(1 * NS, 5 * NS);
    end

    // the netlist must start from unknown flops and macro contents
    #1;
    $display("START lane=%b table=%b release=%b", dut.u_quad0.\g_lane[0].u_align.in_word[0]$_DFF_P_ .QN,
             dut.\u_tables.u_map_ram.u_macro .mem[0][0], dut.\u_release.u_bank0.u_macro0 .mem[0][0]);

    #(draw(20 * NS, 25 * NS));
    rst_por_n = 1'b1;
    $display("STEP name=rst_por_n time=%.3f cycle=%0d", $realtime, cycle);

    #(draw(30 * NS, 35 * NS));
    rst_core_n = 1'b1;
    $display("STEP name=rst_core_n time=%.3f cycle=%0d", $realtime, cycle);
    #(draw(0, 2 * NS));
    rst_reg_n = 1'b1;
    $display("STEP name=rst_reg_n time=%.3f cycle=%0d", $realtime, cycle);

    register_access(1'b1, CTRL_ADDRESS, ctrl_value(1'b0), result, done);
    $display("WRITE name=CTRL done=%0d cycle=%0d", done, cycle);

    #(draw(9 * NS, 12 * NS));
    for (int q = 0; q < 4; q++) begin
      #(draw(0, 1 * NS));
      rst_lnk_n[q] = 1'b1;
    end
    $display("STEP name=rst_lnk_n time=%.3f cycle=%0d", $realtime, cycle);

    // link side and read side out of reset, then nothing may be unknown
    #(20 * NS);
    check = 1'b1;
    $display("STEP name=check time=%.3f cycle=%0d", $realtime, cycle);

    read("ID", ID_ADDRESS);
    read("STATUS", STATUS_ADDRESS);
    #(200 * NS);

    show = 1'b1;
    #1;
    $display("DONE time=%.3f cycle=%0d", $realtime, cycle);
    $finish;
  end

endmodule
