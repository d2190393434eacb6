`timescale 1ns/1ps

module tb_watchdog (
  input logic clk
);
  import tb_pkg::*;

  localparam longint unsigned STALL_LIMIT = 6000;

  function automatic bit traps_open();
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status == TRAP_ACCEPTED) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (max_cycles != 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      dump_traps();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (traps_open() && cycle > last_progress + STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles with traps open", STALL_LIMIT));
      dump_traps();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
