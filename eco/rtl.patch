diff -ruN a/rtl/bpu_backend.sv b/rtl/bpu_backend.sv
--- a/rtl/bpu_backend.sv
+++ b/rtl/bpu_backend.sv
@@ -12,6 +12,7 @@
   input  logic               rst,
   input  logic               ready,
   input  logic               test_enable,
+  input  logic               frozen,
   input  logic               ex0_valid,
   input  logic [8:0]         ex0_tag,
   input  logic               ex0_taken,
@@ -113,7 +114,7 @@
 
   // The pointer is cleared even when block k has already committed and left
   // the queue; only the exit-dropped mark needs k's entry.
-  assign badway_clear = badway_valid && ready && !flush_now && !redirect_valid;
+  assign badway_clear = badway_valid && ready && !flush_now && !redirect_valid && !frozen;
   assign head_next = flush_now ? 6'd0 : commit_now ? next_index(head) : head;
 
   always_ff @(posedge clk) begin
@@ -427,6 +428,7 @@
   bpu_be_commit u_commit (
     .clk            (clk),
     .rst            (rst),
+    .frozen         (frozen),
     .commit_now     (commit_now),
     .commit_index   (head),
     .payload        (commit_payload),
diff -ruN a/rtl/bpu_be_commit.sv b/rtl/bpu_be_commit.sv
--- a/rtl/bpu_be_commit.sv
+++ b/rtl/bpu_be_commit.sv
@@ -6,6 +6,7 @@
 module bpu_be_commit (
   input  logic        clk,
   input  logic        rst,
+  input  logic        frozen,
   input  logic        commit_now,
   input  logic [5:0]  commit_index,
   input  logic [63:0] payload,
@@ -135,11 +136,13 @@
   logic [1:0]  train_last_hysteresis;
   logic        train_last_taken;
 
+  // A commit in code 3 trains nothing, but it still becomes the last block
+  // and clears a refetch link, so no rewrite is left for a later commit.
   always_ff @(posedge clk) begin
     if (rst) begin
       train_valid <= 1'b0;
     end else begin
-      train_valid <= commit_now;
+      train_valid <= commit_now && !frozen;
     end
   end
 
diff -ruN a/rtl/bpu_core.sv b/rtl/bpu_core.sv
--- a/rtl/bpu_core.sv
+++ b/rtl/bpu_core.sv
@@ -44,6 +44,7 @@
   output logic [7:0]  dec_taken_mask,
 
   input  logic [2:0]  mode,
+  input  logic        frozen,
   output logic        idle,
 
   output logic [10:0]        mem_rd_en,
@@ -114,6 +115,7 @@
     .rst             (rst),
     .ready           (ready_q),
     .mode            (mode),
+    .frozen          (frozen),
     .ic_ptr_valid    (ic_ptr_valid),
     .ic_ptr_kind     (ic_ptr_kind),
     .ic_ptr_addr     (ic_ptr_addr),
@@ -170,6 +172,7 @@
     .rst                (rst),
     .ready              (ready_q),
     .test_enable        (test_enable),
+    .frozen             (frozen),
     .ex0_valid          (ex0_valid),
     .ex0_tag            (ex0_tag),
     .ex0_taken          (ex0_taken),
diff -ruN a/rtl/bpu_fe_blocks.sv b/rtl/bpu_fe_blocks.sv
--- a/rtl/bpu_fe_blocks.sv
+++ b/rtl/bpu_fe_blocks.sv
@@ -10,6 +10,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        ready,
+  input  logic        frozen,
 
   input  logic        ic_rsp_valid,
   input  logic        ic_rsp_badway,
@@ -174,7 +175,8 @@
   logic [8:0]  local_counter_index;
   logic [9:0]  global_counter_index;
 
-  assign f1_local_history = older_hit ? older_history : table_history;
+  // Frozen tables give every instance of a block its history from the macro.
+  assign f1_local_history = older_hit && !frozen ? older_history : table_history;
   assign local_counter_index = local_fold(f1_local_history);
   assign global_counter_index = global_hash(f1_history_q, f1_sf_q);
 
diff -ruN a/rtl/bpu_fe_lht.sv b/rtl/bpu_fe_lht.sv
--- a/rtl/bpu_fe_lht.sv
+++ b/rtl/bpu_fe_lht.sv
@@ -7,6 +7,7 @@
 module bpu_fe_lht (
   input  logic        clk,
   input  logic        rst,
+  input  logic        frozen,
 
   input  logic        read_now,
   input  logic        read_on_take,
@@ -127,7 +128,7 @@
   logic [1:0]  place;
   logic [1:0]  vacant;
 
-  assign new_valid = repair_valid | speculative_valid;
+  assign new_valid = (repair_valid | speculative_valid) & ~frozen;
   assign new_index = repair_valid ? repair_index : {speculative_sf, speculative_way0};
   assign new_history = repair_valid ? repair_history : speculative_history;
 
diff -ruN a/rtl/bpu_frontend.sv b/rtl/bpu_frontend.sv
--- a/rtl/bpu_frontend.sv
+++ b/rtl/bpu_frontend.sv
@@ -6,6 +6,7 @@
   input  logic        rst,
   input  logic        ready,
   input  logic [2:0]  mode,
+  input  logic        frozen,
 
   output logic        ic_ptr_valid,
   output logic [1:0]  ic_ptr_kind,
@@ -159,6 +160,7 @@
     .clk                  (clk),
     .rst                  (rst),
     .ready                (ready),
+    .frozen               (frozen),
     .ic_rsp_valid         (ic_rsp_valid),
     .ic_rsp_badway        (ic_rsp_badway),
     .ic_rsp_addr          (ic_rsp_addr),
@@ -212,6 +214,7 @@
   bpu_fe_lht u_lht (
     .clk                (clk),
     .rst                (rst),
+    .frozen             (frozen),
     .read_now           (read_now),
     .read_on_take       (read_on_take),
     .read_stall         (ic_stall),
diff -ruN a/rtl/bpu_mode_port.sv b/rtl/bpu_mode_port.sv
--- a/rtl/bpu_mode_port.sv
+++ b/rtl/bpu_mode_port.sv
@@ -8,6 +8,7 @@
   input  logic [MODE_BITS-1:0] ring_mode,
   input  logic                 idle,
   output logic [MODE_BITS-1:0] mode,
+  output logic                 frozen,
   output logic                 acknowledge
 );
 
@@ -34,4 +35,7 @@
     end
   end
 
+  // chooser code 3 freezes every table
+  assign frozen = mode[2] & mode[1];
+
 endmodule
diff -ruN a/rtl/keelung_bpu.sv b/rtl/keelung_bpu.sv
--- a/rtl/keelung_bpu.sv
+++ b/rtl/keelung_bpu.sv
@@ -69,6 +69,7 @@
   logic                             core_idle;
   logic                             core_idle_q;
   logic [MODE_BITS-1:0]             core_mode;
+  logic                             core_frozen;
   logic                             mode_acknowledge;
   logic                             ring_mode_request;
   logic [MODE_BITS-1:0]             ring_mode;
@@ -136,6 +137,7 @@
     .ring_mode  (ring_mode),
     .idle       (core_idle),
     .mode       (core_mode),
+    .frozen     (core_frozen),
     .acknowledge(mode_acknowledge)
   );
 
@@ -178,6 +180,7 @@
     .dec_tag            (dec_tag),
     .dec_taken_mask     (dec_taken_mask),
     .mode               (core_mode),
+    .frozen             (core_frozen),
     .idle               (core_idle),
     .mem_rd_en          (mem_rd_en),
     .mem_rd_addr        (mem_rd_addr),
