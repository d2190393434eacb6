// Behavioural model of the single-port SRAM macro fakeram7_128x64.
module fakeram7_128x64 (
  output logic [63:0]  rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [128];

  // WRITE AND READ
  // rd_out holds read data for one cycle only and goes unknown after any edge
  // without a read, so that no design can rely on held read data. An unknown
  // address or write enable corrupts the whole array, as in the PDK's model.
  always_ff @(posedge clk) begin
    if (ce_in && (^{we_in, addr_in} === 1'bx)) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
