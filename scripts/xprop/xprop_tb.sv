// Four-state reset bench

`timescale 1ps/100fs

module xprop_tb;

  import xprop_pkg::*;

  localparam int CLK_PERIOD = 943;
  localparam int PCLK_PERIOD = 10000;
  localparam int TCK_PERIOD = 20000;
  localparam int RESET_CYCLES = 64;
  localparam int MINIMUM_RESET_CYCLES = 48;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  `include "ports.svh"

  string       port_name [PORT_COUNT];
  string       port_class [PORT_COUNT];
  int          port_failures [PORT_COUNT];
  int          port_first [PORT_COUNT];
  int          port_known_from [PORT_COUNT];
  bit          checking = 1'b0;
  int          cycle = 0;

  `include "checks.svh"
  `include "dut.svh"

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Count an unknown sample inside the window, and track the last unknown
  // sample at any time
  task automatic note_port(input int index, input logic failing, input logic unknown);
    if (unknown)
      port_known_from[index] = cycle + 1;
    if (checking && failing) begin
      if (port_failures[index] == 0)
        port_first[index] = cycle;
      port_failures[index]++;
    end
  endtask

  initial begin
    int failed;
    int checked;
    string verdict;

    load_ports();
    for (int index = 0; index < PORT_COUNT; index++) begin
      port_failures[index] = 0;
      port_known_from[index] = 0;
    end
    $display("xprop: every flop starts at X, resets low for %0d clk cycles, checked from cycle %0d to %0d",
             RESET_CYCLES, MINIMUM_RESET_CYCLES, RESET_CYCLES + RUN_CYCLES);

    // Sample every output in the middle of each clk cycle
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == MINIMUM_RESET_CYCLES) begin
        checking = 1'b1;
        armed = 1'b1;
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        $display("xprop: resets released at %0.1f ns", $realtime / 1000.0);
        $fflush;
      end
      check_outputs();
      if (cycle % 100 == 0) begin
        $display("xprop: cycle %0d", cycle);
        $fflush;
      end
    end

    failed = 0;
    checked = 0;
    for (int index = 0; index < PORT_COUNT; index++) begin
      if (port_class[index] != "test")
        checked++;
      if (port_failures[index])
        failed++;
      if (port_failures[index])
        verdict = $sformatf("FAIL, unknown in %0d cycles from cycle %0d", port_failures[index], port_first[index]);
      else if (port_class[index] == "test")
        verdict = "not checked";
      else
        verdict = "pass";
      if (port_known_from[index] >= RESET_CYCLES + RUN_CYCLES)
        verdict = {verdict, ", unknown at the end"};
      else
        verdict = {verdict, $sformatf(", known from cycle %0d", port_known_from[index])};
      $display("xprop: output %-18s %-38s %s", port_name[index], port_class[index], verdict);
    end
    if (macro_reports)
      $display("xprop: %0d unknown macro pin events after cycle %0d", macro_reports, MINIMUM_RESET_CYCLES);
    if (failed || macro_reports)
      $display("XPROP FAIL %0d of %0d outputs, %0d macro pin events", failed, checked, macro_reports);
    else
      $display("XPROP PASS %0d outputs", checked);
    $finish;
  end

endmodule
