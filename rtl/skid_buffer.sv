// Two-entry skid buffer with registered ready and registered outputs.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_fire;

  assign in_fire  = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= spare_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (in_fire) begin
        out_data <= in_data;
      end
    end
  end

  // SPARE ENTRY
  // It fills only when a word arrives while the output entry is held, and
  // in_ready falls with it, so the sender sees back-pressure one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_valid && !out_ready && in_fire) begin
      spare_valid <= 1'b1;
    end else if (out_fire) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !out_ready && in_fire) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !((spare_valid && !out_fire) || (out_valid && !out_ready && in_fire));
    end
  end

endmodule
