// Core reset retiming and distribution, and the engine_ready flag.
module engine_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       top_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       engine_ready
);

  logic [1:0] retime;
  logic       slice0_rst_n;
  logic       slice1_rst_n;
  logic       slice2_rst_n;
  logic       slice3_rst_n;

  // RETIMING
  always_ff @(posedge core_clk) begin
    retime <= {retime[0], core_rst_n};
  end

  // DISTRIBUTION
  // One flop for each destination, all at the same depth, so that the top
  // and the four partitions leave reset on the same edge. The five flops are
  // equal, and synthesis must keep them apart so that each is placed at its
  // own destination.
  always_ff @(posedge core_clk) begin
    top_rst_n <= retime[1];
  end

  always_ff @(posedge core_clk) begin
    slice0_rst_n <= retime[1];
  end

  always_ff @(posedge core_clk) begin
    slice1_rst_n <= retime[1];
  end

  always_ff @(posedge core_clk) begin
    slice2_rst_n <= retime[1];
  end

  always_ff @(posedge core_clk) begin
    slice3_rst_n <= retime[1];
  end

  assign slice_rst_n = {slice3_rst_n, slice2_rst_n, slice1_rst_n, slice0_rst_n};

  // ENGINE READY
  // It falls with the distribution flops and rises one cycle after them.
  always_ff @(posedge core_clk) begin
    engine_ready <= top_rst_n && retime[1];
  end

endmodule
