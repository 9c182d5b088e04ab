// ============================================================================
// tru_slice.sv: capture slice
// ============================================================================

module tru_slice #(
  parameter int NUM_TRIGGERS = 3
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Probe word and hub time
  input  logic [127:0] prb_data,
  input  logic         prb_valid,
  input  logic [47:0]  ts_now,
  input  logic [1:0]   ts_epoch,

  // Trigger
  input  logic         trg_arm,
  input  logic [47:0]  trg_stamp,
  output logic         trg_hit,

  // Capture control
  input  logic         ctl_run,
  input  logic         ctl_rearm,
  input  logic         ctl_restart,

  // Configuration
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  // Buffer reads
  input  logic         rd_req,
  input  logic [10:0]  rd_addr,
  output logic [63:0]  rd_data,
  output logic         rd_valid,

  // Status
  output logic [1:0]   st_state,
  output logic [8:0]   st_wptr,
  output logic         st_wrap,
  output logic         st_late,
  output logic [47:0]  st_mark_stamp,
  output logic [8:0]   st_mark_ptr,
  output logic [47:0]  st_mark_time,

  // Memory test
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // Scan, stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out
);

  assign scan_out = 5'd0;

  // --------------------------------------------------------------------------
  // Input and group compare, stages 0 and 1
  // --------------------------------------------------------------------------

  logic [127:0] word_s0;
  logic         valid_s0;
  logic [47:0]  time_s0;
  logic [127:0] word_s1;
  logic [15:0]  mask_s1;
  logic [47:0]  time_s1;
  logic [1:0]   epoch_s1;

  slice_input u_input (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .prb_data  (prb_data),
    .prb_valid (prb_valid),
    .ts_now    (ts_now),
    .ts_epoch  (ts_epoch),
    .word_s0   (word_s0),
    .valid_s0  (valid_s0),
    .time_s0   (time_s0),
    .word_s1   (word_s1),
    .mask_s1   (mask_s1),
    .time_s1   (time_s1),
    .epoch_s1  (epoch_s1)
  );

  // --------------------------------------------------------------------------
  // Configuration and comparators
  // --------------------------------------------------------------------------

  logic [NUM_TRIGGERS*128-1:0] compare_value;
  logic [NUM_TRIGGERS*128-1:0] compare_mask;
  logic [NUM_TRIGGERS-1:0]     compare_enable;
  logic [31:0]                 post_count;
  logic                        take_s1;

  slice_config #(
    .NUM_TRIGGERS (NUM_TRIGGERS)
  ) u_config (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .compare_value  (compare_value),
    .compare_mask   (compare_mask),
    .compare_enable (compare_enable),
    .post_count     (post_count)
  );

  slice_trigger #(
    .NUM_TRIGGERS (NUM_TRIGGERS)
  ) u_trigger (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .word_s0        (word_s0),
    .take_s1        (take_s1),
    .compare_value  (compare_value),
    .compare_mask   (compare_mask),
    .compare_enable (compare_enable),
    .trg_hit        (trg_hit)
  );

  // --------------------------------------------------------------------------
  // Compaction, stages 2 and 3
  // --------------------------------------------------------------------------

  logic [127:0] word_s3;
  logic [15:0]  mask_s3;
  logic [127:0] packed_s3;
  logic [4:0]   count_s3;

  slice_compact u_compact (
    .clk_core  (clk_core),
    .word_s1   (word_s1),
    .mask_s1   (mask_s1),
    .word_s3   (word_s3),
    .mask_s3   (mask_s3),
    .packed_s3 (packed_s3),
    .count_s3  (count_s3)
  );

  // --------------------------------------------------------------------------
  // Record, stage 4
  // --------------------------------------------------------------------------

  logic         first_s1;
  logic         flush_s1;
  logic         end_s1;
  logic         discard;
  logic         record_s4;
  logic [159:0] bytes_s4;
  logic [47:0]  time_s4;
  logic [1:0]   epoch_s4;
  logic         key_s4;
  logic [4:0]   offset_s4;
  logic         split_s4;
  logic         flush_s4;
  logic [4:0]   fill_s4;
  logic         end_s4;

  slice_record u_record (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .discard   (discard),
    .take_s1   (take_s1),
    .first_s1  (first_s1),
    .flush_s1  (flush_s1),
    .end_s1    (end_s1),
    .mask_s1   (mask_s1),
    .time_s1   (time_s1),
    .epoch_s1  (epoch_s1),
    .word_s3   (word_s3),
    .mask_s3   (mask_s3),
    .packed_s3 (packed_s3),
    .count_s3  (count_s3),
    .record_s4 (record_s4),
    .bytes_s4  (bytes_s4),
    .time_s4   (time_s4),
    .epoch_s4  (epoch_s4),
    .key_s4    (key_s4),
    .offset_s4 (offset_s4),
    .split_s4  (split_s4),
    .flush_s4  (flush_s4),
    .fill_s4   (fill_s4),
    .end_s4    (end_s4)
  );

  // --------------------------------------------------------------------------
  // Packer, stages 5 and 6
  // --------------------------------------------------------------------------

  logic         line_valid_s6;
  logic [255:0] line_s6;
  logic         line_end_s6;

  slice_packer u_packer (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .discard       (discard),
    .record_s4     (record_s4),
    .bytes_s4      (bytes_s4),
    .time_s4       (time_s4),
    .epoch_s4      (epoch_s4),
    .key_s4        (key_s4),
    .offset_s4     (offset_s4),
    .split_s4      (split_s4),
    .flush_s4      (flush_s4),
    .fill_s4       (fill_s4),
    .end_s4        (end_s4),
    .line_valid_s6 (line_valid_s6),
    .line_s6       (line_s6),
    .line_end_s6   (line_end_s6)
  );

  // --------------------------------------------------------------------------
  // Buffer and capture control, stage 7
  // --------------------------------------------------------------------------

  logic         march_enable;
  logic         march_access;
  logic         march_write;
  logic         march_read;
  logic [8:0]   march_address;
  logic         march_value;
  logic         march_ready;
  logic [255:0] memory_data;

  slice_buffer u_buffer (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .ctl_run       (ctl_run),
    .ctl_rearm     (ctl_rearm),
    .ctl_restart   (ctl_restart),
    .trg_arm       (trg_arm),
    .trg_stamp     (trg_stamp),
    .ts_now        (ts_now),
    .post_count    (post_count),
    .valid_s0      (valid_s0),
    .time_s0       (time_s0),
    .time_s1       (time_s1),
    .take_s1       (take_s1),
    .first_s1      (first_s1),
    .flush_s1      (flush_s1),
    .end_s1        (end_s1),
    .discard       (discard),
    .line_valid_s6 (line_valid_s6),
    .line_s6       (line_s6),
    .line_end_s6   (line_end_s6),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .st_state      (st_state),
    .st_wptr       (st_wptr),
    .st_wrap       (st_wrap),
    .st_late       (st_late),
    .st_mark_stamp (st_mark_stamp),
    .st_mark_ptr   (st_mark_ptr),
    .st_mark_time  (st_mark_time),
    .march_enable  (march_enable),
    .march_access  (march_access),
    .march_write   (march_write),
    .march_read    (march_read),
    .march_address (march_address),
    .march_value   (march_value),
    .march_ready   (march_ready),
    .memory_data   (memory_data)
  );

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  slice_bist u_bist (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .march_ready   (march_ready),
    .memory_data   (memory_data),
    .march_enable  (march_enable),
    .march_access  (march_access),
    .march_write   (march_write),
    .march_read    (march_read),
    .march_address (march_address),
    .march_value   (march_value),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
