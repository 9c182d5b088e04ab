// ============================================================================
// tru_top.sv: always-on top with the four capture slices
// ============================================================================

module tru_top (
    // Clocks and resets
    input  logic         clk_core,
    input  logic         clk_lnk,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_lnk_n,
    input  logic         rst_ring_n,

    // Probes
    input  logic [127:0] prb0_data,
    input  logic         prb0_valid,
    input  logic [127:0] prb1_data,
    input  logic         prb1_valid,
    input  logic [127:0] prb2_data,
    input  logic         prb2_valid,
    input  logic [127:0] prb3_data,
    input  logic         prb3_valid,

    // Trigger link
    input  logic [7:0]   lrx_data,
    input  logic         lrx_valid,
    output logic [7:0]   ltx_data,
    output logic         ltx_valid,

    // Upload
    output logic [63:0]  up_tdata,
    output logic         up_tvalid,
    output logic         up_tlast,
    input  logic         up_tready,

    // Register ring
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    // Supply
    input  logic         pwr_good,
    output logic         pwr_off_req,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [28:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [28:0]  scan_out
);

    // The slices are hardened with their default comparator count, so this
    // must equal the default of tru_slice.
    localparam int NUM_TRIGGERS = 3;

    // Domain resets
    logic             rst_core_sync_n;
    logic             rst_lnk_sync_n;
    logic             rst_ring_sync_n;

    // Register file outputs
    logic [3:0]       hub_id;
    logic             pwr_on;
    logic             cap_run;
    logic             rearm_pulse;
    logic             drain_pulse;
    logic             bist_pulse;
    logic [2:0]       link_copies;
    logic [15:0]      link_delay;
    logic             reepoch_pulse;
    logic [31:0]      reepoch_value;

    // Sequencer
    logic [2:0]       pwr_state;
    logic             pwr_good_sync;
    logic             clamp_closed;
    logic             clamp_en;
    logic             pwr_lost;
    logic             armed;
    logic [47:0]      arm_stamp;
    logic [3:0]       arm_source;
    logic             arm_local;
    logic [1:0]       epoch;
    logic [47:0]      ts_now;
    logic [1:0]       ts_epoch;
    logic [15:0]      link_returns;
    logic             reload_start;
    logic             reload_done;
    logic             drain_abort;
    logic             trg_arm;
    logic [47:0]      trg_stamp;
    logic             ctl_restart;
    logic             slice_clk_en;
    logic             slice_rst_n;

    // Link
    logic             rx_valid;
    logic [55:0]      rx_message;
    logic             rx_ready;
    logic [7:0]       crc_errors;
    logic [7:0]       frame_errors;
    logic             rx_overflow;
    logic             tx_push;
    logic [55:0]      tx_message;
    logic             tx_room;
    logic             tx_idle;
    logic [7:0]       tx_drops;
    logic             clear_crc_errors;
    logic             clear_frame_errors;
    logic             clear_tx_drops;
    logic             clear_rx_overflow;
    logic             clear_link_returns;

    // Readout and memory test
    logic             draining;
    logic             drain_done;
    logic             drain_aborted;
    logic             bist_busy;
    logic             top_bist_done;
    logic             top_bist_fail;
    logic             bist_en;
    logic             bist_read;
    logic             bist_write;
    logic [7:0]       bist_addr;
    logic [63:0]      bist_wdata;
    logic [1:0][63:0] bist_rdata;
    logic             slice_bist_start;

    // Configuration
    logic [5:0]       head_index;
    logic [3:0][31:0] head_data;
    logic [3:0]       wt_we;
    logic [5:0]       wt_addr;
    logic [31:0]      wt_wdata;
    logic [3:0]       cfg_we;
    logic [7:0]       cfg_addr;
    logic [3:0][31:0] cfg_wdata;

    // Slice clocks and reads
    logic [3:0]       slice_clk;
    logic [3:0]       rd_req;
    logic [3:0][10:0] rd_addr;

    // Slice outputs before the clamps
    logic [3:0]       slice_trg_hit;
    logic [3:0][63:0] slice_rd_data;
    logic [3:0]       slice_rd_valid;
    logic [3:0][1:0]  slice_st_state;
    logic [3:0][8:0]  slice_st_wptr;
    logic [3:0]       slice_st_wrap;
    logic [3:0]       slice_st_late;
    logic [3:0][47:0] slice_st_mark_stamp;
    logic [3:0][8:0]  slice_st_mark_ptr;
    logic [3:0][47:0] slice_st_mark_time;
    logic [3:0]       slice_bist_done;
    logic [3:0]       slice_bist_fail;
    logic [3:0][4:0]  slice_scan_out;

    // Slice outputs after the clamps
    logic [3:0]       trg_hit;
    logic [3:0][63:0] rd_data;
    logic [3:0]       rd_valid;
    logic [3:0][1:0]  st_state;
    logic [3:0][8:0]  st_wptr;
    logic [3:0]       st_wrap;
    logic [3:0]       st_late;
    logic [3:0][47:0] st_mark_stamp;
    logic [3:0][8:0]  st_mark_ptr;
    logic [3:0][47:0] st_mark_time;
    logic [3:0]       bist_done;
    logic [3:0]       bist_fail;

    // ------------------------------------------------------------------------
    // Reset synchronisers
    // ------------------------------------------------------------------------

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    reset_sync u_rst_lnk (
        .clk       (clk_lnk),
        .rst_in_n  (rst_lnk_n),
        .test_mode (test_mode),
        .rst_out_n (rst_lnk_sync_n)
    );

    reset_sync u_rst_ring (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_sync_n)
    );

    // ------------------------------------------------------------------------
    // Register ring and register file
    // ------------------------------------------------------------------------

    reg_ring #(
        .NUM_TRIGGERS (NUM_TRIGGERS)
    ) u_reg_ring (
        .clk_ring           (clk_ring),
        .rst_ring_n         (rst_ring_sync_n),
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_sync_n),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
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

    reload #(
        .NUM_TRIGGERS (NUM_TRIGGERS)
    ) u_reload (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .reload_start (reload_start),
        .reload_done  (reload_done),
        .head_index   (head_index),
        .head_data    (head_data),
        .wt_we        (wt_we),
        .wt_addr      (wt_addr),
        .wt_wdata     (wt_wdata),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata)
    );

    // ------------------------------------------------------------------------
    // Trigger and power sequencer
    // ------------------------------------------------------------------------

    trig_seq u_trig_seq (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_sync_n),
        .test_mode     (test_mode),
        .hub_id        (hub_id),
        .pwr_on        (pwr_on),
        .rearm_pulse   (rearm_pulse),
        .link_copies   (link_copies),
        .link_delay    (link_delay),
        .reepoch_pulse (reepoch_pulse),
        .reepoch_value (reepoch_value),
        .pwr_state     (pwr_state),
        .pwr_good_sync (pwr_good_sync),
        .clamp_closed  (clamp_closed),
        .pwr_lost      (pwr_lost),
        .armed         (armed),
        .arm_stamp     (arm_stamp),
        .arm_source    (arm_source),
        .arm_local     (arm_local),
        .epoch         (epoch),
        .ts_now        (ts_now),
        .link_returns       (link_returns),
        .clear_link_returns (clear_link_returns),
        .pwr_good      (pwr_good),
        .pwr_off_req   (pwr_off_req),
        .reload_done   (reload_done),
        .reload_start  (reload_start),
        .drain_abort   (drain_abort),
        .slice_hit     (trg_hit),
        .slice_state   (st_state),
        .trg_arm       (trg_arm),
        .trg_stamp     (trg_stamp),
        .ctl_restart   (ctl_restart),
        .ts_epoch      (ts_epoch),
        .clamp_en      (clamp_en),
        .slice_clk_en  (slice_clk_en),
        .slice_rst_n   (slice_rst_n),
        .rx_valid      (rx_valid),
        .rx_message    (rx_message),
        .rx_ready      (rx_ready),
        .tx_push       (tx_push),
        .tx_message    (tx_message),
        .tx_room       (tx_room),
        .tx_idle       (tx_idle)
    );

    // ------------------------------------------------------------------------
    // Trigger link
    // ------------------------------------------------------------------------

    link_rx u_link_rx (
        .test_mode    (test_mode),
        .clk_lnk      (clk_lnk),
        .rst_lnk_n    (rst_lnk_sync_n),
        .lrx_data     (lrx_data),
        .lrx_valid    (lrx_valid),
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_sync_n),
        .rx_valid     (rx_valid),
        .rx_message   (rx_message),
        .rx_ready     (rx_ready),
        .crc_errors   (crc_errors),
        .frame_errors       (frame_errors),
        .rx_overflow        (rx_overflow),
        .clear_crc_errors   (clear_crc_errors),
        .clear_frame_errors (clear_frame_errors),
        .clear_rx_overflow  (clear_rx_overflow)
    );

    link_tx u_link_tx (
        .test_mode  (test_mode),
        .clk_core   (clk_core),
        .rst_core_n (rst_core_sync_n),
        .tx_push    (tx_push),
        .tx_message (tx_message),
        .tx_room    (tx_room),
        .tx_idle    (tx_idle),
        .tx_drops       (tx_drops),
        .clear_tx_drops (clear_tx_drops),
        .clk_lnk    (clk_lnk),
        .rst_lnk_n  (rst_lnk_sync_n),
        .ltx_data   (ltx_data),
        .ltx_valid  (ltx_valid)
    );

    // ------------------------------------------------------------------------
    // Readout and memory test
    // ------------------------------------------------------------------------

    // The drain and test requests cross the spine from the register file and
    // are taken again beside the merger, both together to keep their order.
    logic             drain_request;
    logic             bist_request;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            drain_request <= 1'b0;
            bist_request  <= 1'b0;
        end else begin
            drain_request <= drain_pulse;
            bist_request  <= bist_pulse;
        end
    end

    merger u_merger (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .drain_pulse   (drain_request),
        .drain_abort   (drain_abort),
        .epoch         (epoch),
        .slice_state   (st_state),
        .slice_wptr    (st_wptr),
        .slice_wrap    (st_wrap),
        .rd_req        (rd_req),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .rd_valid      (rd_valid),
        .up_tdata      (up_tdata),
        .up_tvalid     (up_tvalid),
        .up_tlast      (up_tlast),
        .up_tready     (up_tready),
        .draining      (draining),
        .drain_done    (drain_done),
        .drain_aborted (drain_aborted),
        .bist_busy     (bist_busy),
        .bist_en       (bist_en),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (bist_rdata)
    );

    top_bist u_top_bist (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .bist_pulse    (bist_request),
        .drain_pulse   (drain_request),
        .draining      (draining),
        .bist_busy     (bist_busy),
        .top_bist_done (top_bist_done),
        .top_bist_fail (top_bist_fail),
        .bist_en       (bist_en),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (bist_rdata)
    );

    // The slices take the test request on the same terms as the top SRAMs,
    // so a drain starting in the same cycle wins.
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            slice_bist_start <= 1'b0;
        end else begin
            slice_bist_start <= bist_request && !drain_request && !draining;
        end
    end

    // ------------------------------------------------------------------------
    // Slice 0
    // ------------------------------------------------------------------------

    clk_gate u_slice_gate0 (
        .CLK  (clk_core),
        .GATE (slice_clk_en),
        .SCE  (test_mode),
        .GCLK (slice_clk[0])
    );

    tru_slice u_slice0 (
        .clk_core      (slice_clk[0]),
        .rst_n         (slice_rst_n),
        .prb_data      (prb0_data),
        .prb_valid     (prb0_valid),
        .ts_now        (ts_now),
        .ts_epoch      (ts_epoch),
        .trg_arm       (trg_arm),
        .trg_stamp     (trg_stamp),
        .trg_hit       (slice_trg_hit[0]),
        .ctl_run       (cap_run),
        .ctl_rearm     (rearm_pulse),
        .ctl_restart   (ctl_restart),
        .cfg_we        (cfg_we[0]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata[0]),
        .rd_req        (rd_req[0]),
        .rd_addr       (rd_addr[0]),
        .rd_data       (slice_rd_data[0]),
        .rd_valid      (slice_rd_valid[0]),
        .st_state      (slice_st_state[0]),
        .st_wptr       (slice_st_wptr[0]),
        .st_wrap       (slice_st_wrap[0]),
        .st_late       (slice_st_late[0]),
        .st_mark_stamp (slice_st_mark_stamp[0]),
        .st_mark_ptr   (slice_st_mark_ptr[0]),
        .st_mark_time  (slice_st_mark_time[0]),
        .bist_start    (slice_bist_start),
        .bist_done     (slice_bist_done[0]),
        .bist_fail     (slice_bist_fail[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[4:0]),
        .scan_out      (slice_scan_out[0])
    );

    clamp u_clamp0 (
        .clamp_en            (clamp_en),
        .test_mode           (test_mode),
        .pwr_good            (pwr_good),
        .slice_trg_hit       (slice_trg_hit[0]),
        .slice_rd_data       (slice_rd_data[0]),
        .slice_rd_valid      (slice_rd_valid[0]),
        .slice_st_state      (slice_st_state[0]),
        .slice_st_wptr       (slice_st_wptr[0]),
        .slice_st_wrap       (slice_st_wrap[0]),
        .slice_st_late       (slice_st_late[0]),
        .slice_st_mark_stamp (slice_st_mark_stamp[0]),
        .slice_st_mark_ptr   (slice_st_mark_ptr[0]),
        .slice_st_mark_time  (slice_st_mark_time[0]),
        .slice_bist_done     (slice_bist_done[0]),
        .slice_bist_fail     (slice_bist_fail[0]),
        .slice_scan_out      (slice_scan_out[0]),
        .trg_hit             (trg_hit[0]),
        .rd_data             (rd_data[0]),
        .rd_valid            (rd_valid[0]),
        .st_state            (st_state[0]),
        .st_wptr             (st_wptr[0]),
        .st_wrap             (st_wrap[0]),
        .st_late             (st_late[0]),
        .st_mark_stamp       (st_mark_stamp[0]),
        .st_mark_ptr         (st_mark_ptr[0]),
        .st_mark_time        (st_mark_time[0]),
        .bist_done           (bist_done[0]),
        .bist_fail           (bist_fail[0]),
        .scan_out            (scan_out[4:0])
    );

    // ------------------------------------------------------------------------
    // Slice 1
    // ------------------------------------------------------------------------

    clk_gate u_slice_gate1 (
        .CLK  (clk_core),
        .GATE (slice_clk_en),
        .SCE  (test_mode),
        .GCLK (slice_clk[1])
    );

    tru_slice u_slice1 (
        .clk_core      (slice_clk[1]),
        .rst_n         (slice_rst_n),
        .prb_data      (prb1_data),
        .prb_valid     (prb1_valid),
        .ts_now        (ts_now),
        .ts_epoch      (ts_epoch),
        .trg_arm       (trg_arm),
        .trg_stamp     (trg_stamp),
        .trg_hit       (slice_trg_hit[1]),
        .ctl_run       (cap_run),
        .ctl_rearm     (rearm_pulse),
        .ctl_restart   (ctl_restart),
        .cfg_we        (cfg_we[1]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata[1]),
        .rd_req        (rd_req[1]),
        .rd_addr       (rd_addr[1]),
        .rd_data       (slice_rd_data[1]),
        .rd_valid      (slice_rd_valid[1]),
        .st_state      (slice_st_state[1]),
        .st_wptr       (slice_st_wptr[1]),
        .st_wrap       (slice_st_wrap[1]),
        .st_late       (slice_st_late[1]),
        .st_mark_stamp (slice_st_mark_stamp[1]),
        .st_mark_ptr   (slice_st_mark_ptr[1]),
        .st_mark_time  (slice_st_mark_time[1]),
        .bist_start    (slice_bist_start),
        .bist_done     (slice_bist_done[1]),
        .bist_fail     (slice_bist_fail[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[9:5]),
        .scan_out      (slice_scan_out[1])
    );

    clamp u_clamp1 (
        .clamp_en            (clamp_en),
        .test_mode           (test_mode),
        .pwr_good            (pwr_good),
        .slice_trg_hit       (slice_trg_hit[1]),
        .slice_rd_data       (slice_rd_data[1]),
        .slice_rd_valid      (slice_rd_valid[1]),
        .slice_st_state      (slice_st_state[1]),
        .slice_st_wptr       (slice_st_wptr[1]),
        .slice_st_wrap       (slice_st_wrap[1]),
        .slice_st_late       (slice_st_late[1]),
        .slice_st_mark_stamp (slice_st_mark_stamp[1]),
        .slice_st_mark_ptr   (slice_st_mark_ptr[1]),
        .slice_st_mark_time  (slice_st_mark_time[1]),
        .slice_bist_done     (slice_bist_done[1]),
        .slice_bist_fail     (slice_bist_fail[1]),
        .slice_scan_out      (slice_scan_out[1]),
        .trg_hit             (trg_hit[1]),
        .rd_data             (rd_data[1]),
        .rd_valid            (rd_valid[1]),
        .st_state            (st_state[1]),
        .st_wptr             (st_wptr[1]),
        .st_wrap             (st_wrap[1]),
        .st_late             (st_late[1]),
        .st_mark_stamp       (st_mark_stamp[1]),
        .st_mark_ptr         (st_mark_ptr[1]),
        .st_mark_time        (st_mark_time[1]),
        .bist_done           (bist_done[1]),
        .bist_fail           (bist_fail[1]),
        .scan_out            (scan_out[9:5])
    );

    // ------------------------------------------------------------------------
    // Slice 2
    // ------------------------------------------------------------------------

    clk_gate u_slice_gate2 (
        .CLK  (clk_core),
        .GATE (slice_clk_en),
        .SCE  (test_mode),
        .GCLK (slice_clk[2])
    );

    tru_slice u_slice2 (
        .clk_core      (slice_clk[2]),
        .rst_n         (slice_rst_n),
        .prb_data      (prb2_data),
        .prb_valid     (prb2_valid),
        .ts_now        (ts_now),
        .ts_epoch      (ts_epoch),
        .trg_arm       (trg_arm),
        .trg_stamp     (trg_stamp),
        .trg_hit       (slice_trg_hit[2]),
        .ctl_run       (cap_run),
        .ctl_rearm     (rearm_pulse),
        .ctl_restart   (ctl_restart),
        .cfg_we        (cfg_we[2]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata[2]),
        .rd_req        (rd_req[2]),
        .rd_addr       (rd_addr[2]),
        .rd_data       (slice_rd_data[2]),
        .rd_valid      (slice_rd_valid[2]),
        .st_state      (slice_st_state[2]),
        .st_wptr       (slice_st_wptr[2]),
        .st_wrap       (slice_st_wrap[2]),
        .st_late       (slice_st_late[2]),
        .st_mark_stamp (slice_st_mark_stamp[2]),
        .st_mark_ptr   (slice_st_mark_ptr[2]),
        .st_mark_time  (slice_st_mark_time[2]),
        .bist_start    (slice_bist_start),
        .bist_done     (slice_bist_done[2]),
        .bist_fail     (slice_bist_fail[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[14:10]),
        .scan_out      (slice_scan_out[2])
    );

    clamp u_clamp2 (
        .clamp_en            (clamp_en),
        .test_mode           (test_mode),
        .pwr_good            (pwr_good),
        .slice_trg_hit       (slice_trg_hit[2]),
        .slice_rd_data       (slice_rd_data[2]),
        .slice_rd_valid      (slice_rd_valid[2]),
        .slice_st_state      (slice_st_state[2]),
        .slice_st_wptr       (slice_st_wptr[2]),
        .slice_st_wrap       (slice_st_wrap[2]),
        .slice_st_late       (slice_st_late[2]),
        .slice_st_mark_stamp (slice_st_mark_stamp[2]),
        .slice_st_mark_ptr   (slice_st_mark_ptr[2]),
        .slice_st_mark_time  (slice_st_mark_time[2]),
        .slice_bist_done     (slice_bist_done[2]),
        .slice_bist_fail     (slice_bist_fail[2]),
        .slice_scan_out      (slice_scan_out[2]),
        .trg_hit             (trg_hit[2]),
        .rd_data             (rd_data[2]),
        .rd_valid            (rd_valid[2]),
        .st_state            (st_state[2]),
        .st_wptr             (st_wptr[2]),
        .st_wrap             (st_wrap[2]),
        .st_late             (st_late[2]),
        .st_mark_stamp       (st_mark_stamp[2]),
        .st_mark_ptr         (st_mark_ptr[2]),
        .st_mark_time        (st_mark_time[2]),
        .bist_done           (bist_done[2]),
        .bist_fail           (bist_fail[2]),
        .scan_out            (scan_out[14:10])
    );

    // ------------------------------------------------------------------------
    // Slice 3
    // ------------------------------------------------------------------------

    clk_gate u_slice_gate3 (
        .CLK  (clk_core),
        .GATE (slice_clk_en),
        .SCE  (test_mode),
        .GCLK (slice_clk[3])
    );

    tru_slice u_slice3 (
        .clk_core      (slice_clk[3]),
        .rst_n         (slice_rst_n),
        .prb_data      (prb3_data),
        .prb_valid     (prb3_valid),
        .ts_now        (ts_now),
        .ts_epoch      (ts_epoch),
        .trg_arm       (trg_arm),
        .trg_stamp     (trg_stamp),
        .trg_hit       (slice_trg_hit[3]),
        .ctl_run       (cap_run),
        .ctl_rearm     (rearm_pulse),
        .ctl_restart   (ctl_restart),
        .cfg_we        (cfg_we[3]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata[3]),
        .rd_req        (rd_req[3]),
        .rd_addr       (rd_addr[3]),
        .rd_data       (slice_rd_data[3]),
        .rd_valid      (slice_rd_valid[3]),
        .st_state      (slice_st_state[3]),
        .st_wptr       (slice_st_wptr[3]),
        .st_wrap       (slice_st_wrap[3]),
        .st_late       (slice_st_late[3]),
        .st_mark_stamp (slice_st_mark_stamp[3]),
        .st_mark_ptr   (slice_st_mark_ptr[3]),
        .st_mark_time  (slice_st_mark_time[3]),
        .bist_start    (slice_bist_start),
        .bist_done     (slice_bist_done[3]),
        .bist_fail     (slice_bist_fail[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[19:15]),
        .scan_out      (slice_scan_out[3])
    );

    clamp u_clamp3 (
        .clamp_en            (clamp_en),
        .test_mode           (test_mode),
        .pwr_good            (pwr_good),
        .slice_trg_hit       (slice_trg_hit[3]),
        .slice_rd_data       (slice_rd_data[3]),
        .slice_rd_valid      (slice_rd_valid[3]),
        .slice_st_state      (slice_st_state[3]),
        .slice_st_wptr       (slice_st_wptr[3]),
        .slice_st_wrap       (slice_st_wrap[3]),
        .slice_st_late       (slice_st_late[3]),
        .slice_st_mark_stamp (slice_st_mark_stamp[3]),
        .slice_st_mark_ptr   (slice_st_mark_ptr[3]),
        .slice_st_mark_time  (slice_st_mark_time[3]),
        .slice_bist_done     (slice_bist_done[3]),
        .slice_bist_fail     (slice_bist_fail[3]),
        .slice_scan_out      (slice_scan_out[3]),
        .trg_hit             (trg_hit[3]),
        .rd_data             (rd_data[3]),
        .rd_valid            (rd_valid[3]),
        .st_state            (st_state[3]),
        .st_wptr             (st_wptr[3]),
        .st_wrap             (st_wrap[3]),
        .st_late             (st_late[3]),
        .st_mark_stamp       (st_mark_stamp[3]),
        .st_mark_ptr         (st_mark_ptr[3]),
        .st_mark_time        (st_mark_time[3]),
        .bist_done           (bist_done[3]),
        .bist_fail           (bist_fail[3]),
        .scan_out            (scan_out[19:15])
    );

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------

    // Chains 20 to 28 are stitched in the layout.
    assign scan_out[28:20] = '0;

endmodule
