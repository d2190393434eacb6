// Splits memory read returns into 256-bit words for the six restore streams.
module engine_restore_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MEMORY READ RETURN
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [2:0]   mem_rsp_id,
  input  logic [511:0] mem_rsp_data,

  // WORD BUS (0..3 partitions, 4 collector, 5 LDS)
  output logic [5:0]   word_valid,
  input  logic [5:0]   word_ready,
  output logic [255:0] word_data
);

  logic         take;
  logic         beat_valid;
  logic         beat_done;
  logic [2:0]   beat_id;
  logic [511:0] beat_data;
  logic         spare_valid;
  logic [2:0]   spare_id;
  logic [511:0] spare_data;
  logic         main_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         main_clk;
  logic         spare_clk;
  logic         high_phase;
  logic         known_id;
  logic         word_taken;

  // RETURN PORT
  // mem_rsp_ready is low in the cycle after every transfer, so at most one
  // beat is taken every two cycles and the next beat arrives as the current
  // one sends its second word. The spare entry holds a beat taken while the
  // word bus is stalled, and the ready stays low until it drains.
  assign take = mem_rsp_valid && mem_rsp_ready;
  assign main_load = (take && (!beat_valid || beat_done) && !spare_valid) || (beat_done && spare_valid);
  assign spare_load = take && beat_valid && !beat_done;
  assign spare_valid_next = spare_load || (spare_valid && !beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rsp_ready <= 1'b0;
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      mem_rsp_ready <= !take && !spare_valid_next;
      beat_valid <= main_load || (beat_valid && !beat_done);
      spare_valid <= spare_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      beat_id <= spare_id;
      beat_data <= spare_data;
    end else begin
      beat_id <= mem_rsp_id;
      beat_data <= mem_rsp_data;
    end
  end

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_id <= mem_rsp_id;
    spare_data <= mem_rsp_data;
  end

  // WORD SPLIT
  // Returns with an id above 5 have no destination and are dropped whole.
  assign known_id = beat_id < 3'd6;
  assign word_data = high_phase ? beat_data[511:256] : beat_data[255:0];

  for (genvar s = 0; s < 6; s++) begin : g_word
    assign word_valid[s] = beat_valid && (beat_id == 3'(s));
  end

  assign word_taken = beat_valid && known_id && word_ready[beat_id];
  assign beat_done = (word_taken && high_phase) || (beat_valid && !known_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_phase <= 1'b0;
    end else if (word_taken) begin
      high_phase <= !high_phase;
    end
  end

endmodule
