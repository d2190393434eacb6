// Two ping-pong staging banks of 64 rows by 512 bits, with fill, write and read-out control.
module slice_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restore_mode,
  input  logic [9:0]   last_row,

  // RESERVATIONS
  input  logic         reserve,
  output logic         fill_ready,
  output logic         reserve_last,

  // ROWS IN
  input  logic         save_row_valid,
  input  logic [511:0] save_row_data,
  input  logic         restore_word_valid,
  input  logic         restore_word_high,
  input  logic [255:0] restore_word_data,

  // ROWS OUT
  output logic         row_valid,
  output logic [511:0] row_data,
  output logic         row_last,
  input  logic         row_take
);

  // RESERVATIONS
  // A row is reserved when its save read is issued or its restore low word is
  // taken. The bank closes on its 64th row or on the wave's last row, and the
  // fill moves to the other bank once that bank has been read out.
  logic       fill_bank;
  logic [5:0] fill_row;
  logic [9:0] reserved_count;
  logic       reserve_close;
  logic [1:0] bank_open;
  logic [1:0] bank_released;       // read-out of the bank ends at this edge
  logic       ready_after_reserve;
  logic       ready_after_idle;

  assign reserve_last  = reserved_count == last_row;
  assign reserve_close = fill_row == 6'd63 || reserve_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank      <= 1'b0;
      fill_row       <= 6'd0;
      reserved_count <= 10'd0;
    end else if (reserve) begin
      if (reserve_close) begin
        fill_bank <= !fill_bank;
        fill_row  <= 6'd0;
      end else begin
        fill_row <= fill_row + 6'd1;
      end
      if (reserve_last) begin
        reserved_count <= 10'd0;
      end else begin
        reserved_count <= reserved_count + 10'd1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_open
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_open[bank] <= 1'b1;
      end else if (bank_released[bank]) begin
        bank_open[bank] <= 1'b1;
      end else if (reserve && reserve_close && fill_bank == 1'(bank)) begin
        bank_open[bank] <= 1'b0;
      end
    end
  end

  // FILL READY
  // Kept as one flop so that the save decision sees no bank logic. The
  // reserve input only selects between two precomputed values.
  assign ready_after_reserve = !reserve_close || bank_open[!fill_bank] || bank_released[!fill_bank];
  assign ready_after_idle    = bank_open[fill_bank] || bank_released[fill_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b1;
    end else if (reserve) begin
      fill_ready <= ready_after_reserve;
    end else begin
      fill_ready <= ready_after_idle;
    end
  end

  // WRITE ROW
  logic         write_valid;
  logic [511:0] write_data;
  logic         write_low_enable;
  logic         write_high_enable;
  logic         write_low_clk;
  logic         write_high_clk;

  assign write_low_enable  = save_row_valid || (restore_word_valid && !restore_word_high);
  assign write_high_enable = save_row_valid || (restore_word_valid && restore_word_high);

  clock_gate u_write_low_gate (
    .clk       (clk),
    .enable    (write_low_enable),
    .scan_en   (scan_en),
    .gated_clk (write_low_clk)
  );

  clock_gate u_write_high_gate (
    .clk       (clk),
    .enable    (write_high_enable),
    .scan_en   (scan_en),
    .gated_clk (write_high_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_data[255:0] <= restore_mode ? restore_word_data : save_row_data[255:0];
  end

  always_ff @(posedge write_high_clk) begin
    write_data[511:256] <= restore_mode ? restore_word_data : save_row_data[511:256];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= save_row_valid || (restore_word_valid && restore_word_high);
    end
  end

  // WRITE SIDE
  // Rows are written in the order they were reserved, so the write side keeps
  // its own bank, row and count and closes banks where the reservations did.
  logic       write_bank;
  logic [5:0] write_row;
  logic [9:0] written_count;
  logic       write_last;
  logic       write_close;
  logic [1:0] bank_readable;
  logic [5:0] bank_final_row [2];
  logic [1:0] bank_holds_last;

  assign write_last  = written_count == last_row;
  assign write_close = write_row == 6'd63 || write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank    <= 1'b0;
      write_row     <= 6'd0;
      written_count <= 10'd0;
    end else if (write_valid) begin
      if (write_close) begin
        write_bank <= !write_bank;
        write_row  <= 6'd0;
      end else begin
        write_row <= write_row + 6'd1;
      end
      if (write_last) begin
        written_count <= 10'd0;
      end else begin
        written_count <= written_count + 10'd1;
      end
    end
  end

  // READ-OUT
  // A read is started at most every other cycle and its row is loaded only
  // if the row register frees up in the cycle the data arrives. Otherwise the
  // data is dropped and the same row is read again, because the macro output
  // is valid for one cycle only.
  logic       read_bank;
  logic [5:0] read_row;
  logic       read_start;
  logic       flight;              // macro output valid this cycle
  logic       flight_bank;
  logic       flight_final;        // the bank's final row
  logic       flight_last;         // the wave's last row
  logic       row_load;

  assign read_start = bank_readable[read_bank] && !flight;
  assign row_load   = flight && (!row_valid || row_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 1'b0;
    end else begin
      flight <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      flight_bank  <= read_bank;
      flight_final <= read_row == bank_final_row[read_bank];
      flight_last  <= read_row == bank_final_row[read_bank] && bank_holds_last[read_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_row  <= 6'd0;
    end else if (row_load) begin
      if (flight_final) begin
        read_bank <= !read_bank;
        read_row  <= 6'd0;
      end else begin
        read_row <= read_row + 6'd1;
      end
    end
  end

  // BANK STATE
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    assign bank_released[bank] = row_load && flight_final && flight_bank == 1'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_readable[bank] <= 1'b0;
      end else if (write_valid && write_close && write_bank == 1'(bank)) begin
        bank_readable[bank] <= 1'b1;
      end else if (bank_released[bank]) begin
        bank_readable[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid && write_close && write_bank == 1'(bank)) begin
        bank_final_row[bank]  <= write_row;
        bank_holds_last[bank] <= write_last;
      end
    end
  end

  // MACROS
  // Bank 0 is A and bank 1 is B. The write bank is never readable, so a bank
  // sees at most one of the two accesses in a cycle.
  logic [255:0] macro_read_data [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [5:0] bank_address;

    assign bank_write   = write_valid && write_bank == 1'(bank);
    assign bank_enable  = bank_write || (read_start && read_bank == 1'(bank));
    assign bank_address = bank_write ? write_row : read_row;

    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_64x256 u_sram (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .addr       (bank_address),
        .write_data (write_data[256*half +: 256]),
        .read_data  (macro_read_data[bank][half])
      );
    end
  end

  // ROW REGISTER
  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {macro_read_data[flight_bank][1], macro_read_data[flight_bank][0]};
    row_last <= flight_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_take) begin
      row_valid <= 1'b0;
    end
  end

endmodule
