// ============================================================================
// reg_ring.sv: register ring node, crossing and register file
// ============================================================================

module reg_ring #(
    parameter int NUM_TRIGGERS = 3
) (
    input  logic             clk_ring,
    input  logic             rst_ring_n,
    input  logic             clk_core,
    input  logic             rst_core_n,

    // Ring ports
    input  logic [7:0]       ring_in_data,
    input  logic             ring_in_valid,
    output logic [7:0]       ring_out_data,
    output logic             ring_out_valid,

    // Control
    output logic [3:0]       hub_id,
    output logic             pwr_on,
    output logic             cap_run,
    output logic             rearm_pulse,
    output logic             drain_pulse,
    output logic             bist_pulse,
    output logic [2:0]       link_copies,
    output logic [15:0]      link_delay,
    output logic             reepoch_pulse,
    output logic [31:0]      reepoch_value,

    // Power sequencer and trigger status
    input  logic [2:0]       pwr_state,
    input  logic             pwr_good_sync,
    input  logic             clamp_closed,
    input  logic             pwr_lost,
    input  logic             armed,
    input  logic [47:0]      arm_stamp,
    input  logic [3:0]       arm_source,
    input  logic             arm_local,
    input  logic [1:0]       epoch,
    input  logic [47:0]      ts_now,

    // Link status
    input  logic [7:0]       crc_errors,
    input  logic [7:0]       frame_errors,
    input  logic [7:0]       tx_drops,
    input  logic             rx_overflow,
    input  logic [15:0]      link_returns,
    output logic             clear_crc_errors,
    output logic             clear_frame_errors,
    output logic             clear_tx_drops,
    output logic             clear_rx_overflow,
    output logic             clear_link_returns,

    // Readout and memory test status
    input  logic             draining,
    input  logic             drain_done,
    input  logic             drain_aborted,
    input  logic             top_bist_done,
    input  logic             top_bist_fail,

    // Slice status after the clamps
    input  logic [3:0][1:0]  st_state,
    input  logic [3:0]       st_wrap,
    input  logic [3:0]       st_late,
    input  logic [3:0][8:0]  st_wptr,
    input  logic [3:0][8:0]  st_mark_ptr,
    input  logic [3:0][47:0] st_mark_stamp,
    input  logic [3:0][47:0] st_mark_time,
    input  logic [3:0]       bist_done,
    input  logic [3:0]       bist_fail,

    // Reload engine
    input  logic             reload_start,
    input  logic             reload_done,
    output logic [5:0]       head_index,
    output logic [3:0][31:0] head_data,

    // Write-through to the slices
    output logic [3:0]       wt_we,
    output logic [5:0]       wt_addr,
    output logic [31:0]      wt_wdata
);

    logic        ring_req;
    logic        ring_req_write;
    logic [15:0] ring_req_addr;
    logic [31:0] ring_req_wdata;
    logic        ring_ack;
    logic        ring_dropped;

    logic        core_req;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_error;
    logic        core_dropped;

    // ------------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------------

    ring_node u_node (
        .clk            (clk_ring),
        .rst_n          (rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .req            (ring_req),
        .req_write      (ring_req_write),
        .req_addr       (ring_req_addr),
        .req_wdata      (ring_req_wdata),
        .ack            (ring_ack),
        .rsp_rdata      (core_rdata),
        .rsp_error      (core_error),
        .dropped        (ring_dropped)
    );

    // ------------------------------------------------------------------------
    // Handshake crossing
    // ------------------------------------------------------------------------

    // Only req, ack and the sticky drop flag are synchronised. The access
    // fields stay still while req is high. The response stays still from the
    // acknowledge until the next access is executed, and a core reset does
    // not clear it.
    sync_2ff u_sync_req (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ring_req),
        .q     (core_req)
    );

    sync_2ff u_sync_dropped (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ring_dropped),
        .q     (core_dropped)
    );

    sync_2ff u_sync_ack (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (core_ack),
        .q     (ring_ack)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    reg_file #(
        .NUM_TRIGGERS (NUM_TRIGGERS)
    ) u_file (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .req                (core_req),
        .req_write          (ring_req_write),
        .req_addr           (ring_req_addr),
        .req_wdata          (ring_req_wdata),
        .ack                (core_ack),
        .rsp_rdata          (core_rdata),
        .rsp_error          (core_error),
        .ring_dropped       (core_dropped),
        .hub_id             (hub_id),
        .pwr_on             (pwr_on),
        .cap_run            (cap_run),
        .rearm_pulse        (rearm_pulse),
        .drain_pulse        (drain_pulse),
        .bist_pulse         (bist_pulse),
        .link_copies        (link_copies),
        .link_delay         (link_delay),
        .reepoch_pulse      (reepoch_pulse),
        .reepoch_value      (reepoch_value),
        .pwr_state          (pwr_state),
        .pwr_good_sync      (pwr_good_sync),
        .clamp_closed       (clamp_closed),
        .pwr_lost           (pwr_lost),
        .armed              (armed),
        .arm_stamp          (arm_stamp),
        .arm_source         (arm_source),
        .arm_local          (arm_local),
        .epoch              (epoch),
        .ts_now             (ts_now),
        .crc_errors         (crc_errors),
        .frame_errors       (frame_errors),
        .tx_drops           (tx_drops),
        .rx_overflow        (rx_overflow),
        .link_returns       (link_returns),
        .clear_crc_errors   (clear_crc_errors),
        .clear_frame_errors (clear_frame_errors),
        .clear_tx_drops     (clear_tx_drops),
        .clear_rx_overflow  (clear_rx_overflow),
        .clear_link_returns (clear_link_returns),
        .draining           (draining),
        .drain_done         (drain_done),
        .drain_aborted      (drain_aborted),
        .top_bist_done      (top_bist_done),
        .top_bist_fail      (top_bist_fail),
        .st_state           (st_state),
        .st_wrap            (st_wrap),
        .st_late            (st_late),
        .st_wptr            (st_wptr),
        .st_mark_ptr        (st_mark_ptr),
        .st_mark_stamp      (st_mark_stamp),
        .st_mark_time       (st_mark_time),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .reload_start       (reload_start),
        .reload_done        (reload_done),
        .head_index         (head_index),
        .head_data          (head_data),
        .wt_we              (wt_we),
        .wt_addr            (wt_addr),
        .wt_wdata           (wt_wdata)
    );

endmodule
