// Five data lanes finishing hits close together
module htv_lanes5_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DATA_LANES = 5;

  `include "htv_tb_signals.svh"

  linnet_htv #(.DATA_LANES(DATA_LANES)) dut (.*);

  `include "htv_tb_bench.svh"

  class lanes5;

    // Five hits open on consecutive beats and then take one beat each in
    // turn, offered one every two cycles. Every block is then taken in the
    // same pattern from its first beat, and their final rounds fall two
    // cycles apart, the closest that the stream allows. The first block of a
    // group meets no other verdict and gives the reference.
    static task automatic hit_group(output longint worst);
      int     ids [$];
      longint reference;

      source_run = 1;
      source_pace = 2;
      for (int i = 0; i < lanes; i++) begin
        ids.push_back(bench::queue_tree_block(0));
      end
      stream::wait_verdicts(30000);

      reference = jobs[slot(ids[0])].verdict_cycle - jobs[slot(ids[0])].first_cycle;
      worst = 0;
      foreach (ids[i]) begin
        longint latency;
        latency = 2 + jobs[slot(ids[i])].verdict_cycle - jobs[slot(ids[i])].first_cycle - reference;
        $display("block %0d: first beat at cycle %0d, verdict at %0d, latency %0d", i,
                 jobs[slot(ids[i])].first_cycle, jobs[slot(ids[i])].verdict_cycle, latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    endtask

    // Five hits finish while verdict_ready is low. Once it rises the queued
    // verdicts must leave one a cycle, which is what keeps the fifth of five
    // simultaneous hits within the bound.
    static task automatic drain_group();
      longint first_rise;
      int     leaving;

      verdict_hold = 1;
      for (int i = 0; i < lanes; i++) begin
        void'(bench::queue_tree_block(0));
      end
      stream::wait_all_sent(5000);
      stream::wait_cycles(6000);
      verdict_hold = 0;
      leaving = 0;
      first_rise = -1;
      while (verdicts_outstanding > 0) begin
        @(posedge clk);
        if (verdict_valid && verdict_ready) begin
          if (first_rise < 0) begin
            first_rise = cycle;
          end
          leaving++;
        end else if (first_rise >= 0 && leaving < lanes) begin
          fail($sformatf("queued verdicts left with a gap, %0d of %0d out", leaving, lanes));
        end
        if (first_rise < 0 && cycle > 20000 + verdict_rise_cycle) begin
          fail("no verdict after verdict_ready rose");
        end
      end
      $display("five queued verdicts left in %0d cycles", cycle - first_rise);
    endtask

    static task automatic run();
      longint worst;
      longint latency;

      bench::start_bench(200000.0, 1);
      bench::power_on_reset();
      if (lanes != DATA_LANES) begin
        fail($sformatf("LANES reads %0d in a build with %0d lanes", lanes, DATA_LANES));
      end
      bench::add_tree_blocks(0, 24);
      bench::bring_up(1, 128);

      void'(bench::queue_tree_block(0));
      stream::wait_verdicts(20000);

      worst = 0;
      for (int group = 0; group < 2; group++) begin
        hit_group(latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
      $display("FIGURE verdict_latency %0d", worst);
      if (worst > 6) begin
        fail($sformatf("a hit verdict left %0d cycles after its final round", worst));
      end
      drain_group();
      bench::check_counters(0, 0);
      bench::finish_bench();
    endtask

  endclass

  initial begin
    lanes5::run();
  end

endmodule
