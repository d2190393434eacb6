`timescale 1ns/1ps

package tb_pkg;

  // SIZES
  // must equal the design's default RETURN_TABLE_DEPTH, which the bench cannot read
  localparam int RETURN_TABLE_DEPTH = 48;
  localparam int TAG_WIDTH = $clog2(RETURN_TABLE_DEPTH);
  localparam int PROGRAM_DEPTH = 4096;
  localparam int MAX_TRAPS = 256;
  localparam int MAX_LOADS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam logic [31:0] ERROR_CODE = 32'hDEAD_C0DE;
  localparam logic [7:0] UNWRITTEN_BYTE = 8'hEE;

  // OPCODES
  localparam int OP_END = 8'h00;
  localparam int OP_CONFIG = 8'h01;
  localparam int OP_DELAY = 8'h02;
  localparam int OP_WAIT_IDLE = 8'h03;
  localparam int OP_TRAP = 8'h04;
  localparam int OP_LOAD = 8'h05;
  localparam int OP_RELEASE = 8'h06;
  localparam int OP_RAW_ISSUE = 8'h07;
  localparam int OP_PRELOAD = 8'h08;
  localparam int OP_SET_STATE = 8'h09;
  localparam int OP_RING = 8'h0A;
  localparam int OP_RESET = 8'h0B;
  localparam int OP_WAIT_READY = 8'h0C;
  localparam int OP_RING_WAIT = 8'h0D;
  localparam int OP_WAIT_TRAP = 8'h0E;
  localparam int OP_MODE = 8'h0F;
  localparam int OP_RING_BURST = 8'h10;
  localparam int OP_STRAY_DONE = 8'h11;
  localparam int OP_WAIT_OUTSTANDING = 8'h12;

  // TRAFFIC PROFILES
  localparam int READY_ALWAYS = 0;
  localparam int READY_LIGHT = 1;
  localparam int READY_HEAVY = 2;
  localparam int READY_STALLS = 3;
  localparam int RETURN_BACK_TO_BACK = 0;
  localparam int RETURN_RANDOM = 1;
  localparam int RETURN_LONG_GAPS = 2;
  localparam int RETURN_EARLIEST = 3;
  localparam int LATENCY_SHORT = 0;
  localparam int LATENCY_RANDOM = 1;
  localparam int LATENCY_LONG = 2;
  localparam int BUSY_NONE = 0;
  localparam int BUSY_LIGHT = 1;
  localparam int BUSY_STALLS = 2;
  localparam int BUSY_PREDICTED = 3;
  localparam int BUSY_HEAVY = 4;
  localparam int BUSY_WRITE_PATTERN = 5;    // write port busy three cycles in four, read port free
  localparam int WRITEBACK_NONE = 0;
  localparam int WRITEBACK_BACKGROUND = 1;
  localparam int WRITEBACK_PREDICTED = 2;
  localparam int COMPLETION_NEXT = 0;       // mem_wr_done in the cycle after the acceptance
  localparam int COMPLETION_RANDOM = 1;
  localparam int COMPLETION_LONG = 2;       // hundreds of cycles
  localparam int COMPLETION_HELD = 3;       // none until the mode changes

  // MEM_WR_DONE WITH NOTHING OUTSTANDING
  // Each is sent in the first cycle that fits, the two reset kinds in every cycle
  // of their window, and the engine must ignore them all.
  localparam int STRAY_IDLE = 1;            // no beat outstanding and none taken in the cycle
  localparam int STRAY_WITH_BEAT = 2;       // in the cycle a beat is taken, none outstanding from before
  localparam int STRAY_AFTER_LAST = 3;      // in the cycle after the pulse of the last beat outstanding
  localparam int STRAY_IN_RESET = 4;        // while core_rst_n is low
  localparam int STRAY_BEFORE_READY = 5;    // after core_rst_n has risen, before engine_ready

  int mode_mem_wr;
  int mode_mem_rd;
  int mode_mem_rsp;
  int mode_ports;
  int mode_latency;
  int mode_busy;
  int mode_writeback;
  int mode_ring;
  int mode_mem_done;

  // RUN STATE
  longint unsigned cycle;               // core_clk cycles since time 0
  int error_count;
  longint unsigned last_progress;       // cycle of the last transfer at any port
  longint unsigned max_cycles;
  int completion_latency;               // mem_wr_done to trap_done_valid of a save, from the case file
  logic [7:0] node_id;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // READY AND GAP PROFILES
  // The state counts the cycles left in the current stall or run.
  function automatic bit next_ready(int mode, ref int state);
    if (mode == READY_ALWAYS) return 1'b1;
    if (mode == READY_LIGHT) return ($urandom_range(99) < 90);
    if (mode == READY_HEAVY) return ($urandom_range(99) < 50);
    if (state > 0) begin
      state--;
      return 1'b0;
    end
    if (state < 0) begin
      state++;
      return 1'b1;
    end
    if ($urandom_range(99) < 50) state = $urandom_range(400, 60);
    else state = -int'($urandom_range(200, 20));
    return 1'b1;
  endfunction

  function automatic int completion_delay(int mode);
    if (mode == COMPLETION_RANDOM) return $urandom_range(12, 1);
    if (mode == COMPLETION_LONG) return $urandom_range(600, 100);
    return 1;
  endfunction

  function automatic int response_latency(int mode);
    if (mode == LATENCY_SHORT) return 1;
    if (mode == LATENCY_RANDOM) return $urandom_range(12, 1);
    if ($urandom_range(99) < 10) return $urandom_range(300, 60);
    return $urandom_range(30, 1);
  endfunction

  // CONTENT PATTERNS
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] rf_word(int simd, int wave, int vgpr, int lane, int version);
    logic [63:0] key;
    key = (64'd1 << 56) ^ (64'(simd) << 54) ^ (64'(wave) << 50) ^ (64'(vgpr) << 42)
        ^ (64'(lane) << 36) ^ 64'(version);
    return mix64(key)[31:0];
  endfunction

  function automatic logic [31:0] sgpr_word(int simd, int wave, int index);
    return mix64((64'd2 << 56) ^ (64'(simd) << 54) ^ (64'(wave) << 50) ^ 64'(index))[31:0];
  endfunction

  function automatic logic [63:0] state_value(int simd, int wave, int index);
    return mix64((64'd3 << 56) ^ (64'(simd) << 54) ^ (64'(wave) << 50) ^ 64'(index));
  endfunction

  function automatic logic [31:0] lds_word(int index);
    return mix64((64'd4 << 56) ^ 64'(index))[31:0];
  endfunction

  function automatic logic [31:0] preload_word(int seed, longint unsigned offset);
    return mix64((64'd5 << 56) ^ (64'(seed) << 40) ^ (offset >> 2))[31:0];
  endfunction

  function automatic logic [63:0] digest_word(logic [63:0] digest, logic [31:0] word);
    return (digest ^ {32'd0, word}) * 64'h0000_0100_0000_01B3;
  endfunction

  function automatic logic [63:0] digest_beat(logic [63:0] digest, logic [511:0] beat);
    for (int i = 0; i < 16; i++) digest = digest_word(digest, beat[32*i +: 32]);
    return digest;
  endfunction

  // QUARTER ROTATION
  // Lane quarter q of beat b of VGPR v sits in bus quarter (q + v + b) mod 4.
  function automatic logic [511:0] lanes_to_bus(logic [511:0] lanes, int vgpr, int beat);
    logic [511:0] bus;
    for (int q = 0; q < 4; q++) bus[128*((q + vgpr + beat) % 4) +: 128] = lanes[128*q +: 128];
    return bus;
  endfunction

  function automatic logic [511:0] bus_to_lanes(logic [511:0] bus, int vgpr, int beat);
    logic [511:0] lanes;
    for (int q = 0; q < 4; q++) lanes[128*q +: 128] = bus[128*((q + vgpr + beat) % 4) +: 128];
    return lanes;
  endfunction

  function automatic logic [15:0] mask_to_lanes(logic [15:0] bus, int vgpr, int beat);
    logic [15:0] lanes;
    for (int q = 0; q < 4; q++) lanes[4*q +: 4] = bus[4*((q + vgpr + beat) % 4) +: 4];
    return lanes;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] enables);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) mask[8*i +: 8] = {8{enables[i]}};
    return mask;
  endfunction

  // REGISTER FILES, SGPRS, STATE AND LDS
  // Rows are kept in lane order, indexed {wave, vgpr, beat}.
  logic [511:0] rf_rows [4][16384];
  logic [15:0] rf_version [4][4096];
  bit rf_wave_ready [4][16];
  logic [31:0] sgpr_file [4][16][128];
  logic [63:0] state_file [4][16][8];
  bit scalar_ready [4][16];
  logic [31:0] lds_words [16384];

  function automatic int row_index(int wave, int vgpr, int beat);
    return (wave << 10) | (vgpr << 2) | beat;
  endfunction

  function automatic void rf_prepare(int simd, int wave);
    logic [511:0] row;
    if (rf_wave_ready[simd][wave]) return;
    for (int vgpr = 0; vgpr < 256; vgpr++) begin
      rf_version[simd][(wave << 8) | vgpr] = 16'd0;
      for (int beat = 0; beat < 4; beat++) begin
        for (int i = 0; i < 16; i++) row[32*i +: 32] = rf_word(simd, wave, vgpr, 16*beat + i, 0);
        rf_rows[simd][row_index(wave, vgpr, beat)] = row;
      end
    end
    rf_wave_ready[simd][wave] = 1'b1;
  endfunction

  function automatic void rf_writeback(int simd, int wave, int vgpr);
    int version;
    logic [511:0] row;
    rf_prepare(simd, wave);
    version = int'(rf_version[simd][(wave << 8) | vgpr]) + 1;
    rf_version[simd][(wave << 8) | vgpr] = 16'(version);
    for (int beat = 0; beat < 4; beat++) begin
      for (int i = 0; i < 16; i++) row[32*i +: 32] = rf_word(simd, wave, vgpr, 16*beat + i, version);
      rf_rows[simd][row_index(wave, vgpr, beat)] = row;
    end
  endfunction

  function automatic void scalar_prepare(int simd, int wave);
    if (scalar_ready[simd][wave]) return;
    for (int i = 0; i < 128; i++) sgpr_file[simd][wave][i] = sgpr_word(simd, wave, i);
    for (int i = 0; i < 8; i++) state_file[simd][wave][i] = state_value(simd, wave, i);
    scalar_ready[simd][wave] = 1'b1;
  endfunction

  // TRAP BUFFER MEMORY
  // Beats are keyed by byte address / 64. Bytes never written read as UNWRITTEN_BYTE.
  logic [511:0] memory_data [longint unsigned];
  logic [63:0] memory_enables [longint unsigned];

  function automatic void memory_write(logic [47:0] address, logic [511:0] data, logic [63:0] enables);
    longint unsigned key;
    logic [511:0] beat;
    logic [63:0] written;
    key = longint'(address >> 6);
    beat = memory_data.exists(key) ? memory_data[key] : {64{UNWRITTEN_BYTE}};
    written = memory_enables.exists(key) ? memory_enables[key] : 64'd0;
    for (int i = 0; i < 64; i++) if (enables[i]) beat[8*i +: 8] = data[8*i +: 8];
    memory_data[key] = beat;
    memory_enables[key] = written | enables;
  endfunction

  function automatic bit memory_has(logic [47:0] address);
    return memory_enables.exists(longint'(address >> 6));
  endfunction

  function automatic logic [511:0] memory_read(logic [47:0] address);
    longint unsigned key;
    key = longint'(address >> 6);
    return memory_data.exists(key) ? memory_data[key] : {64{UNWRITTEN_BYTE}};
  endfunction

  function automatic logic [63:0] memory_written(logic [47:0] address);
    longint unsigned key;
    key = longint'(address >> 6);
    return memory_enables.exists(key) ? memory_enables[key] : 64'd0;
  endfunction

  function automatic void memory_clear(logic [47:0] first, longint unsigned bytes);
    for (longint unsigned offset = 0; offset < bytes; offset += 64) begin
      memory_data.delete(longint'((first + 48'(offset)) >> 6));
      memory_enables.delete(longint'((first + 48'(offset)) >> 6));
    end
  endfunction

  function automatic void memory_preload(logic [47:0] base, int seed, int vgpr_count, int lds_size);
    logic [511:0] beat;
    longint unsigned size;
    size = 1024 + 256 * vgpr_count + lds_size;
    for (longint unsigned offset = 0; offset < size; offset += 64) begin
      if (offset >= 576 && offset < 1024) continue;
      for (int i = 0; i < 16; i++) beat[32*i +: 32] = preload_word(seed, offset + 4 * i);
      memory_write(base + 48'(offset), beat, '1);
    end
  endfunction

  // TRAPS
  localparam int TRAP_QUEUED = 0;
  localparam int TRAP_ACCEPTED = 1;
  localparam int TRAP_DONE = 2;
  localparam int TRAP_ABORTED = 3;
  localparam int STREAM_COLLECTOR = 0;
  localparam int STREAM_VGPR = 1;
  localparam int STREAM_LDS = 2;

  typedef struct {
    bit restore;
    int simd;
    int wave;
    int lanes;
    logic [47:0] base;                  // 64-byte aligned
    logic [47:0] given_base;            // as sent, low bits included
    int vgpr_count;
    int sgpr_count;
    int lds_base;
    int lds_size;
    bit expect_error;
    bit measure;
    bit may_abort;
    int follows;                        // trap whose completion this one is sent after, or -1
    logic [63:0] digest;
    int status;
    longint unsigned accept_cycle;
    longint unsigned last_cycle;        // last transfer of this trap on any port
    longint unsigned last_vgpr_cycle;   // last VGPR beat accepted on mem_wr
    longint unsigned last_beat_number;  // mem_wr acceptances since core reset, up to its last beat
    longint unsigned completed_at_last; // mem_wr_done pulses counted when its last beat was taken
    longint unsigned done_due;          // cycle its trap_done_valid is due, 0 until its last beat completes
    longint unsigned done_cycle;
    int rf_rows;                        // save: reads issued; restore: rows written
    bit [1023:0] rf_row_seen;
    int mem_next [3];                   // next beat expected on mem_wr (save) or mem_rd (restore), by stream
    bit [7:0] state_seen;
    bit [63:0] sgpr_seen;
    bit [2047:0] lds_seen;
    int lds_count;
  } trap_t;

  trap_t traps [MAX_TRAPS];
  int trap_total;
  int accepted [$];                     // trap ids in order of acceptance

  function automatic int sgpr_pairs(int id);
    int count;
    count = traps[id].sgpr_count > 128 ? 128 : traps[id].sgpr_count;
    return (count + 1) / 2;
  endfunction

  function automatic int stream_beats(int id, int stream);
    if (stream == STREAM_COLLECTOR) return 1 + (sgpr_pairs(id) + 7) / 8;
    if (stream == STREAM_VGPR) return 4 * traps[id].vgpr_count;
    return traps[id].lds_size / 64;
  endfunction

  function automatic longint unsigned stream_offset(int id, int stream, int beat);
    if (stream == STREAM_COLLECTOR) return 64 * beat;
    if (stream == STREAM_VGPR) return 1024 + 64 * beat;
    return 1024 + 256 * traps[id].vgpr_count + 64 * beat;
  endfunction

  function automatic longint unsigned region_size(int id);
    return 1024 + 256 * traps[id].vgpr_count + traps[id].lds_size;
  endfunction

  function automatic bit trap_active(int id);
    return traps[id].status == TRAP_ACCEPTED;
  endfunction

  function automatic bit save_beats_taken(int id);
    for (int stream = 0; stream < 3; stream++) begin
      if (traps[id].mem_next[stream] != stream_beats(id, stream)) return 1'b0;
    end
    return !traps[id].restore;
  endfunction

  function automatic string trap_name(int id);
    string kind;
    if (traps[id].restore) kind = "restore";
    else kind = "save";
    return $sformatf("trap %0d (%s simd %0d wave %0d)", id, kind, traps[id].simd, traps[id].wave);
  endfunction

  // collector part of a trap: port reads for save, port writes for restore
  function automatic logic [63:0] pair_mask(int pairs);
    return pairs >= 64 ? '1 : (64'd1 << pairs) - 64'd1;
  endfunction

  function automatic bit collector_finished(int id);
    return traps[id].state_seen == 8'hFF && traps[id].sgpr_seen == pair_mask(sgpr_pairs(id));
  endfunction

  function automatic bit lds_finished(int id);
    return traps[id].lds_count == traps[id].lds_size / 32;
  endfunction

  // oldest accepted trap whose collector part is open
  function automatic int collector_trap();
    foreach (accepted[i]) begin
      if (trap_active(accepted[i]) && !collector_finished(accepted[i])) return accepted[i];
    end
    return -1;
  endfunction

  function automatic int lds_trap();
    foreach (accepted[i]) begin
      if (trap_active(accepted[i]) && !lds_finished(accepted[i])) return accepted[i];
    end
    return -1;
  endfunction

  // oldest accepted trap of a SIMD whose register file part is open
  function automatic int partition_trap(int simd);
    foreach (accepted[i]) begin
      if (trap_active(accepted[i]) && traps[accepted[i]].simd == simd
          && traps[accepted[i]].rf_rows < 4 * traps[accepted[i]].vgpr_count) return accepted[i];
    end
    return -1;
  endfunction

  // a trap that waits for another's completion counts from that completion on
  function automatic bit wave_trapped(int simd, int wave, bit restore_only);
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status == TRAP_QUEUED && traps[id].follows >= 0 && traps[traps[id].follows].status != TRAP_DONE)
        continue;
      if ((traps[id].status == TRAP_QUEUED || traps[id].status == TRAP_ACCEPTED)
          && traps[id].simd == simd && traps[id].wave == wave
          && (traps[id].restore || !restore_only)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // expected trap buffer beat of a save, from the register, SGPR, state and LDS models
  function automatic void save_beat(int id, longint unsigned offset, output logic [511:0] data,
                                    output logic [63:0] enables);
    int simd;
    int wave;
    int row;
    int first;
    simd = traps[id].simd;
    wave = traps[id].wave;
    data = '0;
    enables = '0;
    if (offset == 0) begin
      for (int i = 0; i < 8; i++) data[64*i +: 64] = state_file[simd][wave][i];
      enables = '1;
    end else if (offset < 1024) begin
      for (int i = 0; i < 8; i++) begin
        int pair;
        pair = 8 * int'((offset - 64) / 64) + i;
        if (pair < sgpr_pairs(id)) begin
          data[64*i +: 64] = {sgpr_file[simd][wave][2*pair + 1], sgpr_file[simd][wave][2*pair]};
          enables[8*i +: 8] = 8'hFF;
        end
      end
    end else if (offset < 1024 + 256 * traps[id].vgpr_count) begin
      row = int'((offset - 1024) / 64);
      data = rf_rows[simd][row_index(wave, row / 4, row % 4)];
      enables = '1;
    end else begin
      first = (traps[id].lds_base + int'(offset - 1024 - 256 * traps[id].vgpr_count)) / 4;
      for (int i = 0; i < 16; i++) data[32*i +: 32] = lds_words[first + i];
      enables = '1;
    end
  endfunction

  function automatic logic [63:0] save_digest(int id);
    logic [63:0] digest;
    logic [63:0] enables;
    logic [47:0] address;
    digest = 64'hCBF2_9CE4_8422_2325;
    for (int stream = 0; stream < 3; stream++) begin
      for (int beat = 0; beat < stream_beats(id, stream); beat++) begin
        address = traps[id].base + 48'(stream_offset(id, stream, beat));
        enables = memory_written(address);
        digest = digest_word(digest, enables[31:0]);
        digest = digest_word(digest, enables[63:32]);
        digest = digest_beat(digest, memory_read(address) & byte_mask(enables));
      end
    end
    return digest;
  endfunction

  function automatic logic [63:0] restore_digest(int id);
    logic [63:0] digest;
    int simd;
    int wave;
    simd = traps[id].simd;
    wave = traps[id].wave;
    digest = 64'hCBF2_9CE4_8422_2325;
    for (int row = 0; row < 1024; row++) digest = digest_beat(digest, rf_rows[simd][(wave << 10) | row]);
    for (int i = 0; i < 128; i++) digest = digest_word(digest, sgpr_file[simd][wave][i]);
    for (int i = 0; i < 8; i++) begin
      digest = digest_word(digest, state_file[simd][wave][i][31:0]);
      digest = digest_word(digest, state_file[simd][wave][i][63:32]);
    end
    for (int i = 0; i < traps[id].lds_size / 4; i++) digest = digest_word(digest, lds_words[traps[id].lds_base / 4 + i]);
    return digest;
  endfunction

  // LOADS
  localparam int LOAD_QUEUED = 0;
  localparam int LOAD_WAITING = 1;      // issued, first writeback not yet due
  localparam int LOAD_WRITING = 2;
  localparam int LOAD_RETURNING = 3;
  localparam int LOAD_RETURNED = 4;
  localparam int LOAD_DROPPED = 5;
  localparam int AUTO_TAG = 255;
  localparam int PREDICTED = 16'hFFFF;

  typedef struct {
    bit raw;                            // an issue with no load behind it
    int simd;
    int wave;
    int vgpr;
    int count;
    int tag;
    int delay;
    int gap;
    int lag;
    bit hold;
    bit early;                          // return sent ahead of the write, breaking the return rule on purpose
    bit released;
    int state;
    int next_register;
    longint unsigned issue_cycle;
    longint unsigned due_cycle;
    longint unsigned last_writeback_cycle;
    longint unsigned return_cycle;
  } load_t;

  load_t loads [MAX_LOADS];
  int load_total;

  function automatic bit loads_pending_for(int simd, int wave);
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].state == LOAD_QUEUED && loads[i].simd == simd && loads[i].wave == wave) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit loads_idle();
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].state < LOAD_RETURNED) return 1'b0;
    end
    return 1'b1;
  endfunction

  longint unsigned last_issue_cycle [4][16];  // by SIMD and wave, at the pins

  // RETURN TABLES AS SEEN AT THE PINS
  // The last entry cleared from each tag is kept with the cycle of its return,
  // because the design may hold a read for LATENCY_LIMIT cycles after it.
  localparam int LATENCY_LIMIT = 6;

  typedef struct {
    bit valid;
    int wave;
    int vgpr;
    int count;
    longint unsigned return_cycle;
  } entry_t;

  entry_t table_entries [4][RETURN_TABLE_DEPTH];
  entry_t cleared_entries [4][RETURN_TABLE_DEPTH];

  function automatic bit entry_covers(entry_t entry, int wave, int vgpr);
    return entry.wave == wave && vgpr >= entry.vgpr && vgpr < entry.vgpr + entry.count;
  endfunction

  function automatic bit covered(int simd, int wave, int vgpr);
    for (int t = 0; t < RETURN_TABLE_DEPTH; t++) begin
      if (table_entries[simd][t].valid && entry_covers(table_entries[simd][t], wave, vgpr)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // an entry that may still hold a save read that is on the bus in cycle now
  function automatic bit table_may_hold(int simd, int wave, int vgpr, longint unsigned now);
    if (covered(simd, wave, vgpr)) return 1'b1;
    for (int t = 0; t < RETURN_TABLE_DEPTH; t++) begin
      if (cleared_entries[simd][t].valid && entry_covers(cleared_entries[simd][t], wave, vgpr)
          && cleared_entries[simd][t].return_cycle + LATENCY_LIMIT > now) return 1'b1;
    end
    return 1'b0;
  endfunction

  // another entry of the wave above the VGPR, which a faulty match could take for this one
  function automatic bit entry_beyond(int simd, int wave, int vgpr);
    for (int t = 0; t < RETURN_TABLE_DEPTH; t++) begin
      if (table_entries[simd][t].valid && table_entries[simd][t].wave == wave
          && table_entries[simd][t].vgpr > vgpr) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void table_clear(int simd);
    for (int t = 0; t < RETURN_TABLE_DEPTH; t++) begin
      table_entries[simd][t].valid = 1'b0;
      cleared_entries[simd][t].valid = 1'b0;
    end
  endfunction

  // RING REQUESTS
  typedef struct {
    bit write;
    bit error_allowed;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    bit overrun;                        // sent while an access to the node is open, breaking S11 on purpose
  } ring_request_t;

  // passing packets sent back to back, starting a number of ring cycles after the next access
  typedef struct {
    int offset;
    int count;
  } ring_burst_t;

  ring_request_t ring_queue [$];
  ring_burst_t ring_bursts [$];
  bit ring_busy;                        // an access to this node awaits its response
  bit ring_reset_request;
  int ring_accesses;
  int ring_forwards;
  int ring_error_answers;               // accesses cut by a core reset, answered with the error code
  int ring_normal_answers;              // the same, answered normally
  int ring_burst_forwards;              // packets of bursts, forwarded
  int ring_timed_answers;               // core-side answers held to the first free slot
  int ring_answers_after_burst;         // the same, with the slot found only after a burst

  // COUNTS FOR THE RUN REPORT
  int busy_predicted_reads;
  int busy_first_reads;
  int busy_predicted_writes;
  int writebacks_predicted;
  int tags_reused_at_return;
  int returned_simd;
  int returned_tag;
  longint unsigned returned_cycle;
  int latency_checks;
  int latency_worst;
  int reads_due;                        // save reads that nothing announced could hold
  int reads_due_beyond;                 // the same, with a later entry of the wave valid
  int traps_after_issue;                // traps accepted in the cycle after their wave's issue
  int traps_after_done;                 // traps accepted in the cycle after the completion they follow
  int traps_following;
  longint unsigned writes_accepted;     // mem_wr beats since core reset
  longint unsigned writes_completed;
  longint unsigned writes_outstanding_max;
  int completions_on_time;              // saves done in the cycle their last beat's pulse gives
  int completions_displaced;            // the same, later because other completions took the cycles
  int saves_across_wrap;                // saves whose last beat passed a 2^16 boundary that the pulses had not
  int stray_requests [$];
  int stray_sent [6];
  longint unsigned stray_cycle;         // cycle of the last pulse sent with nothing outstanding
  bit stray_any;
  bit figure_printed;

  // RESET STATE
  bit core_reset_request;
  bit core_in_reset;                    // core_rst_n low at the pins, or not yet ready after it

  function automatic void initialize();
    error_count = 0;
    cycle = 0;
    last_progress = 0;
    trap_total = 0;
    load_total = 0;
    accepted.delete();
    ring_queue.delete();
    ring_busy = 1'b0;
    ring_reset_request = 1'b1;
    core_reset_request = 1'b1;
    core_in_reset = 1'b1;
    ring_accesses = 0;
    ring_forwards = 0;
    ring_error_answers = 0;
    ring_normal_answers = 0;
    busy_predicted_reads = 0;
    busy_first_reads = 0;
    busy_predicted_writes = 0;
    writebacks_predicted = 0;
    tags_reused_at_return = 0;
    returned_simd = -1;
    returned_tag = -1;
    returned_cycle = 0;
    latency_checks = 0;
    latency_worst = 0;
    reads_due = 0;
    reads_due_beyond = 0;
    traps_after_issue = 0;
    traps_after_done = 0;
    traps_following = 0;
    writes_accepted = 0;
    writes_completed = 0;
    writes_outstanding_max = 0;
    completions_on_time = 0;
    completions_displaced = 0;
    saves_across_wrap = 0;
    stray_requests.delete();
    for (int kind = 0; kind < 6; kind++) stray_sent[kind] = 0;
    stray_cycle = 0;
    stray_any = 1'b0;
    ring_burst_forwards = 0;
    ring_timed_answers = 0;
    ring_answers_after_burst = 0;
    ring_bursts.delete();
    figure_printed = 1'b0;
    mode_mem_wr = READY_ALWAYS;
    mode_mem_rd = READY_ALWAYS;
    mode_mem_rsp = RETURN_BACK_TO_BACK;
    mode_ports = READY_ALWAYS;
    mode_latency = LATENCY_SHORT;
    mode_busy = BUSY_NONE;
    mode_writeback = WRITEBACK_NONE;
    mode_ring = 0;
    mode_mem_done = COMPLETION_NEXT;
    for (int simd = 0; simd < 4; simd++) begin
      for (int wave = 0; wave < 16; wave++) begin
        rf_wave_ready[simd][wave] = 1'b0;
        scalar_ready[simd][wave] = 1'b0;
        last_issue_cycle[simd][wave] = 0;
      end
      table_clear(simd);
    end
    for (int i = 0; i < 16384; i++) lds_words[i] = lds_word(i);
    memory_data.delete();
    memory_enables.delete();
  endfunction

  // RUN REPORT
  function automatic void dump_traps();
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status != TRAP_QUEUED && traps[id].status != TRAP_ACCEPTED) continue;
      $display("  %s %s: rows %0d of %0d, memory beats %0d/%0d %0d/%0d %0d/%0d, state %b, sgpr pairs %0d, lds words %0d",
               trap_name(id), traps[id].status == TRAP_QUEUED ? "queued" : "accepted", traps[id].rf_rows,
               4 * traps[id].vgpr_count, traps[id].mem_next[0], stream_beats(id, 0), traps[id].mem_next[1],
               stream_beats(id, 1), traps[id].mem_next[2], stream_beats(id, 2), traps[id].state_seen,
               $countones(traps[id].sgpr_seen), traps[id].lds_count);
    end
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail({"the run did not reach its purpose: ", message});
  endfunction

  function automatic void final_report();
    int done;
    int aborted;
    done = 0;
    aborted = 0;
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status == TRAP_DONE) done++;
      else if (traps[id].status == TRAP_ABORTED) aborted++;
      else fail($sformatf("%s never completed", trap_name(id)));
    end
    $display("cycles %0d", cycle);
    $display("traps %0d done, %0d cut by reset; ring accesses %0d, forwards %0d; accesses under core reset answered %0d with the error code, %0d normally",
             done, aborted, ring_accesses, ring_forwards, ring_error_answers, ring_normal_answers);
    $display("return-to-read checks %0d, worst %0d cycles; predicted busy reads %0d, first reads %0d, writes %0d; predicted writebacks %0d; tags reused at return %0d",
             latency_checks, latency_worst, busy_predicted_reads, busy_first_reads, busy_predicted_writes,
             writebacks_predicted, tags_reused_at_return);
    $display("save reads due %0d, with a later entry of the wave valid %0d; traps in the cycle after their wave's issue %0d",
             reads_due, reads_due_beyond, traps_after_issue);
    $display("mem_wr beats completed %0d, most outstanding %0d; traps sent in the cycle after the completion they follow %0d of %0d; ring burst forwards %0d, core-side answers in the first free slot %0d, after forwarding %0d",
             writes_completed, writes_outstanding_max, traps_after_done, traps_following, ring_burst_forwards,
             ring_timed_answers, ring_answers_after_burst);
    $display("saves done in the cycle their last mem_wr_done gives %0d, later behind other completions %0d; saves whose last beat passed a wrap of the counts ahead of the pulses %0d; mem_wr_done with nothing outstanding %0d idle, %0d with a beat, %0d after the last, %0d in reset, %0d before engine_ready",
             completions_on_time, completions_displaced, saves_across_wrap, stray_sent[STRAY_IDLE],
             stray_sent[STRAY_WITH_BEAT], stray_sent[STRAY_AFTER_LAST], stray_sent[STRAY_IN_RESET],
             stray_sent[STRAY_BEFORE_READY]);
    require(done > 0, "no trap completed");
    require(traps_after_done == traps_following, "a trap was not sent in the cycle after the completion it follows");
    require(stray_requests.size() == 0, "a mem_wr_done with nothing outstanding was asked for and never sent");
    if (test_name == "write_order") begin
      require(traps_following >= 12, "fewer than twelve restores sent after their saves' completion");
      require(writes_outstanding_max >= 8228, "fewer than 8,228 mem_wr beats outstanding at once");
      require(writes_completed > 65536, "the completed count did not pass 2^16");
      require(completions_displaced >= 1, "no save completion fell due in a cycle that another completion took");
      require(saves_across_wrap >= 4, "fewer than four saves with their last beat past a wrap the pulses had not reached");
      require(stray_sent[STRAY_IDLE] >= 1 && stray_sent[STRAY_WITH_BEAT] >= 1 && stray_sent[STRAY_AFTER_LAST] >= 2,
              "mem_wr_done with nothing outstanding not sent idle, with a beat and twice after the last");
    end
    if (test_name == "core_reset")
      require(stray_sent[STRAY_IN_RESET] >= 1 && stray_sent[STRAY_BEFORE_READY] >= 1,
              "mem_wr_done not sent in reset and before engine_ready");
    if (test_name == "workload") require(figure_printed, "vgpr_save_cycles not measured");
    if (test_name == "drain") begin
      require(latency_checks >= 6, "fewer than six return-to-read latency checks applied");
      require(busy_first_reads >= 10, "busy not swept over the first save reads");
      require(busy_predicted_reads > 0 && busy_predicted_writes > 0, "no busy announced next to a transfer");
      require(writebacks_predicted > 0, "no writeback announced next to a save read");
      require(reads_due_beyond >= 1000, "too few save reads timed while later entries of the wave were valid");
      require(traps_after_issue >= 4, "no trap in the cycle after its wave's issue");
    end
    if (test_name == "tag_error")
      require(tags_reused_at_return >= 4 * RETURN_TABLE_DEPTH, "not every tag reused in the cycle of its return");
    if (test_name == "ring") begin
      require(ring_accesses > 100 && ring_forwards > 100, "too little ring traffic");
      require(ring_error_answers > 0 && ring_normal_answers > 0, "core resets did not meet both outcomes of the handshake");
      require(ring_burst_forwards >= 90, "too few packets forwarded in bursts around core-side answers");
      require(ring_answers_after_burst >= 10, "too few core-side answers held back by forwarding");
    end
    if (test_name == "ring_reset") require(ring_accesses >= 6 && ring_forwards > 20, "too little ring traffic");
  endfunction

endpackage
