// Four-entry queue of SIMD numbers that keeps traps in order for a shared unit.
module engine_trap_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_simd,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_simd
);

  // Every SIMD has at most one trap in flight, so four entries never overflow.
  logic [1:0] entry [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[1:0]] <= push_simd;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_simd = entry[read_pointer[1:0]];

endmodule
