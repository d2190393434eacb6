// Save and restore partition for one SIMD.
module simd_slice #(
  parameter int RETURN_TABLE_DEPTH = 64,
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH)
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // SCAN
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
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

endmodule
