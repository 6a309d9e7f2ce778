Rev B changes to rtl/, written by make revb-patches from build/txenc/revb_edit
--- a/rtl/txenc.sv
+++ b/rtl/txenc.sv
@@ -221,6 +221,8 @@
   logic [LINES-1:0]            line_skip_set;
   logic [LINES-1:0]            plane;
   logic [LINES-1:0]            pend_clear;
+  logic [LINES-1:0]            pend_done;
+  logic [LINES-1:0]            sync_early_set;
   logic [LINES-1:0]            line_busy;
 
   // BIST signals
@@ -350,7 +352,9 @@
     .plane              (plane),
     .line_busy          (line_busy),
     .pend_clear         (pend_clear),
+    .sync_early_set     (sync_early_set),
     .bist_active        (bist_active),
+    .pend_done          (pend_done),
     .line_en            (line_en),
     .rs_n               (rs_n),
     .rs_r               (rs_r),
@@ -502,8 +506,10 @@
     .st_sync            (st_sync),
     .line_en            (line_en),
     .bist_active        (bist_active),
+    .pend_done          (pend_done),
     .plane              (plane),
     .pend_clear         (pend_clear),
+    .sync_early_set     (sync_early_set),
     .line_busy          (line_busy),
     .strobe_overrun_set (strobe_overrun_set),
     .line_skip_set      (line_skip_set),
--- a/rtl/txenc_regs.sv
+++ b/rtl/txenc_regs.sv
@@ -27,7 +27,9 @@
   input  logic [LINES-1:0]            plane,
   input  logic [LINES-1:0]            line_busy,
   input  logic [LINES-1:0]            pend_clear,
+  input  logic [LINES-1:0]            sync_early_set,
   input  logic                        bist_active,
+  output logic [LINES-1:0]            pend_done,
 
   // Configuration
   output logic [LINES-1:0]            line_en,
@@ -50,7 +52,6 @@
   logic [LINES-1:0] frame_err;
   logic             strobe_overrun;
   logic [LINES-1:0] line_skip;
-  logic [LINES-1:0] pend_done;
   logic [11:0]      tbl_index;
   logic             tbl_sel;
   logic [1:0]       tbl_line;
@@ -266,12 +267,12 @@
     end
   end
 
-  // Reserved STATUS bits [7:4]
-  // Each bit reads a tie cell through kept cells, and its clear decode is kept
-  // unread, so that a metal-only change finds both.
+  // SYNC_EARLY in STATUS bits [7:4]
+  // Each bit is read and cleared through the cells that Rev A kept for it.
   logic             read_status;
   logic [31:0]      read_data;
   logic [LINES-1:0] status_clear_n;
+  logic [LINES-1:0] sync_early;
 
   assign read_status = ~read_addr[5] & (read_addr[2:0] == 3'd2);
   assign read_data[31:4 + LINES] = read_value[31:4 + LINES];
@@ -279,6 +280,7 @@
 
   for (genvar l = 0; l < LINES; l++) begin : gen_hook
     txenc_status_hook u_hook (
+      .flag         (sync_early[l]),
       .read_select  (read_status),
       .read_other   (read_value[4 + l]),
       .read_value   (read_data[4 + l]),
@@ -288,6 +290,21 @@
     );
   end
 
+  // A set wins over a clear in the same cycle, as for the other sticky bits
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_early <= '0;
+    end else begin
+      for (int l = 0; l < LINES; l++) begin
+        if (sync_early_set[l]) begin
+          sync_early[l] <= 1'b1;
+        end else if (!status_clear_n[l]) begin
+          sync_early[l] <= 1'b0;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       creg_rd_ack <= 1'b0;
--- a/rtl/txenc_seq.sv
+++ b/rtl/txenc_seq.sv
@@ -5,8 +5,9 @@
 // except that a skipped line holds its flag until a strobe that it does not skip. During a turn the line's
 // table words go one beat a cycle into the issue register, together with the counts of the chosen plane
 // and the coded mark and data bit count of each pair, which leaves the recursion stage behind it only the
-// extraction. No beat is issued in a cycle with a stall term set, and after the last beat of a line the
-// line-gap term sends one empty beat down the pipeline, which idles the output for one cycle.
+// extraction. No beat is issued in a cycle with a stall term set. In Rev B the line-gap flop is held at 0,
+// so a line's first beat follows the last beat of the line before it, and a sync flag that comes before
+// the line's pending table is complete (PEND_DONE low) is applied without the swap and reported.
 module txenc_seq
   import txenc_pkg::*;
 #(
@@ -25,8 +26,10 @@
   // register file
   input  logic [LINES-1:0]                             line_en,
   input  logic                                         bist_active,
+  input  logic [LINES-1:0]                             pend_done,
   output logic [LINES-1:0]                             plane,
   output logic [LINES-1:0]                             pend_clear,
+  output logic [LINES-1:0]                             sync_early_set,
   output logic [LINES-1:0]                             line_busy,
   output logic                                         strobe_overrun_set,
   output logic [LINES-1:0]                             line_skip_set,
@@ -124,6 +127,13 @@
   assign apply = (sync_q | held) & ~skip;
   assign flip = start ? apply : '0;
 
+  // A flag is judged against PEND_DONE when it is applied. Without a complete
+  // pending table the swap is withheld, and SYNC_EARLY is set instead.
+  logic [LINES-1:0] swap_allowed;
+
+  assign swap_allowed = flip & pend_done;
+  assign sync_early_set = flip & ~pend_done;
+
   // Sync flags held by skipped lines
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -213,9 +223,8 @@
   assign {head_term, head_last, head_tvalid, head_cnt, head_order} = slot_word[cur_line][0];
 
   // Stall equation
-  // line_gap is a flop that only this OR and the gap issue read, so the gap can be dropped by tying its
-  // input low in metal. The gap goes down the pipeline as an empty beat, which the output turns into one
-  // idle cycle, so back-pressure at the line switch cannot close it up.
+  // Rev B ties the input of the line_gap flop low, so the term and the empty gap beat never occur. The
+  // flop stays, because the change is made in metal on the Rev A layout.
   logic table_empty;
   logic stall;
   logic gap_issue;
@@ -289,16 +298,16 @@
       pending <= run;
       cur_line <= lowest_line(run);
       turn_first <= 1'b1;
-      swap_mask <= flip;
-      plane <= plane ^ flip;
-      line_gap <= line_gap & ~gap_issue;
+      swap_mask <= swap_allowed;
+      plane <= plane ^ swap_allowed;
+      line_gap <= 1'b0;
     end else begin
       pending <= todo_next;
       if (issue && last_beat) begin
         cur_line <= lowest_line(todo_next);
       end
       turn_first <= (issue & last_beat) | (turn_first & ~issue);
-      line_gap <= (issue & last_beat) | (line_gap & ~gap_issue);
+      line_gap <= 1'b0;
     end
   end
 
--- a/rtl/txenc_status_hook.sv
+++ b/rtl/txenc_status_hook.sv
@@ -1,9 +1,8 @@
-// Reserved STATUS bit of one line, held for a metal-only change
-// The bit reads a tie cell through its own read-mux cell, and its
-// write-one-to-clear decode is built but unread. Synthesis and layout keep the
-// three cells, so that the later change only rewires them to a spare flop.
+// STATUS bit SYNC_EARLY of one line: its read-mux cell and its
+// write-one-to-clear decode, the cells that Rev A kept for the flag.
 
 module txenc_status_hook (
+  input  logic flag,
   input  logic read_select,
   input  logic read_other,
   output logic read_value,
@@ -12,13 +11,6 @@
   output logic clear_n
 );
 
-  logic flag;
-
-  (* keep *)
-  sg13g2_tielo u_tie (
-    .L_LO (flag)
-  );
-
   // Read-mux input, ORed into the read data bit
   (* keep *)
   sg13g2_a21o_1 u_read (
