`timescale 1ns/1ps

module tb_lds_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_ready,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [15:0]  rd_addr,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [15:0]  wr_addr,
  input  logic [255:0] wr_data
);
  import tb_pkg::*;

  typedef struct {
    logic [255:0] data;
    longint unsigned due;
  } response_t;

  response_t responses [$];
  int rd_state;
  int wr_state;

  initial begin
    rd_state = 0;
    wr_state = 0;
    rd_ready = 1'b0;
    wr_ready = 1'b0;
    rsp_valid = 1'b0;
  end

  // the LDS staging's trap, checked against the address
  function automatic int owner(int address, bit write);
    int id;
    int word;
    id = lds_trap();
    if (id < 0) begin
      if (!core_in_reset) fail($sformatf("LDS %s of %h with no trap at the LDS staging",
                                         write ? "write" : "read", address));
      return -1;
    end
    word = (address - traps[id].lds_base) / 32;
    if (traps[id].restore != write || address % 32 != 0 || address < traps[id].lds_base
        || address >= traps[id].lds_base + traps[id].lds_size || traps[id].lds_seen[word]) begin
      fail($sformatf("LDS %s of %h while the LDS staging serves %s (base %h, %0d bytes)",
                     write ? "write" : "read", address, trap_name(id), traps[id].lds_base, traps[id].lds_size));
      return -1;
    end
    traps[id].lds_seen[word] = 1'b1;
    traps[id].lds_count++;
    traps[id].last_cycle = cycle;
    progress();
    return id;
  endfunction

  always @(negedge clk) begin
    bit rd_ready_now;
    bit wr_ready_now;
    int id;
    response_t response;

    if (!rst_n) responses.delete();

    rd_ready_now = next_ready(mode_ports, rd_state);
    rd_ready <= rd_ready_now;
    if (rd_valid && rd_ready_now) begin
      id = owner(int'(rd_addr), 1'b0);
      if (id >= 0) begin
        for (int i = 0; i < 8; i++) response.data[32*i +: 32] = lds_words[int'(rd_addr) / 4 + i];
        response.due = cycle + longint'(response_latency(mode_latency));
        if (responses.size() != 0 && responses[$].due >= response.due) response.due = responses[$].due + 1;
        responses.push_back(response);
      end
    end

    wr_ready_now = next_ready(mode_ports, wr_state);
    wr_ready <= wr_ready_now;
    if (wr_valid && wr_ready_now) begin
      id = owner(int'(wr_addr), 1'b1);
      if (id >= 0) begin
        logic [511:0] beat;
        int offset;
        offset = 1024 + 256 * traps[id].vgpr_count + int'(wr_addr) - traps[id].lds_base;
        beat = memory_read(traps[id].base + 48'(offset & ~63));
        if (wr_data != beat[256*((offset / 32) % 2) +: 256])
          fail($sformatf("%s: LDS write of %h differs from the trap buffer", trap_name(id), wr_addr));
        for (int i = 0; i < 8; i++) lds_words[int'(wr_addr) / 4 + i] = wr_data[32*i +: 32];
      end
    end

    if (responses.size() != 0 && responses[0].due <= cycle && rst_n && engine_ready) begin
      rsp_valid <= 1'b1;
      rsp_data <= responses[0].data;
      void'(responses.pop_front());
    end else begin
      rsp_valid <= 1'b0;
      for (int i = 0; i < 8; i++) rsp_data[32*i +: 32] <= $urandom;
    end
  end

endmodule
