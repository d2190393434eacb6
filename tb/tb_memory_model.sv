`timescale 1ns/1ps

module tb_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_ready,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [47:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_be,
  output logic         wr_done,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [47:0]  rd_addr,
  input  logic [2:0]   rd_id,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_id,
  output logic [511:0] rsp_data
);
  import tb_pkg::*;

  typedef struct {
    int id;
    logic [47:0] address;
    logic [511:0] data;                 // the array as the request found it
    longint unsigned due;
  } request_t;

  // An accepted write reaches the array only when it completes, so a read
  // accepted before that returns what the array held.
  typedef struct {
    logic [47:0] address;
    logic [511:0] data;
    logic [63:0] enables;
    longint unsigned accept_cycle;
    longint unsigned due;
  } write_t;

  request_t pending [$];                // every id in one queue, in request order
  write_t writes [$];                   // accepted, not yet complete, in acceptance order
  int wr_state;
  int rd_state;
  bit holding;
  logic [2:0] held_id;
  logic [511:0] held_data;
  longint unsigned next_offer;
  int last_id;
  bit done_last;                        // a write completed in the cycle before
  bit stray_started;                    // the oldest request's window has begun

  initial begin
    wr_state = 0;
    rd_state = 0;
    holding = 1'b0;
    next_offer = 0;
    last_id = 0;
    done_last = 1'b0;
    stray_started = 1'b0;
    wr_ready = 1'b0;
    rd_ready = 1'b0;
    rsp_valid = 1'b0;
    wr_done = 1'b0;
  end

  // WRITE CHANNEL
  function automatic void write_beat(logic [47:0] address, logic [511:0] data, logic [63:0] enables);
    int id;
    int stream;
    int beat;
    longint unsigned offset;
    logic [511:0] expected;
    logic [63:0] expected_enables;
    if (address[5:0] != 6'd0) fail($sformatf("mem_wr address %h is not 64-byte aligned", address));
    id = -1;
    foreach (accepted[i]) begin
      int candidate;
      candidate = accepted[i];
      if (!traps[candidate].restore && (trap_active(candidate) || core_in_reset)
          && address >= traps[candidate].base && address - traps[candidate].base < region_size(candidate)) begin
        id = candidate;
        break;
      end
    end
    if (id < 0 || !trap_active(id)) begin
      if (!core_in_reset) fail($sformatf("mem_wr to %h is in no saving trap's buffer", address));
      return;
    end
    offset = longint'(address - traps[id].base);
    if (offset < 1024) begin
      stream = STREAM_COLLECTOR;
      beat = int'(offset / 64);
    end else if (offset < 1024 + 256 * traps[id].vgpr_count) begin
      stream = STREAM_VGPR;
      beat = int'((offset - 1024) / 64);
    end else begin
      stream = STREAM_LDS;
      beat = int'((offset - 1024 - 256 * traps[id].vgpr_count) / 64);
    end
    if (beat != traps[id].mem_next[stream] || beat >= stream_beats(id, stream)) begin
      fail($sformatf("%s: mem_wr to offset %0d, expected stream %0d beat %0d of %0d",
                     trap_name(id), offset, stream, traps[id].mem_next[stream], stream_beats(id, stream)));
      return;
    end
    save_beat(id, offset, expected, expected_enables);
    if (enables != expected_enables)
      fail($sformatf("%s: byte enables %h at offset %0d, expected %h", trap_name(id), enables, offset,
                     expected_enables));
    else if ((data & byte_mask(enables)) != (expected & byte_mask(enables)))
      fail($sformatf("%s: data at offset %0d differs from the registers saved", trap_name(id), offset));
    queue_write(address, data, enables);
    traps[id].mem_next[stream]++;
    traps[id].last_cycle = cycle;
    traps[id].last_beat_number = writes_accepted;
    if (stream == STREAM_VGPR) traps[id].last_vgpr_cycle = cycle;
    if (save_beats_taken(id)) traps[id].completed_at_last = writes_completed;
    progress();
  endfunction

  // completions in acceptance order, at most one a cycle, none in the cycle of the acceptance
  function automatic void queue_write(logic [47:0] address, logic [511:0] data, logic [63:0] enables);
    write_t write;
    write.address = address;
    write.data = data;
    write.enables = enables;
    write.accept_cycle = cycle;
    write.due = cycle + longint'(completion_delay(mode_mem_done));
    if (writes.size() != 0 && write.due <= writes[$].due) write.due = writes[$].due + 1;
    writes.push_back(write);
    writes_accepted++;
    if (writes_accepted - writes_completed > writes_outstanding_max)
      writes_outstanding_max = writes_accepted - writes_completed;
  endfunction

  function automatic bit complete_write();
    if (writes.size() == 0 || mode_mem_done == COMPLETION_HELD) return 1'b0;
    if (writes[0].due > cycle) return 1'b0;
    memory_write(writes[0].address, writes[0].data, writes[0].enables);
    writes.pop_front();
    writes_completed++;
    progress();
    return 1'b1;
  endfunction

  // A pulse that completes nothing, when the oldest request's moment has come. The
  // two reset kinds pulse in every cycle of their window, so that the last cycle
  // before engine_ready rises is among them, and end once it has passed.
  function automatic bit stray_window(int kind);
    return kind == STRAY_IN_RESET ? !rst_n : rst_n && !engine_ready;
  endfunction

  function automatic bit send_stray(bit done_now, bit beat_now);
    bit idle;
    bit send;
    int kind;
    if (stray_requests.size() != 0 && stray_requests[0] >= STRAY_IN_RESET && stray_started
        && !stray_window(stray_requests[0])) begin
      void'(stray_requests.pop_front());
      stray_started = 1'b0;
    end
    if (stray_requests.size() == 0) return 1'b0;
    kind = stray_requests[0];
    idle = rst_n && engine_ready && !done_now && writes.size() == 0;
    case (kind)
      STRAY_IDLE: send = idle && !beat_now;
      STRAY_WITH_BEAT: send = idle && beat_now;
      STRAY_AFTER_LAST: send = idle && done_last;
      default: send = stray_window(kind);
    endcase
    if (!send) return 1'b0;
    stray_sent[kind]++;
    stray_cycle = cycle;
    stray_any = 1'b1;
    $display("cycle %0d: mem_wr_done sent with no beat outstanding (kind %0d)", cycle, kind);
    if (kind < STRAY_IN_RESET) void'(stray_requests.pop_front());
    else stray_started = 1'b1;
    return 1'b1;
  endfunction

  function automatic int queued_write(logic [47:0] address);
    foreach (writes[i]) begin
      if (writes[i].address[47:6] == address[47:6]) return i;
    end
    return -1;
  endfunction

  // READ CHANNEL
  function automatic void read_request(logic [47:0] address, int stream_id);
    int id;
    int stream;
    request_t request;
    stream = stream_id < 4 ? STREAM_VGPR : stream_id == 4 ? STREAM_COLLECTOR : STREAM_LDS;
    id = -1;
    foreach (accepted[i]) begin
      int candidate;
      candidate = accepted[i];
      if (trap_active(candidate) && traps[candidate].restore
          && (stream_id >= 4 || traps[candidate].simd == stream_id)
          && traps[candidate].mem_next[stream] < stream_beats(candidate, stream)) begin
        id = candidate;
        break;
      end
    end
    if (stream_id > 5 || id < 0) begin
      if (!core_in_reset) fail($sformatf("mem_rd of %h with id %0d matches no restore", address, stream_id));
      return;
    end
    if (address != traps[id].base + 48'(stream_offset(id, stream, traps[id].mem_next[stream]))) begin
      fail($sformatf("%s: mem_rd id %0d of %h, expected %h", trap_name(id), stream_id, address,
                     traps[id].base + 48'(stream_offset(id, stream, traps[id].mem_next[stream]))));
      return;
    end
    if (queued_write(address) >= 0)
      fail($sformatf("%s: mem_rd of %h passes the write to it accepted in cycle %0d, which has not completed",
                     trap_name(id), address, writes[queued_write(address)].accept_cycle));
    else if (!memory_has(address)) fail($sformatf("%s: mem_rd of %h, which holds nothing", trap_name(id), address));
    traps[id].mem_next[stream]++;
    traps[id].last_cycle = cycle;
    if (stream == STREAM_VGPR && traps[id].mem_next[stream] - traps[id].rf_rows > 64)
      fail($sformatf("%s: %0d rows read ahead of the register file writes, more than the 64 credits",
                     trap_name(id), traps[id].mem_next[stream] - traps[id].rf_rows));
    request.id = stream_id;
    request.address = address;
    request.data = memory_read(address);
    case (mode_mem_rsp)
      RETURN_BACK_TO_BACK: request.due = cycle + 4;
      RETURN_EARLIEST: request.due = cycle + 1;
      RETURN_RANDOM: request.due = cycle + longint'($urandom_range(24, 4));
      default: request.due = cycle + longint'($urandom_range(60, 4));
    endcase
    pending.push_back(request);
    progress();
  endfunction

  // oldest request of each id, taken round robin (or at random) among ids that are due
  function automatic int pick_response();
    int start;
    int first [6];
    for (int id = 0; id < 6; id++) first[id] = -1;
    for (int i = pending.size() - 1; i >= 0; i--) first[pending[i].id] = i;
    start = mode_mem_rsp == RETURN_RANDOM ? int'($urandom_range(5)) : (last_id + 1) % 6;
    for (int i = 0; i < 6; i++) begin
      int id;
      id = (start + i) % 6;
      if (first[id] >= 0 && pending[first[id]].due <= cycle) return first[id];
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    bit wr_ready_now;
    bit rd_ready_now;
    bit done_now;
    int index;

    if (!rst_n) begin
      // the memory side is reset with the core, and no write is outstanding across it
      pending.delete();
      writes.delete();
      writes_accepted = 0;
      writes_completed = 0;
      holding = 1'b0;
    end

    // COMPLETIONS, before this cycle's reads so that a read in the cycle of a completion sees it
    done_now = rst_n && engine_ready && complete_write();

    wr_ready_now = next_ready(mode_mem_wr, wr_state);
    wr_ready <= wr_ready_now;
    wr_done <= done_now || send_stray(done_now, wr_valid && wr_ready_now);
    done_last = done_now;
    if (wr_valid && wr_ready_now) write_beat(wr_addr, wr_data, wr_be);

    rd_ready_now = next_ready(mode_mem_rd, rd_state);
    rd_ready <= rd_ready_now;
    if (rd_valid && rd_ready_now) read_request(rd_addr, int'(rd_id));

    // RETURNS
    if (!holding && rst_n && engine_ready && cycle >= next_offer) begin
      index = pick_response();
      if (index >= 0) begin
        holding = 1'b1;
        held_id = 3'(pending[index].id);
        held_data = pending[index].data;
        last_id = pending[index].id;
        pending.delete(index);
      end
    end
    if (holding) begin
      rsp_valid <= 1'b1;
      rsp_id <= held_id;
      rsp_data <= held_data;
      if (rsp_ready) begin
        holding = 1'b0;
        progress();
        if (mode_mem_rsp == RETURN_LONG_GAPS && $urandom_range(99) < 60)
          next_offer = cycle + longint'($urandom_range(150, 30));
        else if (mode_mem_rsp == RETURN_RANDOM)
          next_offer = cycle + longint'($urandom_range(3));
        else
          next_offer = cycle + 1;
      end
    end else begin
      rsp_valid <= 1'b0;
      rsp_id <= 3'($urandom);
      for (int i = 0; i < 16; i++) rsp_data[32*i +: 32] <= $urandom;
    end
  end

endmodule
