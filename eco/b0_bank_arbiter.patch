B0 bank arbiter: the lookup read wins its bank, and a fill write that has
lost three cycles in a row takes it in the fourth, counted by a two-bit age
counter per bank. Ports and the registered grants are unchanged.

--- a/rtl/htv_bank_arbiter.sv
+++ b/rtl/htv_bank_arbiter.sv
@@ -33,14 +33,25 @@
   logic [BANKS-1:0] fill_won;
   logic [7:0]       lookup_row_won;
   logic [7:0]       fill_row_won;
+  logic [BANKS-1:0][1:0] fill_age;
 
   for (genvar k = 0; k < BANKS; k++) begin : g_bank
     assign lookup_want[k] = lookup_request & (lookup_bank == k);
     assign fill_want[k] = fill_request & (fill_bank == k);
 
-    // A0: the fill write always wins its bank
-    assign fill_win[k] = fill_want[k];
+    // B0: the lookup wins, and a fill that has lost three cycles in a row goes
+    assign fill_win[k] = fill_want[k] & (~lookup_want[k] | (fill_age[k] == 2'd3));
     assign lookup_win[k] = lookup_want[k] & ~fill_win[k];
+
+    // Age of a waiting fill. At 3 the fill wins and the count clears, so it
+    // needs no saturation.
+    always_ff @(posedge clk) begin
+      if (rst || !fill_want[k] || fill_win[k]) begin
+        fill_age[k] <= 2'd0;
+      end else begin
+        fill_age[k] <= fill_age[k] + 2'd1;
+      end
+    end
   end
 
   // choice for the next cycle
