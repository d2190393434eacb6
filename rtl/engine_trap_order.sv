// Four-entry queue of SIMD numbers that keeps traps in order for a shared unit.
module engine_trap_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_simd,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_simd,
  output logic [3:0] head_select
);

  // Every SIMD has at most one trap in flight, so four entries never overflow.
  logic [3:0][1:0] entry;
  logic [3:0][1:0] entry_next;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer_next;

  assign write_pointer_next = write_pointer + 3'(push);
  assign read_pointer_next = read_pointer + 3'(pop);

  always_comb begin
    entry_next = entry;
    if (push) begin
      entry_next[write_pointer[1:0]] = push_simd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // HEAD FLOPS
  // The head's valid flag and a one-hot copy of its SIMD come straight from
  // flops. The select drives the wide record multiplexers behind the queue,
  // which missed setup when it was decoded from the read pointer. An empty
  // queue selects nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_select <= 4'b0000;
    end else if (write_pointer_next != read_pointer_next) begin
      head_valid <= 1'b1;
      head_select <= 4'b0001 << entry_next[read_pointer_next[1:0]];
    end else begin
      head_valid <= 1'b0;
      head_select <= 4'b0000;
    end
  end

  assign head_simd = entry[read_pointer[1:0]];

endmodule
