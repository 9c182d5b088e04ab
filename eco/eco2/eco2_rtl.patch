ECO 2 (release 2.1), RTL: the source hub and local flag of the armed stamp,
read in ARM_HI bits 19:16 and 20, a source kept with the held stamp, and ID
0x54525502 (doc/interface.rst sections 6.3, 7.3 and 11). Applied by
make eco-sources ECO=eco2 to a copy of rtl/ under build/eco2.

diff -ru a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -37,6 +37,8 @@
     input  logic                pwr_lost,
     input  logic                armed,
     input  logic [47:0]         arm_stamp,
+    input  logic [3:0]          arm_source,
+    input  logic                arm_local,
     input  logic [1:0]          epoch,
     input  logic [47:0]         ts_now,
 
@@ -85,7 +87,7 @@
     localparam int          WORDS      = 8 * NUM_TRIGGERS;
     localparam int          LOOP_WORDS = WORDS + 2;
     localparam logic [5:0]  LAST_INDEX = 6'(LOOP_WORDS - 1);
-    localparam logic [31:0] ID_VALUE   = 32'h5452_5501;
+    localparam logic [31:0] ID_VALUE   = 32'h5452_5502;
     localparam logic [5:0] ADDR_ENABLE = 6'h20;
     localparam logic [5:0] ADDR_POST   = 6'h21;
 
@@ -201,7 +203,7 @@
                 5'h05:   read_value[15:0]  = {st_late, drain_aborted, drain_done, draining, armed,
                                                 st_state[3], st_state[2], st_state[1], st_state[0]};
                 5'h06:   read_value        = arm_stamp[31:0];
-                5'h07:   read_value[15:0]  = arm_stamp[47:32];
+                5'h07:   read_value[20:0]  = {arm_local, arm_source, arm_stamp[47:32]};
                 5'h08:   read_value[2:0]   = link_copies;
                 5'h09:   read_value[15:0]  = link_delay;
                 5'h0A:   read_value        = '0;
diff -ru a/rtl/top/reg_ring.sv b/rtl/top/reg_ring.sv
--- a/rtl/top/reg_ring.sv
+++ b/rtl/top/reg_ring.sv
@@ -35,6 +35,8 @@
     input  logic             pwr_lost,
     input  logic             armed,
     input  logic [47:0]      arm_stamp,
+    input  logic [3:0]       arm_source,
+    input  logic             arm_local,
     input  logic [1:0]       epoch,
     input  logic [47:0]      ts_now,
 
@@ -174,6 +176,8 @@
         .pwr_lost           (pwr_lost),
         .armed              (armed),
         .arm_stamp          (arm_stamp),
+        .arm_source         (arm_source),
+        .arm_local          (arm_local),
         .epoch              (epoch),
         .ts_now             (ts_now),
         .crc_errors         (crc_errors),
diff -ru a/rtl/top/trig_seq.sv b/rtl/top/trig_seq.sv
--- a/rtl/top/trig_seq.sv
+++ b/rtl/top/trig_seq.sv
@@ -21,6 +21,8 @@
     output logic            pwr_lost,
     output logic            armed,
     output logic [47:0]     arm_stamp,
+    output logic [3:0]      arm_source,
+    output logic            arm_local,
     output logic [1:0]      epoch,
     output logic [47:0]     ts_now,
     output logic [15:0]     link_returns,
@@ -124,6 +126,12 @@
     logic [15:0] link_returns_q;
     logic        held_q;
     logic [47:0] held_stamp_q;
+    logic [3:0]  held_source_q;
+
+    logic        op_released;
+    logic [3:0]  op_source;
+    logic [3:0]  arm_source_q;
+    logic        arm_local_q;
 
     logic        forward_q;
     logic [55:0] forward_message_q;
@@ -338,6 +346,8 @@
 
     assign armed       = armed_q;
     assign arm_stamp   = arm_stamp_q;
+    assign arm_source  = arm_source_q;
+    assign arm_local   = arm_local_q;
     assign trg_arm     = trg_arm_q;
     assign trg_stamp   = trg_stamp_q;
     assign ctl_restart = ctl_restart_q;
@@ -360,6 +370,40 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Source of the armed stamp
+    // ------------------------------------------------------------------------
+
+    // A held stamp keeps the source of the message it came from, and is
+    // replaced together with it. A candidate that was not received, and so is
+    // not forwarded, is a released held stamp.
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            held_source_q <= '0;
+        end else if (!clear && !apply && op_valid_q && op_hold_q
+                     && (!held_q || op_stamp_q < held_stamp_q)) begin
+            held_source_q <= op_message_q[51:48];
+        end
+    end
+
+    assign op_released = op_candidate_q && !op_forward_q;
+    assign op_source   = op_released ? held_source_q : op_message_q[51:48];
+
+    // The source and the local flag change whenever the armed stamp does, and
+    // are cleared with it. A local arm takes the hub's number at that cycle.
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            arm_source_q <= '0;
+            arm_local_q  <= 1'b0;
+        end else if (clear) begin
+            arm_source_q <= '0;
+            arm_local_q  <= 1'b0;
+        end else if (arm_now) begin
+            arm_source_q <= local_wins ? hub_id : op_source;
+            arm_local_q  <= local_wins;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Forwarding and returns
     // ------------------------------------------------------------------------
diff -ru a/rtl/top/tru_top.sv b/rtl/top/tru_top.sv
--- a/rtl/top/tru_top.sv
+++ b/rtl/top/tru_top.sv
@@ -81,6 +81,8 @@
     logic             pwr_lost;
     logic             armed;
     logic [47:0]      arm_stamp;
+    logic [3:0]       arm_source;
+    logic             arm_local;
     logic [1:0]       epoch;
     logic [47:0]      ts_now;
     logic [1:0]       ts_epoch;
@@ -227,6 +229,8 @@
         .pwr_lost           (pwr_lost),
         .armed              (armed),
         .arm_stamp          (arm_stamp),
+        .arm_source         (arm_source),
+        .arm_local          (arm_local),
         .epoch              (epoch),
         .ts_now             (ts_now),
         .crc_errors         (crc_errors),
@@ -300,6 +304,8 @@
         .pwr_lost      (pwr_lost),
         .armed         (armed),
         .arm_stamp     (arm_stamp),
+        .arm_source    (arm_source),
+        .arm_local     (arm_local),
         .epoch         (epoch),
         .ts_now        (ts_now),
         .link_returns       (link_returns),
