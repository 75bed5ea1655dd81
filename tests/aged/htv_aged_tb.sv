// Data lanes holding a fill off its bank until the B0 aged grant
module htv_aged_tb #(
  parameter int DATA_LANES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int AGED_REFUSALS = 3;

  `include "htv_tb_signals.svh"

  linnet_htv #(.DATA_LANES(DATA_LANES)) dut (.*);

  `include "htv_tb_bench.svh"

  // Aged grant monitor. A grant flop answers the request of the cycle
  // before, so we sample at the falling edge and hold each request for one
  // cycle. A cycle without a fill request clears the run, as it clears the
  // arbiter's age. An aged grant counts as contested when a lookup read
  // asked for the same bank in the same cycle, which needs five lanes.
  bit     fill_asked = 0;
  int     fill_asked_bank;
  int     fill_asked_row;
  bit     lookup_same_bank;
  int     refusals = 0;
  int     round_longest = 0;
  longint fill_requests = 0;
  longint fill_refused = 0;
  int     longest_refusals = 0;
  int     aged_grants [BANKS];
  int     contested_grants [BANKS];

  always @(negedge clk) begin
    if (!rst_n) begin
      fill_asked = 0;
      refusals = 0;
    end else begin
      if (fill_asked) begin
        fill_requests++;
        if (dut.u_page_cache.u_bank_arbiter.fill_grant) begin
          if (refusals >= AGED_REFUSALS) begin
            aged_grants[fill_asked_bank]++;
            contested_grants[fill_asked_bank] += lookup_same_bank;
            $display("aged grant: bank %0d row %0d granted after %0d refused requests, lookup of the bank %0s (cycle %0d)",
                     fill_asked_bank, fill_asked_row, refusals, lookup_same_bank ? "waiting" : "none", cycle);
          end
          refusals = 0;
        end else begin
          refusals++;
          if (refusals > AGED_REFUSALS) begin
            fail($sformatf("fill on bank %0d refused %0d requests in a row", fill_asked_bank, refusals));
          end
          fill_refused++;
          longest_refusals = refusals > longest_refusals ? refusals : longest_refusals;
          round_longest = refusals > round_longest ? refusals : round_longest;
        end
      end else begin
        refusals = 0;
      end
      fill_asked = dut.u_page_cache.u_bank_arbiter.fill_request;
      fill_asked_bank = int'(dut.u_page_cache.u_bank_arbiter.fill_bank);
      fill_asked_row = int'(dut.u_page_cache.u_bank_arbiter.fill_row);
      lookup_same_bank = dut.u_page_cache.u_bank_arbiter.lookup_request &&
                         dut.u_page_cache.u_bank_arbiter.lookup_bank == dut.u_page_cache.u_bank_arbiter.fill_bank;
    end
  end

  class aged;

    static function automatic longint unused_page(longint used [$]);
      longint page;

      for (int attempt = 0; attempt < 1000; attempt++) begin
        page = longint'(rand_range(0, 127));
        if (!(page inside {used})) begin
          return page;
        end
      end
      fail("no unused page left");
      return 0;
    endfunction

    static function automatic int queue_block(longint block, int count = 256, int last_at = 256);
      int id;

      id = stream::new_job(block, stream::free_tag(), 0, count, last_at);
      stream::queue_job(id);
      return id;
    endfunction

    // Every lane but one waits on page `first`, and the last one on page
    // `second`. The DMA holds the last beat of `second` until
    // `release_after` cycles after the last beat of `first`, so `second`
    // is checked just after `first` and its fill starts near the wake of
    // the other lanes. Their lookups of `first` then reach the bank in
    // consecutive cycles while `second` is being written into the other
    // slot of that bank. With `truncated` set every block is one beat long
    // and its fail verdict times its lookup answer. The answers come back
    // sorted, with the verdict on `second` last.
    static task automatic round(longint first, longint second, int release_after, bit truncated,
                               output longint times [DATA_LANES], output longint beats_apart);
      int ids [DATA_LANES];
      int buffers [2];
      longint first_done;
      longint deadline;

      dma::plan(0, second, FAULT_HOLD, 255);
      for (int i = 0; i < DATA_LANES; i++) begin
        ids[i] = aged::queue_block(bench::tree_block_in_page(i < DATA_LANES - 1 ? first : second),
                                   truncated ? 1 : 256, truncated ? 1 : 256);
      end
      deadline = cycle + 20000;
      do begin
        @(posedge clk);
        buffers[0] = dma::buffer_of(0, first);
        buffers[1] = dma::buffer_of(0, second);
        if (cycle > deadline) begin
          fail($sformatf("pages %0d and %0d were not both requested", first, second));
        end
      end while (buffers[0] < 0 || buffers[1] < 0);
      while (dma_active[buffers[0]]) begin
        if (cycle > deadline) begin
          fail($sformatf("page %0d was not returned", first));
        end
        @(posedge clk);
      end
      first_done = dma_done_cycle[buffers[0]];
      while (cycle < first_done + longint'(release_after)) begin
        @(posedge clk);
      end
      dma::release_page(0, second);
      stream::wait_verdicts(30000);

      for (int i = 0; i < DATA_LANES; i++) begin
        times[i] = jobs[slot(ids[i])].verdict_cycle;
      end
      for (int i = 0; i < DATA_LANES - 2; i++) begin
        for (int j = i + 1; j < DATA_LANES - 1; j++) begin
          if (times[j] < times[i]) begin
            longint earlier;
            earlier = times[j];
            times[j] = times[i];
            times[i] = earlier;
          end
        end
      end
      beats_apart = dma_done_cycle[buffers[1]] - first_done;
    endtask

    // One pass from an empty cache. After reset the slots fill in order
    // and the top page takes slot 0. Two single pages take slots 1 and 2,
    // a reference pair slots 3 and 4, a single page slot 5, and each later
    // pair shares a bank. The pass ends by reading every page again.
    static task automatic cache_pass(longint pages [15], int shift);
      longint times [DATA_LANES];
      longint beats_apart;
      longint base_offset;
      longint requests;

      void'(aged::queue_block(bench::tree_block_in_page(pages[0])));
      void'(aged::queue_block(bench::tree_block_in_page(pages[1])));
      stream::wait_verdicts(20000);

      // Slots 3 and 4 lie in two banks, so this pair gives the end of the
      // second fill without contention, counted from the first answer.
      aged::round(pages[2], pages[3], 0, 1, times, beats_apart);
      for (int i = 1; i < DATA_LANES - 1; i++) begin
        if (times[i] - times[i - 1] != 1) begin
          fail($sformatf("woken lookups with no fill in their bank answered %0d cycles apart",
                         times[i] - times[i - 1]));
        end
      end
      base_offset = times[DATA_LANES - 1] - times[0];
      $display("reference pair: last beats %0d cycles apart, second fill ends %0d cycles after the first answer",
               beats_apart, base_offset);

      void'(aged::queue_block(bench::tree_block_in_page(pages[4])));
      stream::wait_verdicts(20000);

      // The last beat of `second` comes one cycle later from bank to bank,
      // which moves the start of its fill against the woken lookups.
      for (int bank = 3; bank < BANKS; bank++) begin
        round_longest = 0;
        aged::round(pages[2 * bank - 1], pages[2 * bank], int'(base_offset) + bank - 5 + shift, 0, times,
                    beats_apart);
        $display("bank %0d: last beats %0d cycles apart, longest run of refused fill requests %0d",
                 bank, beats_apart, round_longest);
      end

      // Whole blocks on every page, so that a row that a refused or aged
      // fill wrote wrong fails its block. The fifteen pages and the top
      // page fill the sixteen slots, so none may be requested again.
      requests = page_requests;
      foreach (tree_blocks[i]) begin
        void'(aged::queue_block(tree_blocks[i]));
        if (i % 12 == 11) begin
          stream::wait_verdicts(30000);
        end
      end
      stream::wait_verdicts(30000);
      if (page_requests != requests) begin
        fail($sformatf("%0d pages requested again with all sixteen in the cache", page_requests - requests));
      end
      bench::check_counters(0, 0);
    endtask

    static task automatic run();
      longint pages [15];
      longint reversed [15];
      longint used [$];
      int     banks_aged;
      int     banks_contested;
      string  counts;
      string  contested;

      bench::start_bench(1000000.0, 1);
      bench::power_on_reset();
      if (lanes != DATA_LANES) begin
        fail($sformatf("LANES reads %0d in a build with %0d lanes", lanes, DATA_LANES));
      end

      // Every page has blocks on its first eight entries, where the fill
      // starts and the aged grants land, and two more at random.
      for (int i = 0; i < 15; i++) begin
        pages[i] = aged::unused_page(used);
        used.push_back(pages[i]);
        for (longint entry = 0; entry < 8; entry++) begin
          tree_blocks.push_back((pages[i] << 7) | entry);
        end
        tree_blocks.push_back((pages[i] << 7) | longint'(rand_range(8, 63)));
        tree_blocks.push_back((pages[i] << 7) | longint'(rand_range(64, 127)));
        reversed[14 - i] = pages[i];
      end
      // Each block opens with a single beat, so that every page of a round
      // is requested before the first of them has come back.
      source_first_run = 1;
      dma_pick = PICK_RANDOM;
      dma_delay_min = 0;
      dma_delay_max = 20;
      bench::bring_up(2, 128 * 128);
      aged::cache_pass(pages, 0);

      // A core reset empties the cache. The second pass releases every
      // `second` one cycle later than the first, so each bank meets the
      // lookups in both phases of the fill's requests.
      #(clk_period / 3.0);
      bench::core_reset(50.0, 0, 0);
      bench::wait_engine_on();
      aged::cache_pass(reversed, 1);
      $display("functional checks passed");

      banks_aged = 0;
      banks_contested = 0;
      counts = "";
      contested = "";
      for (int bank = 0; bank < BANKS; bank++) begin
        counts = $sformatf("%0s %0d", counts, aged_grants[bank]);
        contested = $sformatf("%0s %0d", contested, contested_grants[bank]);
        banks_aged += aged_grants[bank] > 0;
        banks_contested += contested_grants[bank] > 0;
      end
      $display("fill requests %0d, refused %0d, longest run of refusals %0d", fill_requests, fill_refused,
               longest_refusals);
      $display("aged grants by bank 0 to 7:%0s", counts);
      $display("aged grants against a lookup by bank 0 to 7:%0s", contested);
      if (banks_aged < 2) begin
        fail($sformatf("fills granted after %0d refused requests on %0d banks, at least 2 needed", AGED_REFUSALS,
                       banks_aged));
      end

      // Only a fifth lane can still ask in the fourth cycle.
      if (DATA_LANES >= 5 && banks_contested < 2) begin
        fail($sformatf("aged grants against a waiting lookup on %0d banks, at least 2 needed", banks_contested));
      end
      bench::finish_bench();
    endtask

  endclass

  initial begin
    aged::run();
  end

endmodule
