// Wave context save and restore engine of one compute unit.
module context_engine #(
  parameter int RETURN_TABLE_DEPTH = 48,
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH)
) (
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  output logic                 engine_ready,

  // SCAN
  input  logic                 scan_en,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out,

  // REGISTER FILE, SIMD 0
  output logic                 rf0_rd_valid,
  output logic [3:0]           rf0_rd_wave,
  output logic [7:0]           rf0_rd_vgpr,
  output logic [1:0]           rf0_rd_beat,
  input  logic [511:0]         rf0_rd_data,
  input  logic                 rf0_rd_busy,
  output logic                 rf0_wr_valid,
  output logic [3:0]           rf0_wr_wave,
  output logic [7:0]           rf0_wr_vgpr,
  output logic [1:0]           rf0_wr_beat,
  output logic [511:0]         rf0_wr_data,
  output logic [15:0]          rf0_wr_mask,
  input  logic                 rf0_wr_busy,
  input  logic                 rf0_wb_valid,
  input  logic [3:0]           rf0_wb_wave,
  input  logic [7:0]           rf0_wb_vgpr,

  // REGISTER FILE, SIMD 1
  output logic                 rf1_rd_valid,
  output logic [3:0]           rf1_rd_wave,
  output logic [7:0]           rf1_rd_vgpr,
  output logic [1:0]           rf1_rd_beat,
  input  logic [511:0]         rf1_rd_data,
  input  logic                 rf1_rd_busy,
  output logic                 rf1_wr_valid,
  output logic [3:0]           rf1_wr_wave,
  output logic [7:0]           rf1_wr_vgpr,
  output logic [1:0]           rf1_wr_beat,
  output logic [511:0]         rf1_wr_data,
  output logic [15:0]          rf1_wr_mask,
  input  logic                 rf1_wr_busy,
  input  logic                 rf1_wb_valid,
  input  logic [3:0]           rf1_wb_wave,
  input  logic [7:0]           rf1_wb_vgpr,

  // REGISTER FILE, SIMD 2
  output logic                 rf2_rd_valid,
  output logic [3:0]           rf2_rd_wave,
  output logic [7:0]           rf2_rd_vgpr,
  output logic [1:0]           rf2_rd_beat,
  input  logic [511:0]         rf2_rd_data,
  input  logic                 rf2_rd_busy,
  output logic                 rf2_wr_valid,
  output logic [3:0]           rf2_wr_wave,
  output logic [7:0]           rf2_wr_vgpr,
  output logic [1:0]           rf2_wr_beat,
  output logic [511:0]         rf2_wr_data,
  output logic [15:0]          rf2_wr_mask,
  input  logic                 rf2_wr_busy,
  input  logic                 rf2_wb_valid,
  input  logic [3:0]           rf2_wb_wave,
  input  logic [7:0]           rf2_wb_vgpr,

  // REGISTER FILE, SIMD 3
  output logic                 rf3_rd_valid,
  output logic [3:0]           rf3_rd_wave,
  output logic [7:0]           rf3_rd_vgpr,
  output logic [1:0]           rf3_rd_beat,
  input  logic [511:0]         rf3_rd_data,
  input  logic                 rf3_rd_busy,
  output logic                 rf3_wr_valid,
  output logic [3:0]           rf3_wr_wave,
  output logic [7:0]           rf3_wr_vgpr,
  output logic [1:0]           rf3_wr_beat,
  output logic [511:0]         rf3_wr_data,
  output logic [15:0]          rf3_wr_mask,
  input  logic                 rf3_wr_busy,
  input  logic                 rf3_wb_valid,
  input  logic [3:0]           rf3_wb_wave,
  input  logic [7:0]           rf3_wb_vgpr,

  // TRAP COMMAND AND COMPLETION
  input  logic                 trap_valid,
  output logic                 trap_ready,
  input  logic                 trap_restore,
  input  logic [1:0]           trap_simd,
  input  logic [3:0]           trap_wave,
  input  logic [6:0]           trap_lanes,
  input  logic [47:0]          trap_base,
  input  logic [8:0]           trap_vgpr_count,
  input  logic [7:0]           trap_sgpr_count,
  input  logic [15:0]          trap_lds_base,
  input  logic [16:0]          trap_lds_size,
  output logic                 trap_done_valid,
  output logic [1:0]           trap_done_simd,
  output logic [3:0]           trap_done_wave,
  output logic                 trap_done_error,

  // VECTOR MEMORY NOTIFICATIONS
  input  logic                 vmem_issue_valid,
  input  logic [1:0]           vmem_issue_simd,
  input  logic [TAG_WIDTH-1:0] vmem_issue_tag,
  input  logic [3:0]           vmem_issue_wave,
  input  logic [7:0]           vmem_issue_vgpr,
  input  logic [1:0]           vmem_issue_count,
  input  logic                 vmem_return_valid,
  input  logic [1:0]           vmem_return_simd,
  input  logic [TAG_WIDTH-1:0] vmem_return_tag,

  // SGPR PORT
  output logic                 sgpr_rd_valid,
  input  logic                 sgpr_rd_ready,
  output logic [1:0]           sgpr_rd_simd,
  output logic [3:0]           sgpr_rd_wave,
  output logic [6:0]           sgpr_rd_index,
  input  logic                 sgpr_rsp_valid,
  input  logic [63:0]          sgpr_rsp_data,
  output logic                 sgpr_wr_valid,
  input  logic                 sgpr_wr_ready,
  output logic [1:0]           sgpr_wr_simd,
  output logic [3:0]           sgpr_wr_wave,
  output logic [6:0]           sgpr_wr_index,
  output logic [63:0]          sgpr_wr_data,

  // HARDWARE STATE PORT
  output logic                 state_rd_valid,
  input  logic                 state_rd_ready,
  output logic [1:0]           state_rd_simd,
  output logic [3:0]           state_rd_wave,
  output logic [2:0]           state_rd_index,
  input  logic                 state_rsp_valid,
  input  logic [63:0]          state_rsp_data,
  output logic                 state_wr_valid,
  input  logic                 state_wr_ready,
  output logic [1:0]           state_wr_simd,
  output logic [3:0]           state_wr_wave,
  output logic [2:0]           state_wr_index,
  output logic [63:0]          state_wr_data,

  // LDS PORT
  output logic                 lds_rd_valid,
  input  logic                 lds_rd_ready,
  output logic [15:0]          lds_rd_addr,
  input  logic                 lds_rsp_valid,
  input  logic [255:0]         lds_rsp_data,
  output logic                 lds_wr_valid,
  input  logic                 lds_wr_ready,
  output logic [15:0]          lds_wr_addr,
  output logic [255:0]         lds_wr_data,

  // MEMORY WRITE CHANNEL
  output logic                 mem_wr_valid,
  input  logic                 mem_wr_ready,
  output logic [47:0]          mem_wr_addr,
  output logic [511:0]         mem_wr_data,
  output logic [63:0]          mem_wr_be,
  input  logic                 mem_wr_done,

  // MEMORY READ CHANNEL
  output logic                 mem_rd_valid,
  input  logic                 mem_rd_ready,
  output logic [47:0]          mem_rd_addr,
  output logic [2:0]           mem_rd_id,
  input  logic                 mem_rsp_valid,
  output logic                 mem_rsp_ready,
  input  logic [2:0]           mem_rsp_id,
  input  logic [511:0]         mem_rsp_data,

  // REGISTER RING
  input  logic                 ring_in_valid,
  input  logic                 ring_in_write,
  input  logic [15:0]          ring_in_addr,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic [15:0]          ring_out_addr,
  output logic [31:0]          ring_out_data,
  input  logic [7:0]           ring_node_id
);

  localparam int STREAMS = 6;

  // RESETS
  logic                      top_rst_n;
  logic [3:0]                slice_rst_n;

  // PARTITION SIDE OF THE SLICE PORTS
  logic [3:0]                slice_cmd_valid;
  logic [3:0]                slice_cmd_ready;
  logic [3:0]                slice_cmd_restore;
  logic [3:0][3:0]           slice_cmd_wave;
  logic [3:0][8:0]           slice_cmd_vgpr_count;
  logic [3:0][6:0]           slice_cmd_lanes;
  logic [3:0]                slice_done_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]           slice_done_wave;     // completion is tracked per SIMD
  logic                      unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                slice_save_valid;
  logic [3:0]                slice_save_ready;
  logic [3:0][255:0]         slice_save_data;
  logic [3:0]                slice_save_last;
  logic [3:0]                slice_restore_valid;
  logic [3:0]                slice_restore_ready;
  logic [3:0][255:0]         slice_restore_data;
  logic [3:0]                slice_restore_credit;
  logic [3:0]                slice_table_error;
  logic [3:0]                slice_table_error_clear;

  // NOTIFICATIONS
  logic [3:0]                slice_issue_valid;
  logic [TAG_WIDTH-1:0]      slice_issue_tag;
  logic [3:0]                slice_issue_wave;
  logic [7:0]                slice_issue_vgpr;
  logic [1:0]                slice_issue_count;
  logic [3:0]                slice_return_valid;
  logic [TAG_WIDTH-1:0]      slice_return_tag;

  // BAND SIDE OF THE SLICE PORTS
  logic [3:0]                cmd_valid;
  logic                      cmd_restore;
  logic [3:0]                cmd_wave;
  logic [8:0]                cmd_vgpr_count;
  logic [6:0]                cmd_lanes;
  logic [3:0]                partition_done;
  logic [3:0]                restore_credit;
  logic [3:0]                table_error;
  logic [3:0]                table_error_clear;

  // SAVE STREAMS AND RESTORE WORDS
  logic [STREAMS-1:0]        stream_valid;
  logic [STREAMS-1:0]        stream_ready;
  logic [STREAMS-1:0][255:0] stream_data;
  logic [STREAMS-1:0]        stream_last;
  logic [STREAMS-1:0][3:0]   stream_mask;
  logic [STREAMS-1:0]        word_valid;
  logic [STREAMS-1:0]        word_ready;
  logic [255:0]              word_data;

  // ADDRESS GENERATION
  logic [STREAMS-1:0][41:0]  beat_address;
  logic [STREAMS-1:0]        beat_granted;
  logic [STREAMS-1:0]        beat_flushed;
  logic                      beat_accepted;
  logic                      beat_completed;
  logic [3:0]                partition_start;
  logic                      partition_start_any;
  logic                      partition_restore;
  logic [41:0]               partition_base;
  logic [8:0]                partition_vgpr_count;
  logic [3:0]                partition_relay_start;
  logic                      partition_relay_restore;
  logic [41:0]               partition_relay_base;
  logic [8:0]                partition_relay_vgpr_count;
  logic                      partition_relay_clk;

  // COLLECTOR AND LDS CONTROL
  logic                      collector_start;
  logic                      collector_restore;
  logic [1:0]                collector_simd;
  logic [3:0]                collector_wave;
  logic [6:0]                collector_pairs;
  logic [41:0]               collector_base;
  logic                      collector_busy;
  logic                      collector_done;
  logic                      collector_beat_free;
  logic                      lds_start;
  logic                      lds_restore;
  logic [9:0]                lds_base;
  logic [10:0]               lds_beats;
  logic [41:0]               lds_trap_base;
  logic [8:0]                lds_vgpr_count;
  logic                      lds_busy;
  logic                      lds_done;
  logic                      lds_bank_free;
  logic                      lds_unit_busy;
  logic                      lds_unit_done;
  logic                      lds_relay_start;
  logic                      lds_relay_restore;
  logic [9:0]                lds_relay_base;
  logic [10:0]               lds_relay_beats;
  logic                      lds_relay_busy;
  logic                      lds_relay_done;
  logic                      lds_relay_ready;
  logic [41:0]               lds_relay_trap_base;
  logic [8:0]                lds_relay_vgpr_count;
  logic                      lds_unit_word_ready;
  logic                      lds_relay_word_ready;
  logic                      lds_relay_clk;

  // RING STATUS
  logic [3:0]                slice_busy;
  logic [31:0]               trap_count;

  // RESET DISTRIBUTION
  // The five distribution flops hold the same value, so each also resets the
  // top's units nearest its destination: partition 0's the west column and
  // the notifications, partition 3's the LDS staging, each partition's its
  // register slice, and top_rst_n the units in the middle of the band. No
  // reset net then spans the block, and every unit still leaves reset on the
  // same edge.
  engine_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .top_rst_n    (top_rst_n),
    .slice_rst_n  (slice_rst_n),
    .engine_ready (engine_ready)
  );

  // SCAN
  // Chains 4i+j run through partition i's chain j. Chain 16 is the ring clock
  // chain, empty until insertion.
  assign scan_out[16] = 1'b0;
  assign unused_scan_in = scan_in[16];

  // PARTITION 0
  // Each partition is one hardened block and takes no parameter override,
  // so RETURN_TABLE_DEPTH here must equal the default in simd_slice.
  simd_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .rf_rd_valid       (rf0_rd_valid),
    .rf_rd_wave        (rf0_rd_wave),
    .rf_rd_vgpr        (rf0_rd_vgpr),
    .rf_rd_beat        (rf0_rd_beat),
    .rf_rd_data        (rf0_rd_data),
    .rf_rd_busy        (rf0_rd_busy),
    .rf_wr_valid       (rf0_wr_valid),
    .rf_wr_wave        (rf0_wr_wave),
    .rf_wr_vgpr        (rf0_wr_vgpr),
    .rf_wr_beat        (rf0_wr_beat),
    .rf_wr_data        (rf0_wr_data),
    .rf_wr_mask        (rf0_wr_mask),
    .rf_wr_busy        (rf0_wr_busy),
    .rf_wb_valid       (rf0_wb_valid),
    .rf_wb_wave        (rf0_wb_wave),
    .rf_wb_vgpr        (rf0_wb_vgpr),
    .cmd_valid         (slice_cmd_valid[0]),
    .cmd_ready         (slice_cmd_ready[0]),
    .cmd_restore       (slice_cmd_restore[0]),
    .cmd_wave          (slice_cmd_wave[0]),
    .cmd_vgpr_count    (slice_cmd_vgpr_count[0]),
    .cmd_lanes         (slice_cmd_lanes[0]),
    .done_valid        (slice_done_valid[0]),
    .done_wave         (slice_done_wave[0]),
    .vmem_issue_valid  (slice_issue_valid[0]),
    .vmem_issue_tag    (slice_issue_tag),
    .vmem_issue_wave   (slice_issue_wave),
    .vmem_issue_vgpr   (slice_issue_vgpr),
    .vmem_issue_count  (slice_issue_count),
    .vmem_return_valid (slice_return_valid[0]),
    .vmem_return_tag   (slice_return_tag),
    .table_error       (slice_table_error[0]),
    .table_error_clear (slice_table_error_clear[0]),
    .save_valid        (slice_save_valid[0]),
    .save_ready        (slice_save_ready[0]),
    .save_data         (slice_save_data[0]),
    .save_last         (slice_save_last[0]),
    .restore_valid     (slice_restore_valid[0]),
    .restore_ready     (slice_restore_ready[0]),
    .restore_data      (slice_restore_data[0]),
    .restore_credit    (slice_restore_credit[0])
  );

  // PARTITION 1
  simd_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .rf_rd_valid       (rf1_rd_valid),
    .rf_rd_wave        (rf1_rd_wave),
    .rf_rd_vgpr        (rf1_rd_vgpr),
    .rf_rd_beat        (rf1_rd_beat),
    .rf_rd_data        (rf1_rd_data),
    .rf_rd_busy        (rf1_rd_busy),
    .rf_wr_valid       (rf1_wr_valid),
    .rf_wr_wave        (rf1_wr_wave),
    .rf_wr_vgpr        (rf1_wr_vgpr),
    .rf_wr_beat        (rf1_wr_beat),
    .rf_wr_data        (rf1_wr_data),
    .rf_wr_mask        (rf1_wr_mask),
    .rf_wr_busy        (rf1_wr_busy),
    .rf_wb_valid       (rf1_wb_valid),
    .rf_wb_wave        (rf1_wb_wave),
    .rf_wb_vgpr        (rf1_wb_vgpr),
    .cmd_valid         (slice_cmd_valid[1]),
    .cmd_ready         (slice_cmd_ready[1]),
    .cmd_restore       (slice_cmd_restore[1]),
    .cmd_wave          (slice_cmd_wave[1]),
    .cmd_vgpr_count    (slice_cmd_vgpr_count[1]),
    .cmd_lanes         (slice_cmd_lanes[1]),
    .done_valid        (slice_done_valid[1]),
    .done_wave         (slice_done_wave[1]),
    .vmem_issue_valid  (slice_issue_valid[1]),
    .vmem_issue_tag    (slice_issue_tag),
    .vmem_issue_wave   (slice_issue_wave),
    .vmem_issue_vgpr   (slice_issue_vgpr),
    .vmem_issue_count  (slice_issue_count),
    .vmem_return_valid (slice_return_valid[1]),
    .vmem_return_tag   (slice_return_tag),
    .table_error       (slice_table_error[1]),
    .table_error_clear (slice_table_error_clear[1]),
    .save_valid        (slice_save_valid[1]),
    .save_ready        (slice_save_ready[1]),
    .save_data         (slice_save_data[1]),
    .save_last         (slice_save_last[1]),
    .restore_valid     (slice_restore_valid[1]),
    .restore_ready     (slice_restore_ready[1]),
    .restore_data      (slice_restore_data[1]),
    .restore_credit    (slice_restore_credit[1])
  );

  // PARTITION 2
  simd_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .rf_rd_valid       (rf2_rd_valid),
    .rf_rd_wave        (rf2_rd_wave),
    .rf_rd_vgpr        (rf2_rd_vgpr),
    .rf_rd_beat        (rf2_rd_beat),
    .rf_rd_data        (rf2_rd_data),
    .rf_rd_busy        (rf2_rd_busy),
    .rf_wr_valid       (rf2_wr_valid),
    .rf_wr_wave        (rf2_wr_wave),
    .rf_wr_vgpr        (rf2_wr_vgpr),
    .rf_wr_beat        (rf2_wr_beat),
    .rf_wr_data        (rf2_wr_data),
    .rf_wr_mask        (rf2_wr_mask),
    .rf_wr_busy        (rf2_wr_busy),
    .rf_wb_valid       (rf2_wb_valid),
    .rf_wb_wave        (rf2_wb_wave),
    .rf_wb_vgpr        (rf2_wb_vgpr),
    .cmd_valid         (slice_cmd_valid[2]),
    .cmd_ready         (slice_cmd_ready[2]),
    .cmd_restore       (slice_cmd_restore[2]),
    .cmd_wave          (slice_cmd_wave[2]),
    .cmd_vgpr_count    (slice_cmd_vgpr_count[2]),
    .cmd_lanes         (slice_cmd_lanes[2]),
    .done_valid        (slice_done_valid[2]),
    .done_wave         (slice_done_wave[2]),
    .vmem_issue_valid  (slice_issue_valid[2]),
    .vmem_issue_tag    (slice_issue_tag),
    .vmem_issue_wave   (slice_issue_wave),
    .vmem_issue_vgpr   (slice_issue_vgpr),
    .vmem_issue_count  (slice_issue_count),
    .vmem_return_valid (slice_return_valid[2]),
    .vmem_return_tag   (slice_return_tag),
    .table_error       (slice_table_error[2]),
    .table_error_clear (slice_table_error_clear[2]),
    .save_valid        (slice_save_valid[2]),
    .save_ready        (slice_save_ready[2]),
    .save_data         (slice_save_data[2]),
    .save_last         (slice_save_last[2]),
    .restore_valid     (slice_restore_valid[2]),
    .restore_ready     (slice_restore_ready[2]),
    .restore_data      (slice_restore_data[2]),
    .restore_credit    (slice_restore_credit[2])
  );

  // PARTITION 3
  simd_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .rf_rd_valid       (rf3_rd_valid),
    .rf_rd_wave        (rf3_rd_wave),
    .rf_rd_vgpr        (rf3_rd_vgpr),
    .rf_rd_beat        (rf3_rd_beat),
    .rf_rd_data        (rf3_rd_data),
    .rf_rd_busy        (rf3_rd_busy),
    .rf_wr_valid       (rf3_wr_valid),
    .rf_wr_wave        (rf3_wr_wave),
    .rf_wr_vgpr        (rf3_wr_vgpr),
    .rf_wr_beat        (rf3_wr_beat),
    .rf_wr_data        (rf3_wr_data),
    .rf_wr_mask        (rf3_wr_mask),
    .rf_wr_busy        (rf3_wr_busy),
    .rf_wb_valid       (rf3_wb_valid),
    .rf_wb_wave        (rf3_wb_wave),
    .rf_wb_vgpr        (rf3_wb_vgpr),
    .cmd_valid         (slice_cmd_valid[3]),
    .cmd_ready         (slice_cmd_ready[3]),
    .cmd_restore       (slice_cmd_restore[3]),
    .cmd_wave          (slice_cmd_wave[3]),
    .cmd_vgpr_count    (slice_cmd_vgpr_count[3]),
    .cmd_lanes         (slice_cmd_lanes[3]),
    .done_valid        (slice_done_valid[3]),
    .done_wave         (slice_done_wave[3]),
    .vmem_issue_valid  (slice_issue_valid[3]),
    .vmem_issue_tag    (slice_issue_tag),
    .vmem_issue_wave   (slice_issue_wave),
    .vmem_issue_vgpr   (slice_issue_vgpr),
    .vmem_issue_count  (slice_issue_count),
    .vmem_return_valid (slice_return_valid[3]),
    .vmem_return_tag   (slice_return_tag),
    .table_error       (slice_table_error[3]),
    .table_error_clear (slice_table_error_clear[3]),
    .save_valid        (slice_save_valid[3]),
    .save_ready        (slice_save_ready[3]),
    .save_data         (slice_save_data[3]),
    .save_last         (slice_save_last[3]),
    .restore_valid     (slice_restore_valid[3]),
    .restore_ready     (slice_restore_ready[3]),
    .restore_data      (slice_restore_data[3]),
    .restore_credit    (slice_restore_credit[3])
  );

  // SLICE PORTS
  for (genvar i = 0; i < 4; i++) begin : g_port
    engine_slice_port u_port (
      .clk                     (core_clk),
      .rst_n                   (slice_rst_n[i]),
      .scan_en                 (scan_en),
      .cmd_valid               (cmd_valid[i]),
      .cmd_restore             (cmd_restore),
      .cmd_wave                (cmd_wave),
      .cmd_vgpr_count          (cmd_vgpr_count),
      .cmd_lanes               (cmd_lanes),
      .done_valid              (partition_done[i]),
      .save_valid              (stream_valid[i]),
      .save_ready              (stream_ready[i]),
      .save_data               (stream_data[i]),
      .save_last               (stream_last[i]),
      .restore_valid           (word_valid[i]),
      .restore_ready           (word_ready[i]),
      .restore_data            (word_data),
      .restore_credit          (restore_credit[i]),
      .table_error             (table_error[i]),
      .table_error_clear       (table_error_clear[i]),
      .slice_cmd_valid         (slice_cmd_valid[i]),
      .slice_cmd_ready         (slice_cmd_ready[i]),
      .slice_cmd_restore       (slice_cmd_restore[i]),
      .slice_cmd_wave          (slice_cmd_wave[i]),
      .slice_cmd_vgpr_count    (slice_cmd_vgpr_count[i]),
      .slice_cmd_lanes         (slice_cmd_lanes[i]),
      .slice_done_valid        (slice_done_valid[i]),
      .slice_save_valid        (slice_save_valid[i]),
      .slice_save_ready        (slice_save_ready[i]),
      .slice_save_data         (slice_save_data[i]),
      .slice_save_last         (slice_save_last[i]),
      .slice_restore_valid     (slice_restore_valid[i]),
      .slice_restore_ready     (slice_restore_ready[i]),
      .slice_restore_data      (slice_restore_data[i]),
      .slice_restore_credit    (slice_restore_credit[i]),
      .slice_table_error       (slice_table_error[i]),
      .slice_table_error_clear (slice_table_error_clear[i])
    );

    assign stream_mask[i] = 4'b1111;
  end

  assign stream_mask[5] = 4'b1111;

  // NOTIFICATIONS
  engine_notify #(
    .RETURN_TABLE_DEPTH (RETURN_TABLE_DEPTH)
  ) u_notify (
    .core_clk           (core_clk),
    .rst_n              (slice_rst_n[0]),
    .engine_ready       (engine_ready),
    .vmem_issue_valid   (vmem_issue_valid),
    .vmem_issue_simd    (vmem_issue_simd),
    .vmem_issue_tag     (vmem_issue_tag),
    .vmem_issue_wave    (vmem_issue_wave),
    .vmem_issue_vgpr    (vmem_issue_vgpr),
    .vmem_issue_count   (vmem_issue_count),
    .vmem_return_valid  (vmem_return_valid),
    .vmem_return_simd   (vmem_return_simd),
    .vmem_return_tag    (vmem_return_tag),
    .slice_issue_valid  (slice_issue_valid),
    .slice_issue_tag    (slice_issue_tag),
    .slice_issue_wave   (slice_issue_wave),
    .slice_issue_vgpr   (slice_issue_vgpr),
    .slice_issue_count  (slice_issue_count),
    .slice_return_valid (slice_return_valid),
    .slice_return_tag   (slice_return_tag)
  );

  // TRAP CONTROL
  engine_trap_control u_trap_control (
    .clk                  (core_clk),
    .rst_n                (slice_rst_n[0]),
    .scan_en              (scan_en),
    .trap_valid           (trap_valid),
    .trap_ready           (trap_ready),
    .trap_restore         (trap_restore),
    .trap_simd            (trap_simd),
    .trap_wave            (trap_wave),
    .trap_lanes           (trap_lanes),
    .trap_base            (trap_base),
    .trap_vgpr_count      (trap_vgpr_count),
    .trap_sgpr_count      (trap_sgpr_count),
    .trap_lds_base        (trap_lds_base),
    .trap_lds_size        (trap_lds_size),
    .trap_done_valid      (trap_done_valid),
    .trap_done_simd       (trap_done_simd),
    .trap_done_wave       (trap_done_wave),
    .trap_done_error      (trap_done_error),
    .cmd_valid            (cmd_valid),
    .cmd_restore          (cmd_restore),
    .cmd_wave             (cmd_wave),
    .cmd_vgpr_count       (cmd_vgpr_count),
    .cmd_lanes            (cmd_lanes),
    .partition_done       (partition_done),
    .table_error          (table_error),
    .partition_start      (partition_start),
    .partition_start_any  (partition_start_any),
    .partition_restore    (partition_restore),
    .partition_base       (partition_base),
    .partition_vgpr_count (partition_vgpr_count),
    .collector_start      (collector_start),
    .collector_restore    (collector_restore),
    .collector_simd       (collector_simd),
    .collector_wave       (collector_wave),
    .collector_pairs      (collector_pairs),
    .collector_base       (collector_base),
    .collector_busy       (collector_busy),
    .collector_done       (collector_done),
    .lds_start            (lds_start),
    .lds_restore          (lds_restore),
    .lds_base             (lds_base),
    .lds_beats            (lds_beats),
    .lds_trap_base        (lds_trap_base),
    .lds_vgpr_count       (lds_vgpr_count),
    .lds_busy             (lds_busy),
    .lds_done             (lds_done),
    .stream_flushed       (beat_flushed),
    .beat_accepted        (beat_accepted),
    .beat_completed       (beat_completed),
    .slice_busy           (slice_busy),
    .trap_count           (trap_count)
  );

  // PARTITION STREAM RELAY
  // Trap control starts each partition stream in address generation, 500 um
  // away, whose first address is an addition on the trap base. The start and
  // its fields pass one register beside address generation, so the addition
  // starts from flops there. The stream starts two cycles after acceptance,
  // long before its first word or restore read.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      partition_relay_start <= 4'b0000;
    end else begin
      partition_relay_start <= partition_start;
    end
  end

  clock_gate u_partition_relay_gate (
    .clk       (core_clk),
    .enable    (partition_start_any),
    .scan_en   (scan_en),
    .gated_clk (partition_relay_clk)
  );

  always_ff @(posedge partition_relay_clk) begin
    partition_relay_restore <= partition_restore;
    partition_relay_base <= partition_base;
    partition_relay_vgpr_count <= partition_vgpr_count;
  end

  // ADDRESS GENERATION
  engine_address u_address (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .partition_start      (partition_relay_start),
    .partition_restore    (partition_relay_restore),
    .partition_base       (partition_relay_base),
    .partition_vgpr_count (partition_relay_vgpr_count),
    .collector_start      (collector_start),
    .collector_restore    (collector_restore),
    .collector_base       (collector_base),
    .collector_pairs      (collector_pairs),
    .lds_start            (lds_relay_start),
    .lds_restore          (lds_relay_restore),
    .lds_trap_base        (lds_relay_trap_base),
    .lds_vgpr_count       (lds_relay_vgpr_count),
    .lds_beats            (lds_relay_beats),
    .beat_granted         (beat_granted),
    .beat_address         (beat_address),
    .restore_credit       (restore_credit),
    .collector_beat_free  (collector_beat_free),
    .lds_bank_free        (lds_bank_free),
    .mem_rd_valid         (mem_rd_valid),
    .mem_rd_ready         (mem_rd_ready),
    .mem_rd_addr          (mem_rd_addr),
    .mem_rd_id            (mem_rd_id)
  );

  // WRITE ARBITER
  engine_write_arbiter u_write_arbiter (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .stream_data    (stream_data),
    .stream_last    (stream_last),
    .stream_mask    (stream_mask),
    .beat_address   (beat_address),
    .beat_granted   (beat_granted),
    .beat_flushed   (beat_flushed),
    .beat_accepted  (beat_accepted),
    .beat_completed (beat_completed),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_be      (mem_wr_be),
    .mem_wr_done    (mem_wr_done)
  );

  // RESTORE DISTRIBUTOR
  engine_restore_distributor u_restore_distributor (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_data  (mem_rsp_data),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data)
  );

  // SCALAR AND STATE COLLECTOR
  engine_state_collector u_state_collector (
    .clk             (core_clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .engine_ready    (engine_ready),
    .start           (collector_start),
    .start_restore   (collector_restore),
    .start_simd      (collector_simd),
    .start_wave      (collector_wave),
    .start_pairs     (collector_pairs),
    .busy            (collector_busy),
    .done            (collector_done),
    .stream_valid    (stream_valid[4]),
    .stream_ready    (stream_ready[4]),
    .stream_data     (stream_data[4]),
    .stream_last     (stream_last[4]),
    .stream_mask     (stream_mask[4]),
    .word_valid      (word_valid[4]),
    .word_ready      (word_ready[4]),
    .word_data       (word_data),
    .beat_free       (collector_beat_free),
    .sgpr_rd_valid   (sgpr_rd_valid),
    .sgpr_rd_ready   (sgpr_rd_ready),
    .sgpr_rd_simd    (sgpr_rd_simd),
    .sgpr_rd_wave    (sgpr_rd_wave),
    .sgpr_rd_index   (sgpr_rd_index),
    .sgpr_rsp_valid  (sgpr_rsp_valid),
    .sgpr_rsp_data   (sgpr_rsp_data),
    .sgpr_wr_valid   (sgpr_wr_valid),
    .sgpr_wr_ready   (sgpr_wr_ready),
    .sgpr_wr_simd    (sgpr_wr_simd),
    .sgpr_wr_wave    (sgpr_wr_wave),
    .sgpr_wr_index   (sgpr_wr_index),
    .sgpr_wr_data    (sgpr_wr_data),
    .state_rd_valid  (state_rd_valid),
    .state_rd_ready  (state_rd_ready),
    .state_rd_simd   (state_rd_simd),
    .state_rd_wave   (state_rd_wave),
    .state_rd_index  (state_rd_index),
    .state_rsp_valid (state_rsp_valid),
    .state_rsp_data  (state_rsp_data),
    .state_wr_valid  (state_wr_valid),
    .state_wr_ready  (state_wr_ready),
    .state_wr_simd   (state_wr_simd),
    .state_wr_wave   (state_wr_wave),
    .state_wr_index  (state_wr_index),
    .state_wr_data   (state_wr_data)
  );

  // LDS RELAY
  // Trap control and the LDS staging stand 900 um apart, so the start, its
  // fields, busy and done pass one register in the middle of the band, and
  // so does engine_ready on its way from the west edge. Address generation
  // takes the relayed start too, so the LDS stream and its unit start
  // together. The relayed busy also covers the two cycles in which a start is
  // on its way, so trap control never starts the unit twice.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      lds_relay_start <= 1'b0;
      lds_relay_busy <= 1'b0;
      lds_relay_done <= 1'b0;
      lds_relay_word_ready <= 1'b0;
    end else begin
      lds_relay_start <= lds_start;
      lds_relay_busy <= lds_unit_busy || lds_start || lds_relay_start;
      lds_relay_done <= lds_unit_done;
      lds_relay_word_ready <= lds_unit_word_ready;
    end
  end

  // The LDS staging's restore ready is a level, high from the start of a
  // restore until its last word is written, and words reach it only for reads
  // issued after that start. Seen one cycle late at the distributor, it
  // therefore loses no word.
  assign word_ready[5] = lds_relay_word_ready;

  // The relayed engine_ready has no reset of its own, because engine_ready
  // is low during reset. It then differs from the other units' delayed
  // copies, which synthesis would otherwise merge with it.
  always_ff @(posedge core_clk) begin
    lds_relay_ready <= engine_ready;
  end

  clock_gate u_lds_relay_gate (
    .clk       (core_clk),
    .enable    (lds_start),
    .scan_en   (scan_en),
    .gated_clk (lds_relay_clk)
  );

  always_ff @(posedge lds_relay_clk) begin
    lds_relay_restore <= lds_restore;
    lds_relay_base <= lds_base;
    lds_relay_beats <= lds_beats;
    lds_relay_trap_base <= lds_trap_base;
    lds_relay_vgpr_count <= lds_vgpr_count;
  end

  assign lds_busy = lds_relay_busy;
  assign lds_done = lds_relay_done;

  // LDS STAGING
  engine_lds_staging u_lds_staging (
    .clk           (core_clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .engine_ready  (lds_relay_ready),
    .start         (lds_relay_start),
    .start_restore (lds_relay_restore),
    .start_base    (lds_relay_base),
    .start_beats   (lds_relay_beats),
    .busy          (lds_unit_busy),
    .done          (lds_unit_done),
    .bank_free     (lds_bank_free),
    .stream_valid  (stream_valid[5]),
    .stream_ready  (stream_ready[5]),
    .stream_data   (stream_data[5]),
    .stream_last   (stream_last[5]),
    .word_valid    (word_valid[5]),
    .word_ready    (lds_unit_word_ready),
    .word_data     (word_data),
    .lds_rd_valid  (lds_rd_valid),
    .lds_rd_ready  (lds_rd_ready),
    .lds_rd_addr   (lds_rd_addr),
    .lds_rsp_valid (lds_rsp_valid),
    .lds_rsp_data  (lds_rsp_data),
    .lds_wr_valid  (lds_wr_valid),
    .lds_wr_ready  (lds_wr_ready),
    .lds_wr_addr   (lds_wr_addr),
    .lds_wr_data   (lds_wr_data)
  );

  // REGISTER RING NODE
  engine_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[0]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (ring_node_id),
    .engine_ready      (engine_ready),
    .slice_busy        (slice_busy),
    .collector_busy    (collector_busy),
    .lds_busy          (lds_busy),
    .table_error       (table_error),
    .trap_count        (trap_count),
    .table_error_clear (table_error_clear)
  );

endmodule
