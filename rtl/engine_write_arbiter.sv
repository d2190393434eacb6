// Round-robin merge of the six save streams onto the memory write channel.
module engine_write_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // SAVE STREAMS (0..3 partitions, 4 collector, 5 LDS)
  input  logic [5:0]        stream_valid,
  output logic [5:0]        stream_ready,
  input  logic [5:0][255:0] stream_data,
  input  logic [5:0]        stream_last,
  input  logic [5:0][3:0]   stream_mask,    // 64-bit entries present in the word
  input  logic [5:0][41:0]  beat_address,   // byte address bits 47:6
  output logic [5:0]        beat_granted,
  output logic [5:0]        beat_flushed,   // last beat of the stream taken by the channel

  // MEMORY WRITE CHANNEL
  output logic              mem_wr_valid,
  input  logic              mem_wr_ready,
  output logic [47:0]       mem_wr_addr,
  output logic [511:0]      mem_wr_data,
  output logic [63:0]       mem_wr_be
);

  localparam int BEAT_WIDTH = 3 + 1 + 64 + 42 + 512;

  logic [5:0]          hold_valid;
  logic [5:0]          hold_load;
  logic [5:0]          hold_clk;
  logic [255:0]        hold_data [6];
  logic [3:0]          hold_mask [6];
  logic [5:0]          request;
  logic [5:0]          last_grant;
  logic [5:0]          priority_mask;
  logic [5:0]          masked_request;
  logic [5:0]          grant;
  logic                channel_ready;
  logic [2:0]          grant_stream;
  logic                grant_last;
  logic [41:0]         grant_address;
  logic [255:0]        low_word;
  logic [255:0]        high_word;
  logic [3:0]          low_mask;
  logic [3:0]          high_mask;
  logic [63:0]         beat_enable;
  logic [2:0]          out_stream;
  logic                out_last;
  logic [41:0]         out_address;
  logic                flush_valid;
  logic [2:0]          flush_stream;

  // PAIRING
  // A word waits in the holding register until the next word of its stream
  // arrives, so every beat carries two words of one stream. A last word that
  // finds the register empty goes out alone.
  for (genvar s = 0; s < 6; s++) begin : g_stream
    assign request[s] = stream_valid[s] && (hold_valid[s] || stream_last[s]);
    assign hold_load[s] = stream_valid[s] && !hold_valid[s] && !stream_last[s];
    assign stream_ready[s] = hold_load[s] || grant[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[s] <= 1'b0;
      end else if (hold_load[s]) begin
        hold_valid[s] <= 1'b1;
      end else if (grant[s]) begin
        hold_valid[s] <= 1'b0;
      end
    end

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load[s]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk[s])
    );

    logic [255:0] held_data;
    logic [3:0]   held_mask;

    always_ff @(posedge hold_clk[s]) begin
      held_data <= stream_data[s];
      held_mask <= stream_mask[s];
    end

    assign hold_data[s] = held_data;
    assign hold_mask[s] = held_mask;
  end

  // ROUND ROBIN
  assign priority_mask = ~((last_grant << 1) - 6'd1);
  assign masked_request = request & priority_mask;

  always_comb begin
    if (!channel_ready) begin
      grant = 6'b000000;
    end else if (masked_request != 6'b000000) begin
      grant = masked_request & (~masked_request + 6'd1);
    end else begin
      grant = request & (~request + 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 6'b100000;
    end else if (grant != 6'b000000) begin
      last_grant <= grant;
    end
  end

  assign beat_granted = grant;

  // BEAT ASSEMBLY
  // The high word of a single-word beat repeats the low word under zero byte
  // enables, which saves a zero mux on 256 bits.
  always_comb begin
    grant_stream = 3'd0;
    grant_last = 1'b0;
    grant_address = '0;
    low_word = '0;
    high_word = '0;
    low_mask = 4'b0000;
    high_mask = 4'b0000;
    for (int s = 0; s < 6; s++) begin
      if (grant[s]) begin
        grant_stream = 3'(s);
        grant_last = stream_last[s];
        grant_address = beat_address[s];
        high_word = stream_data[s];
        if (hold_valid[s]) begin
          low_word = hold_data[s];
          low_mask = hold_mask[s];
          high_mask = stream_mask[s];
        end else begin
          low_word = stream_data[s];
          low_mask = stream_mask[s];
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_enable
    assign beat_enable[8*e+7:8*e] = {8{low_mask[e]}};
    assign beat_enable[32+8*e+7:32+8*e] = {8{high_mask[e]}};
  end

  // CHANNEL PORT
  skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_write_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (grant != 6'b000000),
    .in_ready  (channel_ready),
    .in_data   ({grant_stream, grant_last, beat_enable, grant_address, high_word, low_word}),
    .out_valid (mem_wr_valid),
    .out_ready (mem_wr_ready),
    .out_data  ({out_stream, out_last, mem_wr_be, out_address, mem_wr_data})
  );

  assign mem_wr_addr = {out_address, 6'b000000};

  // LAST BEAT TAKEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= mem_wr_valid && mem_wr_ready && out_last;
    end
  end

  always_ff @(posedge clk) begin
    flush_stream <= out_stream;
  end

  for (genvar s = 0; s < 6; s++) begin : g_flush
    assign beat_flushed[s] = flush_valid && (flush_stream == 3'(s));
  end

endmodule
