// Top-level testbench of linnet_htv
module linnet_htv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "htv_tb_signals.svh"

  linnet_htv dut (.*);

  `include "htv_tb_bench.svh"
  `include "htv_tb_tests.svh"

  initial begin
    string test;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    tests::run_test(test);
  end

endmodule
