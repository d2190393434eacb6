// Core reset retiming and distribution, and the engine_ready flag.
module engine_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       top_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       engine_ready
);

  logic [1:0] retime;

  // RETIMING
  always_ff @(posedge core_clk) begin
    retime <= {retime[0], core_rst_n};
  end

  // DISTRIBUTION
  // One flop for each destination, all at the same depth, so that the top
  // and the four partitions leave reset on the same edge.
  always_ff @(posedge core_clk) begin
    top_rst_n   <= retime[1];
    slice_rst_n <= {4{retime[1]}};
  end

  // ENGINE READY
  // It falls with the distribution flops and rises one cycle after them.
  always_ff @(posedge core_clk) begin
    engine_ready <= top_rst_n && retime[1];
  end

endmodule
