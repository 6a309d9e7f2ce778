Release 1.0's RTL to rtl/: the chunk grant only to lines that offer a chunk (design review finding 24). make applies it in reverse to a copy of rtl/ to rebuild release 1.0's RTL, the base of the layout; written by diff -u
--- a/rtl/txenc_bitx.sv
+++ b/rtl/txenc_bitx.sv
@@ -120,7 +120,7 @@
     grant_line_next = grant_line;
     for (int p = LINES - 1; p >= 0; p--) begin
       line = active_line + LINE_W'(p);
-      if (room[line]) begin
+      if (room[line] && ck_valid[line]) begin
         grant_next = '0;
         grant_next[line] = 1'b1;
         grant_line_next = line;
