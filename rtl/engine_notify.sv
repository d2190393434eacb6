// Two-stage pipeline of the vector memory notifications to the four partitions.
module engine_notify #(
  parameter int RETURN_TABLE_DEPTH = 48,
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH)
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 engine_ready,

  // PINS
  input  logic                 vmem_issue_valid,
  input  logic [1:0]           vmem_issue_simd,
  input  logic [TAG_WIDTH-1:0] vmem_issue_tag,
  input  logic [3:0]           vmem_issue_wave,
  input  logic [7:0]           vmem_issue_vgpr,
  input  logic [1:0]           vmem_issue_count,
  input  logic                 vmem_return_valid,
  input  logic [1:0]           vmem_return_simd,
  input  logic [TAG_WIDTH-1:0] vmem_return_tag,

  // PARTITIONS
  output logic [3:0]           slice_issue_valid,
  output logic [TAG_WIDTH-1:0] slice_issue_tag,
  output logic [3:0]           slice_issue_wave,
  output logic [7:0]           slice_issue_vgpr,
  output logic [1:0]           slice_issue_count,
  output logic [3:0]           slice_return_valid,
  output logic [TAG_WIDTH-1:0] slice_return_tag
);

  logic                 issue_valid;
  logic [1:0]           issue_simd;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [3:0]           issue_wave;
  logic [7:0]           issue_vgpr;
  logic [1:0]           issue_count;
  logic                 return_valid;
  logic [1:0]           return_simd;
  logic [TAG_WIDTH-1:0] return_tag;
  logic                 ready_delayed;

  // WEST INPUT FLOPS
  always_ff @(posedge core_clk) begin
    issue_valid  <= vmem_issue_valid;
    issue_simd   <= vmem_issue_simd;
    issue_tag    <= vmem_issue_tag;
    issue_wave   <= vmem_issue_wave;
    issue_vgpr   <= vmem_issue_vgpr;
    issue_count  <= vmem_issue_count;
    return_valid <= vmem_return_valid;
    return_simd  <= vmem_return_simd;
    return_tag   <= vmem_return_tag;
  end

  // READY ALIGNMENT
  // engine_ready is delayed by one flop to line up with the input flops, so a
  // notification is kept exactly when engine_ready was high at the pins.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= engine_ready;
    end
  end

  // RETIMING FLOPS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_issue_valid  <= 4'b0000;
      slice_return_valid <= 4'b0000;
    end else begin
      for (int simd = 0; simd < 4; simd++) begin
        slice_issue_valid[simd]  <= issue_valid && ready_delayed && (issue_simd == 2'(simd));
        slice_return_valid[simd] <= return_valid && ready_delayed && (return_simd == 2'(simd));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slice_issue_tag   <= issue_tag;
    slice_issue_wave  <= issue_wave;
    slice_issue_vgpr  <= issue_vgpr;
    slice_issue_count <= issue_count;
    slice_return_tag  <= return_tag;
  end

endmodule
