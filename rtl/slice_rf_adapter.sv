// Register file port flops and the quarter rotation between bus order and lane order.
module slice_rf_adapter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER FILE PINS
  output logic         rf_rd_valid,
  output logic [3:0]   rf_rd_wave,
  output logic [7:0]   rf_rd_vgpr,
  output logic [1:0]   rf_rd_beat,
  input  logic [511:0] rf_rd_data,
  input  logic         rf_rd_busy,
  output logic         rf_wr_valid,
  output logic [3:0]   rf_wr_wave,
  output logic [7:0]   rf_wr_vgpr,
  output logic [1:0]   rf_wr_beat,
  output logic [511:0] rf_wr_data,
  output logic [15:0]  rf_wr_mask,
  input  logic         rf_wr_busy,
  input  logic         rf_wb_valid,
  input  logic [3:0]   rf_wb_wave,
  input  logic [7:0]   rf_wb_vgpr,

  // PORT STATUS FOR THE NEXT CYCLE
  output logic         read_busy,
  output logic         write_busy,
  output logic         writeback_valid,
  output logic [3:0]   writeback_wave,
  output logic [7:0]   writeback_vgpr,

  // SAVE READS
  input  logic         read_issue,
  input  logic [3:0]   read_wave,
  input  logic [7:0]   read_vgpr,
  input  logic [1:0]   read_beat,
  output logic         read_row_valid,
  output logic [511:0] read_row_data,

  // RESTORE WRITES
  input  logic         write_issue,
  input  logic [3:0]   write_wave,
  input  logic [7:0]   write_vgpr,
  input  logic [1:0]   write_beat,
  input  logic [511:0] write_row_data,
  input  logic [15:0]  write_lane_mask
);

  // Lane quarter q of beat b of VGPR v sits in bus quarter (q + v + b) mod 4.
  function automatic logic [511:0] bus_to_lanes(input logic [511:0] bus, input logic [1:0] rotation);
    logic [511:0] lanes;
    logic [1:0]   source;
    for (int quarter = 0; quarter < 4; quarter++) begin
      source = 2'(quarter) + rotation;
      lanes[128*quarter +: 128] = bus[128*source +: 128];
    end
    return lanes;
  endfunction

  function automatic logic [511:0] lanes_to_bus(input logic [511:0] lanes, input logic [1:0] rotation);
    logic [511:0] bus;
    logic [1:0]   source;
    for (int quarter = 0; quarter < 4; quarter++) begin
      source = 2'(quarter) - rotation;
      bus[128*quarter +: 128] = lanes[128*source +: 128];
    end
    return bus;
  endfunction

  function automatic logic [15:0] mask_to_bus(input logic [15:0] lanes, input logic [1:0] rotation);
    logic [15:0] bus;
    logic [1:0]  source;
    for (int quarter = 0; quarter < 4; quarter++) begin
      source = 2'(quarter) - rotation;
      bus[4*quarter +: 4] = lanes[4*source +: 4];
    end
    return bus;
  endfunction

  // INPUT FLOPS
  // These take the pin directly and need no reset, because the senders hold
  // them low until the engine is ready.
  always_ff @(posedge clk) begin
    read_busy       <= rf_rd_busy;
    write_busy      <= rf_wr_busy;
    writeback_valid <= rf_wb_valid;
    writeback_wave  <= rf_wb_wave;
    writeback_vgpr  <= rf_wb_vgpr;
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_rd_valid <= 1'b0;
    end else begin
      rf_rd_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    rf_rd_wave <= read_wave;
    rf_rd_vgpr <= read_vgpr;
    rf_rd_beat <= read_beat;
  end

  // READ DATA PIPELINE
  logic       waiting_valid;        // request one cycle on the bus
  logic       arriving_valid;       // data on rf_rd_data this cycle
  logic       captured_valid;       // data in read_data this cycle
  logic [1:0] issued_rotation;
  logic [1:0] waiting_rotation;
  logic [1:0] arriving_rotation;
  logic [1:0] captured_rotation;

  assign issued_rotation = rf_rd_vgpr[1:0] + rf_rd_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid  <= 1'b0;
      arriving_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      waiting_valid  <= rf_rd_valid;
      arriving_valid <= waiting_valid;
      captured_valid <= arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    waiting_rotation  <= issued_rotation;
    arriving_rotation <= waiting_rotation;
    captured_rotation <= arriving_rotation;
  end

  logic         read_data_clk;
  logic [511:0] read_data;

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (arriving_valid),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= rf_rd_data;
  end

  assign read_row_valid = captured_valid;
  assign read_row_data  = bus_to_lanes(read_data, captured_rotation);

  // WRITE REQUEST
  logic [1:0] write_rotation;
  logic       write_clk;

  assign write_rotation = write_vgpr[1:0] + write_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_valid <= 1'b0;
    end else begin
      rf_wr_valid <= write_issue;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_issue),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rf_wr_wave <= write_wave;
    rf_wr_vgpr <= write_vgpr;
    rf_wr_beat <= write_beat;
    rf_wr_data <= lanes_to_bus(write_row_data, write_rotation);
    rf_wr_mask <= mask_to_bus(write_lane_mask, write_rotation);
  end

endmodule
