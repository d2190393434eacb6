// Command control, the save pointer with its issue decision, and the restore write pointer.
module slice_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // COMMAND AND COMPLETION PINS
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_restore,
  input  logic [3:0]   cmd_wave,
  input  logic [8:0]   cmd_vgpr_count,
  input  logic [6:0]   cmd_lanes,
  output logic         done_valid,
  output logic [3:0]   done_wave,
  output logic         restore_credit,

  // MODE
  output logic         save_active,
  output logic         restore_active,
  output logic         restore_mode,
  output logic [9:0]   last_row,           // {vgpr_count - 1, 3}

  // REGISTER FILE STATUS
  input  logic         read_busy,
  input  logic         write_busy,
  input  logic         writeback_valid,
  input  logic [3:0]   writeback_wave,
  input  logic [7:0]   writeback_vgpr,

  // RETURN TABLE
  input  logic         save_blocked,
  output logic [3:0]   save_wave,
  output logic [7:0]   save_vgpr,
  output logic         save_vgpr_advance,

  // STAGING
  input  logic         fill_ready,
  input  logic         reserve_last,
  output logic         save_reserve,
  input  logic         row_valid,
  output logic         restore_row_take,
  input  logic         save_finished,

  // REGISTER FILE REQUESTS
  output logic         read_issue,
  output logic [3:0]   read_wave,
  output logic [7:0]   read_vgpr,
  output logic [1:0]   read_beat,
  output logic         write_issue,
  output logic [3:0]   write_wave,
  output logic [7:0]   write_vgpr,
  output logic [1:0]   write_beat,
  output logic [15:0]  write_lane_mask
);

  // COMMAND
  logic       command_accept;
  logic       command_start;         // first cycle with the command registers loaded
  logic       command_busy;
  logic [3:0] command_wave;
  logic [8:0] command_count;
  logic [6:0] command_lanes;
  logic       command_empty;
  logic       command_done;

  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      restore_mode  <= cmd_restore;
      command_wave  <= cmd_wave;
      command_count <= cmd_vgpr_count;
      command_lanes <= cmd_lanes;
    end
  end

  assign command_empty = command_count == 9'd0;
  assign last_row      = {8'(command_count - 9'd1), 2'b11};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start <= 1'b0;
    end else begin
      command_start <= command_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
    end else if (command_accept) begin
      command_busy <= 1'b1;
    end else if (command_done) begin
      command_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !command_accept && !command_busy;
    end
  end

  // COMPLETION
  logic restore_finish;

  assign command_done = (command_start && command_empty) || (save_active && save_finished) || restore_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= command_done;
    end
  end

  always_ff @(posedge clk) begin
    if (command_done) begin
      done_wave <= command_wave;
    end
  end

  // SAVE POINTER
  // The pointer walks {vgpr, beat}. Issue starts one cycle after the pointer
  // and wave are loaded, so that the table match has been computed for them.
  logic       issue_enable;
  logic [9:0] save_row;
  logic       writeback_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_active <= 1'b0;
    end else if (command_start && !restore_mode && !command_empty) begin
      save_active <= 1'b1;
    end else if (save_finished) begin
      save_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable <= 1'b0;
    end else if (command_start && !restore_mode && !command_empty) begin
      issue_enable <= 1'b1;
    end else if (save_reserve && reserve_last) begin
      issue_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_row <= 10'd0;
    end else if (command_accept) begin
      save_row <= 10'd0;
    end else if (save_reserve) begin
      save_row <= save_row + 10'd1;
    end
  end

  assign save_wave = command_wave;
  assign save_vgpr = save_row[9:2];

  // SAVE-ISSUE DECISION
  // Every term is a flop or a short function of flops. The writeback and
  // read-busy flops describe the cycle in which this read will be on the bus.
  assign writeback_hit = writeback_valid && writeback_wave == command_wave && writeback_vgpr == save_row[9:2];

  assign save_reserve = issue_enable && fill_ready && !read_busy && !writeback_hit && !save_blocked;

  assign save_vgpr_advance = save_reserve && save_row[1:0] == 2'd3;

  assign read_issue = save_reserve;
  assign read_wave  = command_wave;
  assign read_vgpr  = save_row[9:2];
  assign read_beat  = save_row[1:0];

  // RESTORE WRITES
  logic [9:0] restore_row;
  logic       restore_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_active <= 1'b0;
    end else if (command_start && restore_mode && !command_empty) begin
      restore_active <= 1'b1;
    end else if (write_issue && restore_last) begin
      restore_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_row <= 10'd0;
    end else if (command_accept) begin
      restore_row <= 10'd0;
    end else if (write_issue) begin
      restore_row <= restore_row + 10'd1;
    end
  end

  assign restore_last = restore_row == last_row;

  assign write_issue      = restore_active && row_valid && !write_busy;
  assign restore_row_take = write_issue;

  assign write_wave = command_wave;
  assign write_vgpr = restore_row[9:2];
  assign write_beat = restore_row[1:0];

  // Lane 16 * beat + i is written when it is below the launched lane count.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_mask
    assign write_lane_mask[lane] = {1'b0, restore_row[1:0], 4'(lane)} < command_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_finish <= 1'b0;
      restore_credit <= 1'b0;
    end else begin
      restore_finish <= write_issue && restore_last;
      restore_credit <= write_issue;
    end
  end

endmodule
