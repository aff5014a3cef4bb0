`timescale 1ns / 1ps
// IDCODE of tss read through the TAP after Test-Logic-Reset
module tss_idcode_tb;

  localparam realtime TCK_HALF = 10;

  `include "tss_dut.svh"

  logic [31:0] expected;
  logic [31:0] idcode;
  bit          have_expected;

  // clk at 800 MHz with rst_n held low, so the clk side stays quiet and known
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // one tck cycle: TMS changes on the falling edge, TDO is sampled at the rising edge
  task automatic tap_step(bit tms_value, output logic tdo_value);
    tck = 1'b0;
    tms = tms_value;
    #TCK_HALF;
    tdo_value = tdo;
    tck = 1'b1;
    #TCK_HALF;
  endtask

  initial begin
    logic out;

    $timeformat(-9, 3, " ns", 12);
    have_expected = $value$plusargs("idcode=%h", expected);

    // tck starts high, because a step from X to 0 at time 0 would be a falling edge
    // that loads tdo from the unknown TAP state
    tck       = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    trst_n    = 1'b1;
    idle_inputs();

    // trst_n for 20 ns with tck stopped, offset from the clk edges
    #0.9;
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;

    // five cycles with TMS high also reach Test-Logic-Reset
    repeat (5) tap_step(1'b1, out);

    // Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR
    tap_step(1'b0, out);
    tap_step(1'b1, out);
    tap_step(1'b0, out);
    tap_step(1'b0, out);

    // 32 bits from bit 0, leaving Shift-DR on the last
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, out);
      idcode[i] = out;
    end

    // Update-DR, Run-Test/Idle
    tap_step(1'b1, out);
    tap_step(1'b0, out);

    $display("IDCODE reads %h", idcode);
    if (!have_expected) begin
      $display("IDCODE expected value missing, give it as +idcode=<hex>");
    end else begin
      $display("IDCODE expected %h", expected);
    end
    $display("version %h, part number %h, bits [11:0] %h", idcode[31:28], idcode[27:12], idcode[11:0]);

    if (have_expected && !$isunknown(idcode) && idcode === expected) begin
      $display("IDCODE PASS");
    end else begin
      $error("IDCODE does not read the expected value");
      $display("IDCODE FAIL");
    end
    $finish;
  end

endmodule
