// Staging rows to 256-bit save words, and restore words back to row halves.
module slice_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         save_active,
  input  logic         restore_active,

  // SAVE STREAM PINS
  output logic         save_valid,
  input  logic         save_ready,
  output logic [255:0] save_data,
  output logic         save_last,

  // RESTORE STREAM PINS
  input  logic         restore_valid,
  output logic         restore_ready,
  input  logic [255:0] restore_data,

  // STAGING ROWS OUT
  input  logic         row_valid,
  input  logic [511:0] row_data,
  input  logic         row_last,
  output logic         save_row_take,
  output logic         save_finished,

  // STAGING ROWS IN
  input  logic         fill_ready,
  output logic         restore_reserve,
  output logic         restore_word_valid,
  output logic         restore_word_high,
  output logic [255:0] restore_word_data
);

  // PACKER
  logic         word_valid;
  logic         word_ready;
  logic         word_high;
  logic [255:0] word_data;
  logic         word_last;

  assign word_valid    = save_active && row_valid;
  assign word_data     = word_high ? row_data[511:256] : row_data[255:0];
  assign word_last     = word_high && row_last;
  assign save_row_take = word_valid && word_ready && word_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_high <= 1'b0;
    end else if (word_valid && word_ready) begin
      word_high <= !word_high;
    end
  end

  skid_buffer #(
    .WIDTH (257)
  ) u_save_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_last, word_data}),
    .out_valid (save_valid),
    .out_ready (save_ready),
    .out_data  ({save_last, save_data})
  );

  // LAST WORD TAKEN
  // The acceptance of the last word is registered, so save_ready reaches only
  // this flop and the skid buffer. Completion follows a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_finished <= 1'b0;
    end else begin
      save_finished <= save_valid && save_ready && save_last;
    end
  end

  // UNPACKER
  // The buffer is held in reset outside a restore, which keeps restore_ready
  // low. A low word is taken only when the fill bank has a row for it.
  logic         restore_reset_n;
  logic         pair_valid;
  logic         pair_take;
  logic         pair_high;
  logic [255:0] pair_data;

  assign restore_reset_n = rst_n && restore_active;

  skid_buffer #(
    .WIDTH (256)
  ) u_restore_buffer (
    .clk       (clk),
    .rst_n     (restore_reset_n),
    .scan_en   (scan_en),
    .in_valid  (restore_valid),
    .in_ready  (restore_ready),
    .in_data   (restore_data),
    .out_valid (pair_valid),
    .out_ready (pair_take),
    .out_data  (pair_data)
  );

  assign pair_take          = pair_valid && (pair_high || fill_ready);
  assign restore_reserve    = pair_take && !pair_high;
  assign restore_word_valid = pair_take;
  assign restore_word_high  = pair_high;
  assign restore_word_data  = pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_high <= 1'b0;
    end else if (pair_take) begin
      pair_high <= !pair_high;
    end
  end

endmodule
