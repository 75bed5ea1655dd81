B0 bank arbiter: the lookup read wins its bank, and a fill write that has
lost three cycles in a row takes it in the fourth, counted by a two-bit age
counter per bank. Ports are unchanged.

--- a/rtl/htv_bank_arbiter.sv
+++ b/rtl/htv_bank_arbiter.sv
@@ -3,7 +3,6 @@
 module htv_bank_arbiter
   import htv_pkg::*;
 (
-  // clk and rst serve the age counters of B0, and the A0 choice leaves them unused
   input  logic                       clk,
   input  logic                       rst,
 
@@ -22,22 +21,33 @@
   output logic [BANKS-1:0][7:0]      bank_address
 );
 
-  logic [BANKS-1:0] lookup_want;
-  logic [BANKS-1:0] fill_want;
-  logic [BANKS-1:0] lookup_win;
-  logic [BANKS-1:0] fill_win;
+  logic [BANKS-1:0]      lookup_want;
+  logic [BANKS-1:0]      fill_want;
+  logic [BANKS-1:0]      lookup_win;
+  logic [BANKS-1:0]      fill_win;
+  logic [BANKS-1:0][1:0] fill_age;
 
   for (genvar k = 0; k < BANKS; k++) begin : g_bank
     assign lookup_want[k] = lookup_request & (lookup_bank == k);
     assign fill_want[k] = fill_request & (fill_bank == k);
 
-    // A0: the fill write always wins its bank
-    assign fill_win[k] = fill_want[k];
+    // B0: the lookup wins, and a fill that has lost three cycles in a row goes
+    assign fill_win[k] = fill_want[k] & (~lookup_want[k] | (fill_age[k] == 2'd3));
     assign lookup_win[k] = lookup_want[k] & ~fill_win[k];
 
     assign bank_enable[k] = fill_win[k] | lookup_win[k];
     assign bank_write[k] = fill_win[k];
     assign bank_address[k] = fill_win[k] ? fill_row : lookup_row;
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
 
   assign lookup_grant = |lookup_win;
