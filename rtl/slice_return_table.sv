// Outstanding vector memory returns, and the table half of the save-issue decision.
module slice_return_table #(
  parameter int RETURN_TABLE_DEPTH = 48,
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // NOTIFICATION PINS
  input  logic                 vmem_issue_valid,
  input  logic [TAG_WIDTH-1:0] vmem_issue_tag,
  input  logic [3:0]           vmem_issue_wave,
  input  logic [7:0]           vmem_issue_vgpr,
  input  logic [1:0]           vmem_issue_count,
  input  logic                 vmem_return_valid,
  input  logic [TAG_WIDTH-1:0] vmem_return_tag,
  output logic                 table_error,
  input  logic                 table_error_clear,

  // SAVE POINTER
  input  logic [3:0]           save_wave,
  input  logic [7:0]           save_vgpr,
  input  logic                 save_vgpr_advance,   // pointer moves to save_vgpr + 1 at this edge
  output logic                 save_blocked
);

  // The distance is vgpr - base in nine bits, so -1 is 9'h1ff. An entry
  // never wraps past VGPR 255, which keeps the compare this simple.
  function automatic logic covers_current(input logic [8:0] distance, input logic [1:0] count);
    return distance[8:2] == 7'd0 && distance[1:0] <= count;
  endfunction

  function automatic logic covers_following(input logic [8:0] distance, input logic [1:0] count);
    return distance == 9'h1ff || (distance[8:2] == 7'd0 && distance[1:0] < count);
  endfunction

  // INPUT FLOPS
  logic                 issue_valid;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [3:0]           issue_wave;
  logic [7:0]           issue_vgpr;
  logic [1:0]           issue_count;
  logic                 return_valid;
  logic [TAG_WIDTH-1:0] return_tag;
  logic                 error_clear;

  always_ff @(posedge clk) begin
    issue_valid  <= vmem_issue_valid;
    issue_tag    <= vmem_issue_tag;
    issue_wave   <= vmem_issue_wave;
    issue_vgpr   <= vmem_issue_vgpr;
    issue_count  <= vmem_issue_count;
    return_valid <= vmem_return_valid;
    return_tag   <= vmem_return_tag;
    error_clear  <= table_error_clear;
  end

  // ENTRY UPDATE
  // A return is applied before an issue to the same tag, so the issue is accepted.
  logic [RETURN_TABLE_DEPTH-1:0] entry_valid;
  logic [3:0]                    entry_wave  [RETURN_TABLE_DEPTH];
  logic [7:0]                    entry_vgpr  [RETURN_TABLE_DEPTH];
  logic [1:0]                    entry_count [RETURN_TABLE_DEPTH];
  logic [RETURN_TABLE_DEPTH-1:0] entry_kept;
  logic [RETURN_TABLE_DEPTH-1:0] entry_write;

  for (genvar entry = 0; entry < RETURN_TABLE_DEPTH; entry++) begin : g_update
    assign entry_kept[entry]  = entry_valid[entry] && !(return_valid && return_tag == TAG_WIDTH'(entry));
    assign entry_write[entry] = issue_valid && issue_tag == TAG_WIDTH'(entry) && !entry_kept[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= entry_kept[entry] || entry_write[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        entry_wave[entry]  <= issue_wave;
        entry_vgpr[entry]  <= issue_vgpr;
        entry_count[entry] <= issue_count;
      end
    end
  end

  // STICKY ERROR
  // An issue to a valid tag or to a tag beyond the table writes no entry. A
  // new error wins over a clear in the same cycle.
  logic issue_rejected;

  assign issue_rejected = issue_valid && entry_write == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_error <= 1'b0;
    end else if (issue_rejected) begin
      table_error <= 1'b1;
    end else if (error_clear) begin
      table_error <= 1'b0;
    end
  end

  // MATCH PRECOMPUTE
  // Each entry is compared with both values the pointer can take at the next
  // edge, using the entry's next contents, and the decision picks one. The
  // valid bits are left out here and applied in the decision's own cycle.
  logic [8:0] issue_distance;
  logic       issue_current;
  logic       issue_following;

  assign issue_distance  = {1'b0, save_vgpr} - {1'b0, issue_vgpr};
  assign issue_current   = issue_wave == save_wave && covers_current(issue_distance, issue_count);
  assign issue_following = issue_wave == save_wave && covers_following(issue_distance, issue_count);

  logic [RETURN_TABLE_DEPTH-1:0] entry_match;

  for (genvar entry = 0; entry < RETURN_TABLE_DEPTH; entry++) begin : g_match
    logic [8:0] distance;
    logic       same_wave;
    logic       stored_current;
    logic       stored_following;
    logic       next_current;
    logic       next_following;

    assign distance         = {1'b0, save_vgpr} - {1'b0, entry_vgpr[entry]};
    assign same_wave        = entry_wave[entry] == save_wave;
    assign stored_current   = same_wave && covers_current(distance, entry_count[entry]);
    assign stored_following = same_wave && covers_following(distance, entry_count[entry]);
    assign next_current     = entry_write[entry] ? issue_current : stored_current;
    assign next_following   = entry_write[entry] ? issue_following : stored_following;

    always_ff @(posedge clk) begin
      entry_match[entry] <= save_vgpr_advance ? next_following : next_current;
    end
  end

  // BLOCK
  assign save_blocked = (entry_valid & entry_match) != '0;

endmodule
