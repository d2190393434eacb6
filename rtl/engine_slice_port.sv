// Register slice between one partition's north pins and the north band.
module engine_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BAND SIDE
  input  logic         cmd_valid,
  input  logic         cmd_restore,
  input  logic [3:0]   cmd_wave,
  input  logic [8:0]   cmd_vgpr_count,
  input  logic [6:0]   cmd_lanes,
  output logic         done_valid,
  output logic         save_valid,
  input  logic         save_ready,
  output logic [255:0] save_data,
  output logic         save_last,
  input  logic         restore_valid,
  output logic         restore_ready,
  input  logic [255:0] restore_data,
  output logic         restore_credit,
  output logic         table_error,
  input  logic         table_error_clear,

  // PARTITION SIDE
  output logic         slice_cmd_valid,
  input  logic         slice_cmd_ready,
  output logic         slice_cmd_restore,
  output logic [3:0]   slice_cmd_wave,
  output logic [8:0]   slice_cmd_vgpr_count,
  output logic [6:0]   slice_cmd_lanes,
  input  logic         slice_done_valid,
  input  logic         slice_save_valid,
  output logic         slice_save_ready,
  input  logic [255:0] slice_save_data,
  input  logic         slice_save_last,
  output logic         slice_restore_valid,
  input  logic         slice_restore_ready,
  output logic [255:0] slice_restore_data,
  input  logic         slice_restore_credit,
  input  logic         slice_table_error,
  output logic         slice_table_error_clear
);

  // COMMAND
  // Trap control sends a partition its next command only after the last one
  // has completed, so the partition has always taken the previous command and
  // one entry is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cmd_valid <= 1'b0;
    end else if (cmd_valid) begin
      slice_cmd_valid <= 1'b1;
    end else if (slice_cmd_ready) begin
      slice_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      slice_cmd_restore <= cmd_restore;
      slice_cmd_wave <= cmd_wave;
      slice_cmd_vgpr_count <= cmd_vgpr_count;
      slice_cmd_lanes <= cmd_lanes;
    end
  end

  // SAVE STREAM
  skid_buffer #(
    .WIDTH (257)
  ) u_save_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_save_valid),
    .in_ready  (slice_save_ready),
    .in_data   ({slice_save_last, slice_save_data}),
    .out_valid (save_valid),
    .out_ready (save_ready),
    .out_data  ({save_last, save_data})
  );

  // RESTORE STREAM
  skid_buffer #(
    .WIDTH (256)
  ) u_restore_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (restore_valid),
    .in_ready  (restore_ready),
    .in_data   (restore_data),
    .out_valid (slice_restore_valid),
    .out_ready (slice_restore_ready),
    .out_data  (slice_restore_data)
  );

  // PULSES AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      restore_credit <= 1'b0;
      table_error <= 1'b0;
      slice_table_error_clear <= 1'b0;
    end else begin
      done_valid <= slice_done_valid;
      restore_credit <= slice_restore_credit;
      table_error <= slice_table_error;
      slice_table_error_clear <= table_error_clear;
    end
  end

endmodule
