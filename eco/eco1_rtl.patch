ECO 1 RTL patch: clearable link counters and the core-side overflow flag
Applied with patch -p1 to a copy of the release 1.1 RTL (make eco1-sources).

--- a/rtl/common/async_fifo.sv
+++ b/rtl/common/async_fifo.sv
@@ -19,7 +19,8 @@
     input  logic                  rd_rst_n,
     input  logic                  rd_pop,
     output logic                  rd_valid,
-    output logic [WIDTH-1:0]      rd_data
+    output logic [WIDTH-1:0]      rd_data,
+    output logic                  rd_in_reset
 );
 
     localparam int DEPTH = 1 << ADDR_WIDTH;
@@ -110,6 +111,7 @@
         .q     (wr_gray_sync)
     );
 
+    assign rd_in_reset = ~rd_side_rst_n;
     assign rd_valid = rd_gray_q != wr_gray_sync;
     assign rd_data = store_q[rd_bin_q[ADDR_WIDTH-1:0]];
     assign read = rd_pop & rd_valid;
--- a/rtl/top/link_rx.sv
+++ b/rtl/top/link_rx.sv
@@ -17,7 +17,10 @@
     input  logic        rx_ready,
     output logic [7:0]  crc_errors,
     output logic [7:0]  frame_errors,
-    output logic        rx_overflow
+    output logic        rx_overflow,
+    input  logic        clear_crc_errors,
+    input  logic        clear_frame_errors,
+    input  logic        clear_rx_overflow
 );
 
     // Entry kinds in the crossing FIFO
@@ -37,13 +40,24 @@
     logic        push;
     logic [1:0]  push_kind;
     logic        fifo_in_reset;
+    logic        fifo_out_reset;
+    logic        link_side_rst_n;
+    logic        core_side_rst_n;
     logic [2:0]  fifo_level;
+    logic        overflow;
     logic        overflow_q;
+    logic        overflow_pending_q;
+    logic        overflow_ack;
+    logic        overflow_sync;
+    logic        overflow_seen_q;
+    logic        overflow_flag_q;
     logic        head_valid;
     logic        head_pop;
     logic [57:0] head;
     logic [7:0]  crc_errors_q;
     logic [7:0]  frame_errors_q;
+    logic        crc_error;
+    logic        frame_error;
 
     // ------------------------------------------------------------------------
     // Link side
@@ -90,14 +104,35 @@
     assign push      = last_beat | cut_short;
     assign push_kind = cut_short ? KIND_FRAME : (crc_q == lrx_data_q ? KIND_GOOD : KIND_CRC);
 
-    // Overflow
-    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
-        if (!rst_lnk_n) begin
-            overflow_q <= 1'b0;
-        end else if (fifo_in_reset) begin
-            overflow_q <= 1'b0;
-        end else if (push && fifo_level == 3'd4) begin
-            overflow_q <= 1'b1;
+    // Overflow toggle
+    // overflow_q changes at an overflow, so that the core can keep and clear
+    // the flag without a handshake on clk_lnk. It changes again only once the
+    // core's copy has come back, because a stopped or slow clk_core would
+    // miss a second change; overflows in the meantime wait as one pending
+    // change. The toggle and its copies take the FIFO's two side resets,
+    // which either domain's reset asserts, so a reset never shows as a change.
+    assign link_side_rst_n = ~fifo_in_reset;
+    assign core_side_rst_n = ~fifo_out_reset;
+    assign overflow        = push && fifo_level == 3'd4;
+
+    sync_2ff u_overflow_ack_sync (
+        .clk   (clk_lnk),
+        .rst_n (link_side_rst_n),
+        .d     (overflow_seen_q),
+        .q     (overflow_ack)
+    );
+
+    always_ff @(posedge clk_lnk or negedge link_side_rst_n) begin
+        if (!link_side_rst_n) begin
+            overflow_q         <= 1'b0;
+            overflow_pending_q <= 1'b0;
+        end else if (overflow_q == overflow_ack) begin
+            if (overflow || overflow_pending_q) begin
+                overflow_q <= ~overflow_q;
+            end
+            overflow_pending_q <= 1'b0;
+        end else if (overflow) begin
+            overflow_pending_q <= 1'b1;
         end
     end
 
@@ -120,14 +155,15 @@
         .rd_rst_n    (rst_core_n),
         .rd_pop      (head_pop),
         .rd_valid    (head_valid),
-        .rd_data     (head)
+        .rd_data     (head),
+        .rd_in_reset (fifo_out_reset)
     );
 
     sync_2ff u_overflow_sync (
         .clk   (clk_core),
-        .rst_n (rst_core_n),
+        .rst_n (core_side_rst_n),
         .d     (overflow_q),
-        .q     (rx_overflow)
+        .q     (overflow_sync)
     );
 
     // ------------------------------------------------------------------------
@@ -141,16 +177,42 @@
     assign rx_message = head[55:0];
     assign head_pop   = head_valid && (head[57:56] != KIND_GOOD || rx_ready);
 
+    // Overflow flag
+    // A change of the toggle at the edge of a clear sets the flag again.
+    always_ff @(posedge clk_core or negedge core_side_rst_n) begin
+        if (!core_side_rst_n) begin
+            overflow_seen_q <= 1'b0;
+            overflow_flag_q <= 1'b0;
+        end else begin
+            overflow_seen_q <= overflow_sync;
+            if (overflow_sync != overflow_seen_q) begin
+                overflow_flag_q <= 1'b1;
+            end else if (clear_rx_overflow) begin
+                overflow_flag_q <= 1'b0;
+            end
+        end
+    end
+
+    assign rx_overflow = overflow_flag_q;
+
     // Error counters
+    // An error counted at the edge of a clear is counted after it.
+    assign crc_error   = head_valid && head[57:56] == KIND_CRC;
+    assign frame_error = head_valid && head[57:56] == KIND_FRAME;
+
     always_ff @(posedge clk_core or negedge rst_core_n) begin
         if (!rst_core_n) begin
             crc_errors_q   <= '0;
             frame_errors_q <= '0;
-        end else if (head_valid) begin
-            if (head[57:56] == KIND_CRC && crc_errors_q != 8'hFF) begin
+        end else begin
+            if (clear_crc_errors) begin
+                crc_errors_q <= {7'd0, crc_error};
+            end else if (crc_error && crc_errors_q != 8'hFF) begin
                 crc_errors_q <= crc_errors_q + 8'd1;
             end
-            if (head[57:56] == KIND_FRAME && frame_errors_q != 8'hFF) begin
+            if (clear_frame_errors) begin
+                frame_errors_q <= {7'd0, frame_error};
+            end else if (frame_error && frame_errors_q != 8'hFF) begin
                 frame_errors_q <= frame_errors_q + 8'd1;
             end
         end
--- a/rtl/top/link_tx.sv
+++ b/rtl/top/link_tx.sv
@@ -12,6 +12,7 @@
     output logic        tx_room,
     output logic        tx_idle,
     output logic [7:0]  tx_drops,
+    input  logic        clear_tx_drops,
 
     input  logic        clk_lnk,
     input  logic        rst_lnk_n,
@@ -25,6 +26,7 @@
     logic        busy_sync;
     logic [1:0]  empty_count_q;
     logic [7:0]  tx_drops_q;
+    logic        drop;
     logic        head_valid;
     logic [55:0] head;
     logic        load;
@@ -47,10 +49,14 @@
     assign fifo_full = fifo_level == 3'd4 || fifo_in_reset;
 
     // Drop counter
+    assign drop = tx_push && fifo_full;
+
     always_ff @(posedge clk_core or negedge rst_core_n) begin
         if (!rst_core_n) begin
             tx_drops_q <= '0;
-        end else if (tx_push && fifo_full && tx_drops_q != 8'hFF) begin
+        end else if (clear_tx_drops) begin
+            tx_drops_q <= {7'd0, drop};
+        end else if (drop && tx_drops_q != 8'hFF) begin
             tx_drops_q <= tx_drops_q + 8'd1;
         end
     end
@@ -98,7 +104,8 @@
         .rd_rst_n    (rst_lnk_n),
         .rd_pop      (load),
         .rd_valid    (head_valid),
-        .rd_data     (head)
+        .rd_data     (head),
+        .rd_in_reset ()
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -46,6 +46,11 @@
     input  logic [7:0]          tx_drops,
     input  logic                rx_overflow,
     input  logic [15:0]         link_returns,
+    output logic                clear_crc_errors,
+    output logic                clear_frame_errors,
+    output logic                clear_tx_drops,
+    output logic                clear_rx_overflow,
+    output logic                clear_link_returns,
 
     // Readout and memory test status
     input  logic                draining,
@@ -291,15 +296,25 @@
     // W1 bits and the re-epoch request act for one cycle
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            rearm_pulse   <= 1'b0;
-            drain_pulse   <= 1'b0;
-            bist_pulse    <= 1'b0;
-            reepoch_pulse <= 1'b0;
+            rearm_pulse        <= 1'b0;
+            drain_pulse        <= 1'b0;
+            bist_pulse         <= 1'b0;
+            reepoch_pulse      <= 1'b0;
+            clear_crc_errors   <= 1'b0;
+            clear_frame_errors <= 1'b0;
+            clear_tx_drops     <= 1'b0;
+            clear_rx_overflow  <= 1'b0;
+            clear_link_returns <= 1'b0;
         end else begin
-            rearm_pulse   <= do_write && acc_addr == 16'h0004 && acc_wdata[1];
-            drain_pulse   <= do_write && acc_addr == 16'h0004 && acc_wdata[2];
-            bist_pulse    <= do_write && acc_addr == 16'h0004 && acc_wdata[3];
-            reepoch_pulse <= do_write && acc_addr == 16'h000A;
+            rearm_pulse        <= do_write && acc_addr == 16'h0004 && acc_wdata[1];
+            drain_pulse        <= do_write && acc_addr == 16'h0004 && acc_wdata[2];
+            bist_pulse         <= do_write && acc_addr == 16'h0004 && acc_wdata[3];
+            reepoch_pulse      <= do_write && acc_addr == 16'h000A;
+            clear_crc_errors   <= do_write && acc_addr == 16'h000E && |acc_wdata[7:0];
+            clear_frame_errors <= do_write && acc_addr == 16'h000E && |acc_wdata[15:8];
+            clear_tx_drops     <= do_write && acc_addr == 16'h000E && |acc_wdata[23:16];
+            clear_rx_overflow  <= do_write && acc_addr == 16'h000E && acc_wdata[24];
+            clear_link_returns <= do_write && acc_addr == 16'h000F && |acc_wdata[15:0];
         end
     end
 
--- a/rtl/top/reg_ring.sv
+++ b/rtl/top/reg_ring.sv
@@ -44,6 +44,11 @@
     input  logic [7:0]       tx_drops,
     input  logic             rx_overflow,
     input  logic [15:0]      link_returns,
+    output logic             clear_crc_errors,
+    output logic             clear_frame_errors,
+    output logic             clear_tx_drops,
+    output logic             clear_rx_overflow,
+    output logic             clear_link_returns,
 
     // Readout and memory test status
     input  logic             draining,
@@ -143,60 +148,65 @@
     reg_file #(
         .NUM_TRIGGERS (NUM_TRIGGERS)
     ) u_file (
-        .clk           (clk_core),
-        .rst_n         (rst_core_n),
-        .req           (core_req),
-        .req_write     (ring_req_write),
-        .req_addr      (ring_req_addr),
-        .req_wdata     (ring_req_wdata),
-        .ack           (core_ack),
-        .rsp_rdata     (core_rdata),
-        .rsp_error     (core_error),
-        .ring_dropped  (core_dropped),
-        .hub_id        (hub_id),
-        .pwr_on        (pwr_on),
-        .cap_run       (cap_run),
-        .rearm_pulse   (rearm_pulse),
-        .drain_pulse   (drain_pulse),
-        .bist_pulse    (bist_pulse),
-        .link_copies   (link_copies),
-        .link_delay    (link_delay),
-        .reepoch_pulse (reepoch_pulse),
-        .reepoch_value (reepoch_value),
-        .pwr_state     (pwr_state),
-        .pwr_good_sync (pwr_good_sync),
-        .clamp_closed  (clamp_closed),
-        .pwr_lost      (pwr_lost),
-        .armed         (armed),
-        .arm_stamp     (arm_stamp),
-        .epoch         (epoch),
-        .ts_now        (ts_now),
-        .crc_errors    (crc_errors),
-        .frame_errors  (frame_errors),
-        .tx_drops      (tx_drops),
-        .rx_overflow   (rx_overflow),
-        .link_returns  (link_returns),
-        .draining      (draining),
-        .drain_done    (drain_done),
-        .drain_aborted (drain_aborted),
-        .top_bist_done (top_bist_done),
-        .top_bist_fail (top_bist_fail),
-        .st_state      (st_state),
-        .st_wrap       (st_wrap),
-        .st_late       (st_late),
-        .st_wptr       (st_wptr),
-        .st_mark_ptr   (st_mark_ptr),
-        .st_mark_stamp (st_mark_stamp),
-        .st_mark_time  (st_mark_time),
-        .bist_done     (bist_done),
-        .bist_fail     (bist_fail),
-        .reload_start  (reload_start),
-        .reload_done   (reload_done),
-        .head_index    (head_index),
-        .head_data     (head_data),
-        .wt_we         (wt_we),
-        .wt_addr       (wt_addr),
-        .wt_wdata      (wt_wdata)
+        .clk                (clk_core),
+        .rst_n              (rst_core_n),
+        .req                (core_req),
+        .req_write          (ring_req_write),
+        .req_addr           (ring_req_addr),
+        .req_wdata          (ring_req_wdata),
+        .ack                (core_ack),
+        .rsp_rdata          (core_rdata),
+        .rsp_error          (core_error),
+        .ring_dropped       (core_dropped),
+        .hub_id             (hub_id),
+        .pwr_on             (pwr_on),
+        .cap_run            (cap_run),
+        .rearm_pulse        (rearm_pulse),
+        .drain_pulse        (drain_pulse),
+        .bist_pulse         (bist_pulse),
+        .link_copies        (link_copies),
+        .link_delay         (link_delay),
+        .reepoch_pulse      (reepoch_pulse),
+        .reepoch_value      (reepoch_value),
+        .pwr_state          (pwr_state),
+        .pwr_good_sync      (pwr_good_sync),
+        .clamp_closed       (clamp_closed),
+        .pwr_lost           (pwr_lost),
+        .armed              (armed),
+        .arm_stamp          (arm_stamp),
+        .epoch              (epoch),
+        .ts_now             (ts_now),
+        .crc_errors         (crc_errors),
+        .frame_errors       (frame_errors),
+        .tx_drops           (tx_drops),
+        .rx_overflow        (rx_overflow),
+        .link_returns       (link_returns),
+        .clear_crc_errors   (clear_crc_errors),
+        .clear_frame_errors (clear_frame_errors),
+        .clear_tx_drops     (clear_tx_drops),
+        .clear_rx_overflow  (clear_rx_overflow),
+        .clear_link_returns (clear_link_returns),
+        .draining           (draining),
+        .drain_done         (drain_done),
+        .drain_aborted      (drain_aborted),
+        .top_bist_done      (top_bist_done),
+        .top_bist_fail      (top_bist_fail),
+        .st_state           (st_state),
+        .st_wrap            (st_wrap),
+        .st_late            (st_late),
+        .st_wptr            (st_wptr),
+        .st_mark_ptr        (st_mark_ptr),
+        .st_mark_stamp      (st_mark_stamp),
+        .st_mark_time       (st_mark_time),
+        .bist_done          (bist_done),
+        .bist_fail          (bist_fail),
+        .reload_start       (reload_start),
+        .reload_done        (reload_done),
+        .head_index         (head_index),
+        .head_data          (head_data),
+        .wt_we              (wt_we),
+        .wt_addr            (wt_addr),
+        .wt_wdata           (wt_wdata)
     );
 
 endmodule
--- a/rtl/top/trig_seq.sv
+++ b/rtl/top/trig_seq.sv
@@ -24,6 +24,7 @@
     output logic [1:0]      epoch,
     output logic [47:0]     ts_now,
     output logic [15:0]     link_returns,
+    input  logic            clear_link_returns,
 
     // Supply and reload
     input  logic            pwr_good,
@@ -371,7 +372,9 @@
         end else begin
             forward_q         <= op_valid_q && op_forward_q && op_message_q[55:54] != TYPE_REEPOCH;
             forward_message_q <= op_message_q;
-            if (op_valid_q && op_return_q && link_returns_q != 16'hFFFF) begin
+            if (clear_link_returns) begin
+                link_returns_q <= {15'd0, op_valid_q && op_return_q};
+            end else if (op_valid_q && op_return_q && link_returns_q != 16'hFFFF) begin
                 link_returns_q <= link_returns_q + 16'd1;
             end
         end
--- a/rtl/top/tru_top.sv
+++ b/rtl/top/tru_top.sv
@@ -106,6 +106,11 @@
     logic             tx_room;
     logic             tx_idle;
     logic [7:0]       tx_drops;
+    logic             clear_crc_errors;
+    logic             clear_frame_errors;
+    logic             clear_tx_drops;
+    logic             clear_rx_overflow;
+    logic             clear_link_returns;
 
     // Readout and memory test
     logic             draining;
@@ -198,58 +203,63 @@
     reg_ring #(
         .NUM_TRIGGERS (NUM_TRIGGERS)
     ) u_reg_ring (
-        .clk_ring       (clk_ring),
-        .rst_ring_n     (rst_ring_sync_n),
-        .clk_core       (clk_core),
-        .rst_core_n     (rst_core_sync_n),
-        .ring_in_data   (ring_in_data),
-        .ring_in_valid  (ring_in_valid),
-        .ring_out_data  (ring_out_data),
-        .ring_out_valid (ring_out_valid),
-        .hub_id         (hub_id),
-        .pwr_on         (pwr_on),
-        .cap_run        (cap_run),
-        .rearm_pulse    (rearm_pulse),
-        .drain_pulse    (drain_pulse),
-        .bist_pulse     (bist_pulse),
-        .link_copies    (link_copies),
-        .link_delay     (link_delay),
-        .reepoch_pulse  (reepoch_pulse),
-        .reepoch_value  (reepoch_value),
-        .pwr_state      (pwr_state),
-        .pwr_good_sync  (pwr_good_sync),
-        .clamp_closed   (clamp_closed),
-        .pwr_lost       (pwr_lost),
-        .armed          (armed),
-        .arm_stamp      (arm_stamp),
-        .epoch          (epoch),
-        .ts_now         (ts_now),
-        .crc_errors     (crc_errors),
-        .frame_errors   (frame_errors),
-        .tx_drops       (tx_drops),
-        .rx_overflow    (rx_overflow),
-        .link_returns   (link_returns),
-        .draining       (draining),
-        .drain_done     (drain_done),
-        .drain_aborted  (drain_aborted),
-        .top_bist_done  (top_bist_done),
-        .top_bist_fail  (top_bist_fail),
-        .st_state       (st_state),
-        .st_wrap        (st_wrap),
-        .st_late        (st_late),
-        .st_wptr        (st_wptr),
-        .st_mark_ptr    (st_mark_ptr),
-        .st_mark_stamp  (st_mark_stamp),
-        .st_mark_time   (st_mark_time),
-        .bist_done      (bist_done),
-        .bist_fail      (bist_fail),
-        .reload_start   (reload_start),
-        .reload_done    (reload_done),
-        .head_index     (head_index),
-        .head_data      (head_data),
-        .wt_we          (wt_we),
-        .wt_addr        (wt_addr),
-        .wt_wdata       (wt_wdata)
+        .clk_ring           (clk_ring),
+        .rst_ring_n         (rst_ring_sync_n),
+        .clk_core           (clk_core),
+        .rst_core_n         (rst_core_sync_n),
+        .ring_in_data       (ring_in_data),
+        .ring_in_valid      (ring_in_valid),
+        .ring_out_data      (ring_out_data),
+        .ring_out_valid     (ring_out_valid),
+        .hub_id             (hub_id),
+        .pwr_on             (pwr_on),
+        .cap_run            (cap_run),
+        .rearm_pulse        (rearm_pulse),
+        .drain_pulse        (drain_pulse),
+        .bist_pulse         (bist_pulse),
+        .link_copies        (link_copies),
+        .link_delay         (link_delay),
+        .reepoch_pulse      (reepoch_pulse),
+        .reepoch_value      (reepoch_value),
+        .pwr_state          (pwr_state),
+        .pwr_good_sync      (pwr_good_sync),
+        .clamp_closed       (clamp_closed),
+        .pwr_lost           (pwr_lost),
+        .armed              (armed),
+        .arm_stamp          (arm_stamp),
+        .epoch              (epoch),
+        .ts_now             (ts_now),
+        .crc_errors         (crc_errors),
+        .frame_errors       (frame_errors),
+        .tx_drops           (tx_drops),
+        .rx_overflow        (rx_overflow),
+        .link_returns       (link_returns),
+        .clear_crc_errors   (clear_crc_errors),
+        .clear_frame_errors (clear_frame_errors),
+        .clear_tx_drops     (clear_tx_drops),
+        .clear_rx_overflow  (clear_rx_overflow),
+        .clear_link_returns (clear_link_returns),
+        .draining           (draining),
+        .drain_done         (drain_done),
+        .drain_aborted      (drain_aborted),
+        .top_bist_done      (top_bist_done),
+        .top_bist_fail      (top_bist_fail),
+        .st_state           (st_state),
+        .st_wrap            (st_wrap),
+        .st_late            (st_late),
+        .st_wptr            (st_wptr),
+        .st_mark_ptr        (st_mark_ptr),
+        .st_mark_stamp      (st_mark_stamp),
+        .st_mark_time       (st_mark_time),
+        .bist_done          (bist_done),
+        .bist_fail          (bist_fail),
+        .reload_start       (reload_start),
+        .reload_done        (reload_done),
+        .head_index         (head_index),
+        .head_data          (head_data),
+        .wt_we              (wt_we),
+        .wt_addr            (wt_addr),
+        .wt_wdata           (wt_wdata)
     );
 
     reload #(
@@ -292,7 +302,8 @@
         .arm_stamp     (arm_stamp),
         .epoch         (epoch),
         .ts_now        (ts_now),
-        .link_returns  (link_returns),
+        .link_returns       (link_returns),
+        .clear_link_returns (clear_link_returns),
         .pwr_good      (pwr_good),
         .pwr_off_req   (pwr_off_req),
         .reload_done   (reload_done),
@@ -332,8 +343,11 @@
         .rx_message   (rx_message),
         .rx_ready     (rx_ready),
         .crc_errors   (crc_errors),
-        .frame_errors (frame_errors),
-        .rx_overflow  (rx_overflow)
+        .frame_errors       (frame_errors),
+        .rx_overflow        (rx_overflow),
+        .clear_crc_errors   (clear_crc_errors),
+        .clear_frame_errors (clear_frame_errors),
+        .clear_rx_overflow  (clear_rx_overflow)
     );
 
     link_tx u_link_tx (
@@ -344,7 +358,8 @@
         .tx_message (tx_message),
         .tx_room    (tx_room),
         .tx_idle    (tx_idle),
-        .tx_drops   (tx_drops),
+        .tx_drops       (tx_drops),
+        .clear_tx_drops (clear_tx_drops),
         .clk_lnk    (clk_lnk),
         .rst_lnk_n  (rst_lnk_sync_n),
         .ltx_data   (ltx_data),
