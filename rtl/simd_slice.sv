// Save and restore partition for one SIMD.
module simd_slice #(
  parameter int RETURN_TABLE_DEPTH = 48,
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH)
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // SCAN
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,      // chains are stitched at insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // REGISTER FILE READ PORT
  output logic                 rf_rd_valid,
  output logic [3:0]           rf_rd_wave,
  output logic [7:0]           rf_rd_vgpr,
  output logic [1:0]           rf_rd_beat,
  input  logic [511:0]         rf_rd_data,
  input  logic                 rf_rd_busy,

  // REGISTER FILE WRITE PORT
  output logic                 rf_wr_valid,
  output logic [3:0]           rf_wr_wave,
  output logic [7:0]           rf_wr_vgpr,
  output logic [1:0]           rf_wr_beat,
  output logic [511:0]         rf_wr_data,
  output logic [15:0]          rf_wr_mask,
  input  logic                 rf_wr_busy,

  // WRITEBACK ANNOUNCEMENTS
  input  logic                 rf_wb_valid,
  input  logic [3:0]           rf_wb_wave,
  input  logic [7:0]           rf_wb_vgpr,

  // COMMAND AND COMPLETION
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_restore,
  input  logic [3:0]           cmd_wave,
  input  logic [8:0]           cmd_vgpr_count,
  input  logic [6:0]           cmd_lanes,
  output logic                 done_valid,
  output logic [3:0]           done_wave,

  // RETURN NOTIFICATIONS
  input  logic                 vmem_issue_valid,
  input  logic [TAG_WIDTH-1:0] vmem_issue_tag,
  input  logic [3:0]           vmem_issue_wave,
  input  logic [7:0]           vmem_issue_vgpr,
  input  logic [1:0]           vmem_issue_count,
  input  logic                 vmem_return_valid,
  input  logic [TAG_WIDTH-1:0] vmem_return_tag,
  output logic                 table_error,
  input  logic                 table_error_clear,

  // SAVE STREAM
  output logic                 save_valid,
  input  logic                 save_ready,
  output logic [255:0]         save_data,
  output logic                 save_last,

  // RESTORE STREAM
  input  logic                 restore_valid,
  output logic                 restore_ready,
  input  logic [255:0]         restore_data,
  output logic                 restore_credit
);

  assign scan_out = 4'b0000;

  // INTERNAL NETS
  logic         read_busy;
  logic         write_busy;
  logic         writeback_valid;
  logic [3:0]   writeback_wave;
  logic [7:0]   writeback_vgpr;
  logic         read_issue;
  logic [3:0]   read_wave;
  logic [7:0]   read_vgpr;
  logic [1:0]   read_beat;
  logic         read_row_valid;
  logic [511:0] read_row_data;
  logic         write_issue;
  logic [3:0]   write_wave;
  logic [7:0]   write_vgpr;
  logic [1:0]   write_beat;
  logic [15:0]  write_lane_mask;
  logic         save_active;
  logic         restore_active;
  logic         restore_mode;
  logic [9:0]   last_row;
  logic [3:0]   save_wave;
  logic [7:0]   save_vgpr;
  logic         save_vgpr_advance;
  logic         save_blocked;
  logic         save_reserve;
  logic         restore_reserve;
  logic         fill_ready;
  logic         reserve_last;
  logic         row_valid;
  logic [511:0] row_data;
  logic         row_last;
  logic         save_row_take;
  logic         restore_row_take;
  logic         save_finished;
  logic         restore_word_valid;
  logic         restore_word_high;
  logic [255:0] restore_word_data;

  // REGISTER FILE PORT
  slice_rf_adapter u_rf_adapter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rf_rd_valid     (rf_rd_valid),
    .rf_rd_wave      (rf_rd_wave),
    .rf_rd_vgpr      (rf_rd_vgpr),
    .rf_rd_beat      (rf_rd_beat),
    .rf_rd_data      (rf_rd_data),
    .rf_rd_busy      (rf_rd_busy),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_wave      (rf_wr_wave),
    .rf_wr_vgpr      (rf_wr_vgpr),
    .rf_wr_beat      (rf_wr_beat),
    .rf_wr_data      (rf_wr_data),
    .rf_wr_mask      (rf_wr_mask),
    .rf_wr_busy      (rf_wr_busy),
    .rf_wb_valid     (rf_wb_valid),
    .rf_wb_wave      (rf_wb_wave),
    .rf_wb_vgpr      (rf_wb_vgpr),
    .read_busy       (read_busy),
    .write_busy      (write_busy),
    .writeback_valid (writeback_valid),
    .writeback_wave  (writeback_wave),
    .writeback_vgpr  (writeback_vgpr),
    .read_issue      (read_issue),
    .read_wave       (read_wave),
    .read_vgpr       (read_vgpr),
    .read_beat       (read_beat),
    .read_row_valid  (read_row_valid),
    .read_row_data   (read_row_data),
    .write_issue     (write_issue),
    .write_wave      (write_wave),
    .write_vgpr      (write_vgpr),
    .write_beat      (write_beat),
    .write_row_data  (row_data),
    .write_lane_mask (write_lane_mask)
  );

  // RETURN TABLE
  slice_return_table #(
    .RETURN_TABLE_DEPTH (RETURN_TABLE_DEPTH)
  ) u_return_table (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .vmem_issue_valid  (vmem_issue_valid),
    .vmem_issue_tag    (vmem_issue_tag),
    .vmem_issue_wave   (vmem_issue_wave),
    .vmem_issue_vgpr   (vmem_issue_vgpr),
    .vmem_issue_count  (vmem_issue_count),
    .vmem_return_valid (vmem_return_valid),
    .vmem_return_tag   (vmem_return_tag),
    .table_error       (table_error),
    .table_error_clear (table_error_clear),
    .save_wave         (save_wave),
    .save_vgpr         (save_vgpr),
    .save_vgpr_advance (save_vgpr_advance),
    .save_blocked      (save_blocked)
  );

  // SEQUENCER
  slice_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_restore       (cmd_restore),
    .cmd_wave          (cmd_wave),
    .cmd_vgpr_count    (cmd_vgpr_count),
    .cmd_lanes         (cmd_lanes),
    .done_valid        (done_valid),
    .done_wave         (done_wave),
    .restore_credit    (restore_credit),
    .save_active       (save_active),
    .restore_active    (restore_active),
    .restore_mode      (restore_mode),
    .last_row          (last_row),
    .read_busy         (read_busy),
    .write_busy        (write_busy),
    .writeback_valid   (writeback_valid),
    .writeback_wave    (writeback_wave),
    .writeback_vgpr    (writeback_vgpr),
    .save_blocked      (save_blocked),
    .save_wave         (save_wave),
    .save_vgpr         (save_vgpr),
    .save_vgpr_advance (save_vgpr_advance),
    .fill_ready        (fill_ready),
    .reserve_last      (reserve_last),
    .save_reserve      (save_reserve),
    .row_valid         (row_valid),
    .restore_row_take  (restore_row_take),
    .save_finished     (save_finished),
    .read_issue        (read_issue),
    .read_wave         (read_wave),
    .read_vgpr         (read_vgpr),
    .read_beat         (read_beat),
    .write_issue       (write_issue),
    .write_wave        (write_wave),
    .write_vgpr        (write_vgpr),
    .write_beat        (write_beat),
    .write_lane_mask   (write_lane_mask)
  );

  // STAGING
  slice_staging u_staging (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .restore_mode       (restore_mode),
    .last_row           (last_row),
    .reserve            (save_reserve || restore_reserve),
    .fill_ready         (fill_ready),
    .reserve_last       (reserve_last),
    .save_row_valid     (read_row_valid),
    .save_row_data      (read_row_data),
    .restore_word_valid (restore_word_valid),
    .restore_word_high  (restore_word_high),
    .restore_word_data  (restore_word_data),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_last           (row_last),
    .row_take           (save_row_take || restore_row_take)
  );

  // PACKER AND UNPACKER
  slice_packer u_packer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .save_active        (save_active),
    .restore_active     (restore_active),
    .save_valid         (save_valid),
    .save_ready         (save_ready),
    .save_data          (save_data),
    .save_last          (save_last),
    .restore_valid      (restore_valid),
    .restore_ready      (restore_ready),
    .restore_data       (restore_data),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_last           (row_last),
    .save_row_take      (save_row_take),
    .save_finished      (save_finished),
    .fill_ready         (fill_ready),
    .restore_reserve    (restore_reserve),
    .restore_word_valid (restore_word_valid),
    .restore_word_high  (restore_word_high),
    .restore_word_data  (restore_word_data)
  );

endmodule
