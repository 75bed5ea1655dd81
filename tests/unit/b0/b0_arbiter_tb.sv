// Unit test of the B0 bank arbiter
module b0_arbiter_tb;
  import htv_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                       lookup_request = 1'b0;
  logic [2:0]                 lookup_bank = '0;
  logic [7:0]                 lookup_row = '0;
  logic                       lookup_grant;
  logic                       fill_request = 1'b0;
  logic [2:0]                 fill_bank = '0;
  logic [7:0]                 fill_row = '0;
  logic                       fill_grant;
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0][7:0]      bank_address;

  htv_bank_arbiter dut (.*);

  always #0.625 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  string test_name = "";

  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

  task automatic fail(string message);
    $display("ERROR %0d %s: %s", cycle, test_name, message);
    errors++;
  endtask

  // reference: cycles the fill has lost at each bank
  int lost [BANKS];
  logic expect_fill;
  logic expect_lookup;

  always_comb begin
    expect_fill = fill_request && (!(lookup_request && lookup_bank == fill_bank) || lost[fill_bank] == 3);
    expect_lookup = lookup_request && !(expect_fill && lookup_bank == fill_bank);
  end

  // expected outputs for the cycle after each edge
  logic             want_fill = 1'b0;
  logic             want_lookup = 1'b0;
  logic [BANKS-1:0] want_enable = '0;
  logic [BANKS-1:0] want_write = '0;
  logic [2:0]       want_fill_bank;
  logic [2:0]       want_lookup_bank;
  logic [7:0]       want_fill_row;
  logic [7:0]       want_lookup_row;
  int               want_lost;
  bit               checking = 1'b0;

  // Requests change on the falling edge and are sampled on the rising one,
  // where the model takes the same decision as the arbiter and keeps it for
  // the cycle that follows.
  always @(posedge clk) begin
    cycle++;
    want_fill <= !rst && expect_fill;
    want_lookup <= !rst && expect_lookup;
    want_enable <= '0;
    want_write <= '0;
    if (!rst && expect_fill) begin
      want_enable[fill_bank] <= 1'b1;
      want_write[fill_bank] <= 1'b1;
    end
    if (!rst && expect_lookup) begin
      want_enable[lookup_bank] <= 1'b1;
    end
    want_fill_bank <= fill_bank;
    want_lookup_bank <= lookup_bank;
    want_fill_row <= fill_row;
    want_lookup_row <= lookup_row;
    want_lost <= lost[fill_bank];
    checking <= !rst;

    for (int k = 0; k < BANKS; k++) begin
      if (rst || !(fill_request && fill_bank == k) || expect_fill) begin
        lost[k] <= 0;
      end else begin
        lost[k] <= lost[k] + 1;
      end
    end
  end

  // Every output comes from a flop, so the falling edge sees them settled
  // whatever the requests for the next cycle are.
  always @(negedge clk) begin
    if (checking) begin
      if (fill_grant !== want_fill) begin
        fail($sformatf("fill_grant %b, expected %b at bank %0d after %0d lost", fill_grant, want_fill, want_fill_bank, want_lost));
      end
      if (lookup_grant !== want_lookup) begin
        fail($sformatf("lookup_grant %b, expected %b at bank %0d", lookup_grant, want_lookup, want_lookup_bank));
      end
      if (bank_enable !== want_enable || bank_write !== want_write) begin
        fail($sformatf("banks enabled %b writing %b, expected %b and %b", bank_enable, bank_write, want_enable, want_write));
      end
      if (want_fill && bank_address[want_fill_bank] !== want_fill_row) begin
        fail($sformatf("bank %0d address %h, expected fill row %h", want_fill_bank, bank_address[want_fill_bank], want_fill_row));
      end
      if (want_lookup && bank_address[want_lookup_bank] !== want_lookup_row) begin
        fail($sformatf("bank %0d address %h, expected lookup row %h", want_lookup_bank, bank_address[want_lookup_bank], want_lookup_row));
      end
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic idle();
    lookup_request = 1'b0;
    fill_request = 1'b0;
    step(2);
  endtask

  task automatic request_lookup(int bank, int row);
    lookup_request = 1'b1;
    lookup_bank = 3'(bank);
    lookup_row = 8'(row);
  endtask

  task automatic request_fill(int bank, int row);
    fill_request = 1'b1;
    fill_bank = 3'(bank);
    fill_row = 8'(row);
  endtask

  // Ask for a fill against a lookup at one bank in every cycle and return
  // the request, counted from 1, whose grant came back in the next cycle.
  task automatic contend(int bank, int cycles, output int granted_in);
    granted_in = 0;
    for (int n = 1; n <= cycles; n++) begin
      request_lookup(bank, $urandom_range(255));
      request_fill(bank, $urandom_range(255));
      step();
      if (granted_in == 0 && fill_grant) begin
        granted_in = n;
      end
    end
  endtask

  // lookup priority
  task automatic test_priority();
    test_name = "priority";
    for (int bank = 0; bank < BANKS; bank++) begin
      request_lookup(bank, 8'h10 + bank);
      request_fill(bank, 8'h80 + bank);
      step();
      if (fill_grant || !lookup_grant) begin
        fail($sformatf("bank %0d: a fresh fill took the bank from a lookup", bank));
      end
      if (bank_write[bank] || bank_address[bank] != 8'h10 + bank) begin
        fail($sformatf("bank %0d: the lookup's read did not reach the bank", bank));
      end
      idle();

      // without a lookup at its bank the fill goes at once
      request_lookup((bank + 1) % BANKS, 8'h20);
      request_fill(bank, 8'h90);
      step();
      if (!fill_grant || !lookup_grant) begin
        fail($sformatf("bank %0d: a fill and a lookup at different banks were not both granted", bank));
      end
      idle();

      // the grants belong to the cycle after the request, never to the request's own
      request_lookup(bank, 8'h30);
      #0.3;
      if (lookup_grant || bank_enable != '0) begin
        fail($sformatf("bank %0d: granted in the cycle of the request", bank));
      end
      step();
      lookup_request = 1'b0;
      #0.3;
      if (!lookup_grant || !bank_enable[bank]) begin
        fail($sformatf("bank %0d: grant dropped when the request fell", bank));
      end
      idle();
    end
  endtask

  // the fill goes in its fourth cycle against a steady lookup
  task automatic test_fourth();
    test_name = "fourth";
    for (int bank = 0; bank < BANKS; bank++) begin
      int granted_in;
      contend(bank, 6, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: fill granted in cycle %0d of its wait, expected 4", bank, granted_in));
      end
      idle();
    end
  endtask

  // age counter resets
  task automatic test_reset();
    int granted_in;
    test_name = "reset";

    // after a grant the next fill waits its full three cycles again
    for (int bank = 0; bank < BANKS; bank++) begin
      contend(bank, 4, granted_in);
      contend(bank, 4, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: second fill granted in cycle %0d, expected 4", bank, granted_in));
      end
      idle();
    end

    // a fill that drops its request starts again from zero
    for (int bank = 0; bank < BANKS; bank++) begin
      contend(bank, 2, granted_in);
      fill_request = 1'b0;
      step();
      contend(bank, 4, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: fill after a gap granted in cycle %0d, expected 4", bank, granted_in));
      end
      idle();
    end

    // a cycle without a lookup grants the fill and clears its age
    for (int bank = 0; bank < BANKS; bank++) begin
      contend(bank, 2, granted_in);
      lookup_request = 1'b0;
      step();
      if (!fill_grant) begin
        fail($sformatf("bank %0d: fill without a lookup not granted", bank));
      end
      contend(bank, 4, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: fill after a free cycle granted in cycle %0d, expected 4", bank, granted_in));
      end
      idle();
    end

    // rst clears every count
    for (int bank = 0; bank < BANKS; bank++) begin
      contend(bank, 3, granted_in);
      rst = 1'b1;
      step();
      rst = 1'b0;
      contend(bank, 4, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: fill after rst granted in cycle %0d, expected 4", bank, granted_in));
      end
      idle();
    end
  endtask

  // counters are per bank
  task automatic test_banks();
    int granted_in;
    test_name = "banks";

    // a fill that moves to another bank has not waited there
    for (int bank = 0; bank < BANKS; bank++) begin
      int other;
      other = (bank + 3) % BANKS;
      contend(bank, 3, granted_in);
      contend(other, 4, granted_in);
      if (granted_in != 4) begin
        fail($sformatf("bank %0d: fill moved from bank %0d granted in cycle %0d, expected 4", other, bank, granted_in));
      end
      idle();
    end

    // an age at one bank does not grant a fill at another
    for (int bank = 0; bank < BANKS; bank++) begin
      int other;
      other = (bank + 5) % BANKS;
      contend(bank, 3, granted_in);
      request_lookup(other, 8'h33);
      request_fill(other, 8'h44);
      step();
      if (fill_grant) begin
        fail($sformatf("bank %0d: fill granted by the age of bank %0d", other, bank));
      end
      idle();
    end
  endtask

  // A requester that lost asks again in the next cycle, as the fill engine
  // and the cache's access stage do, and the model checks every cycle.
  task automatic test_random();
    int fill_lost;
    int lookup_lost;
    test_name = "random";
    fill_lost = 0;
    lookup_lost = 0;
    for (int n = 0; n < 20000; n++) begin
      if (fill_lost == 0) begin
        if ($urandom_range(3) != 0) begin
          request_fill($urandom_range(BANKS - 1), $urandom_range(255));
        end else begin
          fill_request = 1'b0;
        end
      end
      if (lookup_lost == 0) begin
        if ($urandom_range(4) == 0) begin
          lookup_request = 1'b0;
        end else if ($urandom_range(2) == 0) begin
          request_lookup($urandom_range(BANKS - 1), $urandom_range(255));
        end else begin
          request_lookup(fill_bank, $urandom_range(255));
        end
      end

      step();
      fill_lost = fill_request && !fill_grant ? fill_lost + 1 : 0;
      lookup_lost = lookup_request && !lookup_grant ? lookup_lost + 1 : 0;
      if (fill_lost > 3) begin
        fail($sformatf("fill lost %0d cycles in a row", fill_lost));
      end
      if (lookup_lost > 1) begin
        fail($sformatf("lookup lost %0d cycles in a row", lookup_lost));
      end
    end
    idle();
  endtask

  initial begin
    int seed;
    string test;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end

    step(3);
    rst = 1'b0;
    step();

    case (test)
      "priority": test_priority();
      "fourth": test_fourth();
      "reset": test_reset();
      "banks": test_banks();
      "random": test_random();
      default: begin
        test_priority();
        test_fourth();
        test_reset();
        test_banks();
        test_random();
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
