`timescale 1ns/1ps

module tb_scalar_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_ready,
  input  logic        state_port,        // 0 SGPR pairs, 1 state entries
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [1:0]  rd_simd,
  input  logic [3:0]  rd_wave,
  input  logic [6:0]  rd_index,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [1:0]  wr_simd,
  input  logic [3:0]  wr_wave,
  input  logic [6:0]  wr_index,
  input  logic [63:0] wr_data
);
  import tb_pkg::*;

  typedef struct {
    logic [63:0] data;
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

  function automatic string port_name();
    return state_port ? "state" : "sgpr";
  endfunction

  // the collector's trap, checked against the request
  function automatic int owner(int simd, int wave, int index, bit write);
    int id;
    id = collector_trap();
    if (id < 0) begin
      if (!core_in_reset) fail($sformatf("%s %s of simd %0d wave %0d index %0d with no trap at the collector",
                                         port_name(), write ? "write" : "read", simd, wave, index));
      return -1;
    end
    if (traps[id].restore != write || traps[id].simd != simd || traps[id].wave != wave) begin
      fail($sformatf("%s %s of simd %0d wave %0d index %0d while the collector serves %s", port_name(),
                     write ? "write" : "read", simd, wave, index, trap_name(id)));
      return -1;
    end
    if (state_port ? index > 7 || traps[id].state_seen[index]
                   : index >= sgpr_pairs(id) || traps[id].sgpr_seen[index]) begin
      fail($sformatf("%s: %s index %0d out of range or repeated", trap_name(id), port_name(), index));
      return -1;
    end
    return id;
  endfunction

  function automatic void read_request(int simd, int wave, int index);
    int id;
    response_t response;
    id = owner(simd, wave, index, 1'b0);
    if (id < 0) return;
    if (state_port) begin
      traps[id].state_seen[index] = 1'b1;
      response.data = state_file[simd][wave][index];
    end else begin
      traps[id].sgpr_seen[index] = 1'b1;
      response.data = {sgpr_file[simd][wave][2*index + 1], sgpr_file[simd][wave][2*index]};
    end
    response.due = cycle + longint'(response_latency(mode_latency));
    if (responses.size() != 0 && responses[$].due >= response.due) response.due = responses[$].due + 1;
    responses.push_back(response);
    traps[id].last_cycle = cycle;
    progress();
  endfunction

  function automatic void write_request(int simd, int wave, int index, logic [63:0] data);
    int id;
    logic [63:0] expected;
    id = owner(simd, wave, index, 1'b1);
    if (id < 0) return;
    if (state_port) expected = memory_read(traps[id].base)[64*index +: 64];
    else expected = memory_read(traps[id].base + 48'(64 + 64 * (index / 8)))[64*(index % 8) +: 64];
    if (data != expected)
      fail($sformatf("%s: %s write of index %0d is %h, expected %h", trap_name(id), port_name(), index, data,
                     expected));
    if (state_port) begin
      traps[id].state_seen[index] = 1'b1;
      state_file[simd][wave][index] = data;
    end else begin
      traps[id].sgpr_seen[index] = 1'b1;
      sgpr_file[simd][wave][2*index] = data[31:0];
      sgpr_file[simd][wave][2*index + 1] = data[63:32];
    end
    traps[id].last_cycle = cycle;
    progress();
  endfunction

  always @(negedge clk) begin
    bit rd_ready_now;
    bit wr_ready_now;

    if (!rst_n) responses.delete();

    rd_ready_now = next_ready(mode_ports, rd_state);
    rd_ready <= rd_ready_now;
    if (rd_valid && rd_ready_now) read_request(int'(rd_simd), int'(rd_wave), int'(rd_index));

    wr_ready_now = next_ready(mode_ports, wr_state);
    wr_ready <= wr_ready_now;
    if (wr_valid && wr_ready_now) write_request(int'(wr_simd), int'(wr_wave), int'(wr_index), wr_data);

    if (responses.size() != 0 && responses[0].due <= cycle && rst_n && engine_ready) begin
      rsp_valid <= 1'b1;
      rsp_data <= responses[0].data;
      void'(responses.pop_front());
    end else begin
      rsp_valid <= 1'b0;
      rsp_data <= {$urandom, $urandom};
    end
  end

endmodule
