diff -ru a/rtl/bicm.sv b/rtl/bicm.sv
--- a/rtl/bicm.sv
+++ b/rtl/bicm.sv
@@ -28,7 +28,7 @@
   input  logic        e_cell_tready,
   output logic        e_cell_tlast,
   output logic [15:0] e_cell_tuser,
-  input  logic        e_pause,  // refresh pause, unused in this revision
+  input  logic        e_pause,  // refresh pause
 
   // FRAME-START STROBES (NORTH)
   input  logic [3:0]  fs_strobe,
@@ -98,6 +98,18 @@
     .rst_out_n (rst_cfg_sync_n)
   );
 
+  // REFRESH PAUSE
+  // The registered pause holds cell_advance and entry_advance and nothing else.
+  logic pause_pin;
+
+  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
+    if (!rst_core_sync_n) begin
+      pause_pin <= 1'b0;
+    end else begin
+      pause_pin <= e_pause;
+    end
+  end
+
   // SRAM TEST HOLD
   // Every chip select is held inactive in test mode, so scan shift never disturbs a macro.
   logic sram_off;
@@ -297,6 +309,7 @@
     .clk         (clk_core),
     .rst_n       (rst_core_sync_n),
     .sram_off    (sram_off),
+    .pause       (pause_pin),
     .cw_start    (cw_start),
     .cw_desc     (cw_desc),
     .cw_words    (cw_words),
@@ -347,6 +360,7 @@
     .rst_n         (rst_core_sync_n),
     .rst_async_n   (rst_core_async_n),
     .sram_off      (sram_off),
+    .pause         (pause_pin),
     .cell_valid    (cell_valid),
     .cell_ready    (cell_ready),
     .cell_first    (cell_first),
diff -ru a/rtl/bicm_cil.sv b/rtl/bicm_cil.sv
--- a/rtl/bicm_cil.sv
+++ b/rtl/bicm_cil.sv
@@ -8,6 +8,7 @@
   input  logic        rst_n,
   input  logic        rst_async_n,
   input  logic        sram_off,
+  input  logic        pause,          // registered refresh pause
 
   // CELLS IN
   input  logic        cell_valid,
@@ -54,6 +55,7 @@
   bicm_cil_writer #(.NUM_PIPES(NUM_PIPES)) u_writer (
     .clk                (clk),
     .rst_n              (rst_n),
+    .pause              (pause),
     .cell_valid         (cell_valid),
     .cell_advance       (cell_advance),
     .cell_first         (cell_first),
diff -ru a/rtl/bicm_cil_writer.sv b/rtl/bicm_cil_writer.sv
--- a/rtl/bicm_cil_writer.sv
+++ b/rtl/bicm_cil_writer.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             pause,          // registered refresh pause
 
   // CELLS
   input  logic             cell_valid,
@@ -56,12 +57,12 @@
   } op_t;
 
   // INTAKE
-  // Only the second write of a straddling cell holds intake. It completes the cell already issued, so it
-  // goes ahead whatever cell_advance does.
+  // The second write of a straddling cell and the refresh pause hold intake. The second write completes
+  // the cell already issued, so it goes ahead whatever cell_advance does.
   logic take;
   logic second_pending;
 
-  assign cell_advance = !second_pending;
+  assign cell_advance = !second_pending && !pause;
   assign take = cell_valid && cell_advance;
   assign block_start = take && cell_first;
 
diff -ru a/rtl/bicm_ldpc.sv b/rtl/bicm_ldpc.sv
--- a/rtl/bicm_ldpc.sv
+++ b/rtl/bicm_ldpc.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        sram_off,
+  input  logic        pause,          // registered refresh pause
 
   // BCH CODEWORD PROGRESS
   input  logic        cw_start,
@@ -112,7 +113,8 @@
   logic        window_last;
   logic        entry_valid_next;
   logic        active_full_next;
-  logic        entry_advance;         // entry_valid && active_full, the net the pause revision gates
+  logic        entry_advance;         // entry_valid && active_full
+  logic        window_issue;          // entry_advance after the pause gate
   logic        table_issued;
 
   logic        read_csb;
@@ -371,7 +373,7 @@
 
   // GROUP REGISTER
   // The active half rotates by one window per issue and is back in place after each entry.
-  assign group_release = entry_advance && window_last && entry_group_end;
+  assign group_release = window_issue && window_last && entry_group_end;
   assign group_transfer = staging_full && (!active_full || group_release);
 
   always_comb begin
@@ -396,7 +398,7 @@
   always_ff @(posedge clk) begin
     if (group_transfer) begin
       group_active <= group_staging[359:0];
-    end else if (entry_advance) begin
+    end else if (window_issue) begin
       group_active <= {group_active[23:0], group_active[359:24]};
     end
   end
@@ -412,11 +414,13 @@
   );
 
   // ISSUE STAGE
-  // Every state change of the issue stage waits for entry_advance, so holding it low only delays.
-  // It comes straight from its own flop so that synthesis cannot rebuild it from entry_valid and
-  // active_full elsewhere, and gating this one net stops every part of the stage.
+  // Every state change of the issue stage waits for window_issue, so holding it low only delays.
+  // entry_advance comes straight from its own flop so that synthesis cannot rebuild it from entry_valid
+  // and active_full elsewhere, and the pause gate after it stops every part of the stage. The pause
+  // holds only window 0, so an entry already begun is issued to its end.
   assign window_last = (window_count == 4'd14);
-  assign entry_load = entry_first || (entry_advance && window_last && !entry_table_end);
+  assign window_issue = entry_advance && !(pause && (window_count == 4'd0));
+  assign entry_load = entry_first || (window_issue && window_last && !entry_table_end);
 
   always_comb begin
     entry_valid_next = entry_valid;
@@ -424,7 +428,7 @@
       entry_valid_next = 1'b0;
     end else if (entry_load) begin
       entry_valid_next = 1'b1;
-    end else if (entry_advance && window_last && entry_table_end) begin
+    end else if (window_issue && window_last && entry_table_end) begin
       entry_valid_next = 1'b0;
     end
   end
@@ -456,10 +460,10 @@
       if (entry_load) begin
         rom_address <= rom_address + 10'd1;
         word_index <= rom_word;
-      end else if (entry_advance) begin
+      end else if (window_issue) begin
         word_index <= (word_index == 4'd14) ? 4'd0 : word_index + 4'd1;
       end
-      if (entry_advance) begin
+      if (window_issue) begin
         window_count <= window_last ? 4'd0 : window_count + 4'd1;
         if (window_last && entry_table_end) begin
           table_issued <= 1'b1;
@@ -487,15 +491,15 @@
       issue_pass1 <= 1'b0;
       issue_pass2 <= 1'b0;
     end else begin
-      read_csb <= !(entry_advance || stair_issue);
-      issue_accumulate <= entry_advance;
+      read_csb <= !(window_issue || stair_issue);
+      issue_accumulate <= window_issue;
       issue_pass1 <= stair_issue && (phase == PHASE_PASS1);
       issue_pass2 <= stair_issue && (phase == PHASE_PASS2);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (entry_advance) begin
+    if (window_issue) begin
       read_address_e <= {1'b0, entry_row, word_index[3:1] + {2'd0, word_index[0]}};
       read_address_o <= {1'b0, entry_row, word_index[3:1]};
       issue_window <= group_active[23:0];
