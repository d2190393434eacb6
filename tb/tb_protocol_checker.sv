`timescale 1ns/1ps

module tb_protocol_checker (
  input logic                         core_clk,
  input logic                         core_rst_n,
  input logic                         engine_ready,
  input logic                         trap_valid,
  input logic                         trap_ready,
  input logic [1:0]                   trap_simd,
  input logic [3:0]                   trap_wave,
  input logic                         trap_done_valid,
  input logic                         vmem_issue_valid,
  input logic [1:0]                   vmem_issue_simd,
  input logic [tb_pkg::TAG_WIDTH-1:0] vmem_issue_tag,
  input logic [3:0]                   vmem_issue_wave,
  input logic [7:0]                   vmem_issue_vgpr,
  input logic [1:0]                   vmem_issue_count,
  input logic                         vmem_return_valid,
  input logic [1:0]                   vmem_return_simd,
  input logic [tb_pkg::TAG_WIDTH-1:0] vmem_return_tag,
  input logic                         rf0_rd_valid, rf1_rd_valid, rf2_rd_valid, rf3_rd_valid,
  input logic [3:0]                   rf0_rd_wave, rf1_rd_wave, rf2_rd_wave, rf3_rd_wave,
  input logic [7:0]                   rf0_rd_vgpr, rf1_rd_vgpr, rf2_rd_vgpr, rf3_rd_vgpr,
  input logic [1:0]                   rf0_rd_beat, rf1_rd_beat, rf2_rd_beat, rf3_rd_beat,
  input logic                         rf0_rd_busy, rf1_rd_busy, rf2_rd_busy, rf3_rd_busy,
  input logic                         rf0_wr_valid, rf1_wr_valid, rf2_wr_valid, rf3_wr_valid,
  input logic                         rf0_wr_busy, rf1_wr_busy, rf2_wr_busy, rf3_wr_busy,
  input logic                         rf0_wb_valid, rf1_wb_valid, rf2_wb_valid, rf3_wb_valid,
  input logic [3:0]                   rf0_wb_wave, rf1_wb_wave, rf2_wb_wave, rf3_wb_wave,
  input logic [7:0]                   rf0_wb_vgpr, rf1_wb_vgpr, rf2_wb_vgpr, rf3_wb_vgpr,
  input logic                         sgpr_rd_valid,
  input logic                         sgpr_rd_ready,
  input logic [1:0]                   sgpr_rd_simd,
  input logic [3:0]                   sgpr_rd_wave,
  input logic [6:0]                   sgpr_rd_index,
  input logic                         sgpr_rsp_valid,
  input logic                         sgpr_wr_valid,
  input logic                         sgpr_wr_ready,
  input logic [1:0]                   sgpr_wr_simd,
  input logic [3:0]                   sgpr_wr_wave,
  input logic [6:0]                   sgpr_wr_index,
  input logic [63:0]                  sgpr_wr_data,
  input logic                         state_rd_valid,
  input logic                         state_rd_ready,
  input logic [1:0]                   state_rd_simd,
  input logic [3:0]                   state_rd_wave,
  input logic [2:0]                   state_rd_index,
  input logic                         state_rsp_valid,
  input logic                         state_wr_valid,
  input logic                         state_wr_ready,
  input logic [1:0]                   state_wr_simd,
  input logic [3:0]                   state_wr_wave,
  input logic [2:0]                   state_wr_index,
  input logic [63:0]                  state_wr_data,
  input logic                         lds_rd_valid,
  input logic                         lds_rd_ready,
  input logic [15:0]                  lds_rd_addr,
  input logic                         lds_rsp_valid,
  input logic                         lds_wr_valid,
  input logic                         lds_wr_ready,
  input logic [15:0]                  lds_wr_addr,
  input logic [255:0]                 lds_wr_data,
  input logic                         mem_wr_valid,
  input logic                         mem_wr_ready,
  input logic [47:0]                  mem_wr_addr,
  input logic [511:0]                 mem_wr_data,
  input logic [63:0]                  mem_wr_be,
  input logic                         mem_wr_done,
  input logic                         mem_rd_valid,
  input logic                         mem_rd_ready,
  input logic [47:0]                  mem_rd_addr,
  input logic [2:0]                   mem_rd_id,
  input logic                         mem_rsp_valid,
  input logic                         mem_rsp_ready,
  input logic [2:0]                   mem_rsp_id
);
  import tb_pkg::*;

  localparam int INTERFACES = 8;

  logic [3:0] rd_valid;
  logic [3:0][3:0] rd_wave;
  logic [3:0][7:0] rd_vgpr;
  logic [3:0][1:0] rd_beat;
  logic [3:0] rd_busy;
  logic [3:0] wr_valid;
  logic [3:0] wr_busy;
  logic [3:0] wb_valid;
  logic [3:0][3:0] wb_wave;
  logic [3:0][7:0] wb_vgpr;

  assign rd_valid = {rf3_rd_valid, rf2_rd_valid, rf1_rd_valid, rf0_rd_valid};
  assign rd_wave = {rf3_rd_wave, rf2_rd_wave, rf1_rd_wave, rf0_rd_wave};
  assign rd_vgpr = {rf3_rd_vgpr, rf2_rd_vgpr, rf1_rd_vgpr, rf0_rd_vgpr};
  assign rd_beat = {rf3_rd_beat, rf2_rd_beat, rf1_rd_beat, rf0_rd_beat};
  assign rd_busy = {rf3_rd_busy, rf2_rd_busy, rf1_rd_busy, rf0_rd_busy};
  assign wr_valid = {rf3_wr_valid, rf2_wr_valid, rf1_wr_valid, rf0_wr_valid};
  assign wr_busy = {rf3_wr_busy, rf2_wr_busy, rf1_wr_busy, rf0_wr_busy};
  assign wb_valid = {rf3_wb_valid, rf2_wb_valid, rf1_wb_valid, rf0_wb_valid};
  assign wb_wave = {rf3_wb_wave, rf2_wb_wave, rf1_wb_wave, rf0_wb_wave};
  assign wb_vgpr = {rf3_wb_vgpr, rf2_wb_vgpr, rf1_wb_vgpr, rf0_wb_vgpr};

  longint unsigned issued_at [4][16];

  // SAVE POSITION AND LATENCY CHECKS
  int last_row [4];
  int last_wave [4];
  bit check_open [4];
  int check_wave [4];
  int check_vgpr [4];
  longint unsigned check_start [4];
  logic [3:0] rd_busy_last;
  logic [3:0] wb_valid_last;
  logic [3:0][7:0] wb_vgpr_last;

  // WRITE COMPLETIONS AND RETURN HOLDS
  longint unsigned beats_accepted;
  longint unsigned beats_completed;
  bit late_reported [MAX_TRAPS];
  logic rsp_taken_last;

  // RESET WINDOW
  logic engine_ready_last;
  int reset_low_cycles;
  int reset_high_cycles;

  // HANDSHAKES OF OUTPUTS
  logic [INTERFACES-1:0] valid_now;
  logic [INTERFACES-1:0] ready_now;
  logic [639:0] payload_now [INTERFACES];
  logic [INTERFACES-1:0] valid_last;
  logic [INTERFACES-1:0] ready_last;
  logic [639:0] payload_last [INTERFACES];
  string interface_names [INTERFACES] = '{"mem_wr", "mem_rd", "sgpr_rd", "sgpr_wr", "state_rd", "state_wr",
                                          "lds_rd", "lds_wr"};

  assign valid_now = {lds_wr_valid, lds_rd_valid, state_wr_valid, state_rd_valid, sgpr_wr_valid, sgpr_rd_valid,
                      mem_rd_valid, mem_wr_valid};
  assign ready_now = {lds_wr_ready, lds_rd_ready, state_wr_ready, state_rd_ready, sgpr_wr_ready, sgpr_rd_ready,
                      mem_rd_ready, mem_wr_ready};
  assign payload_now[0] = 640'({mem_wr_addr, mem_wr_be, mem_wr_data});
  assign payload_now[1] = 640'({mem_rd_addr, mem_rd_id});
  assign payload_now[2] = 640'({sgpr_rd_simd, sgpr_rd_wave, sgpr_rd_index});
  assign payload_now[3] = 640'({sgpr_wr_simd, sgpr_wr_wave, sgpr_wr_index, sgpr_wr_data});
  assign payload_now[4] = 640'({state_rd_simd, state_rd_wave, state_rd_index});
  assign payload_now[5] = 640'({state_wr_simd, state_wr_wave, state_wr_index, state_wr_data});
  assign payload_now[6] = 640'(lds_rd_addr);
  assign payload_now[7] = 640'({lds_wr_addr, lds_wr_data});

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 16; w++) issued_at[s][w] = 0;
      check_open[s] = 1'b0;
      last_row[s] = -1;
      last_wave[s] = -1;
    end
    engine_ready_last = 1'b0;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    valid_last = '0;
    ready_last = '0;
    rd_busy_last = '0;
    wb_valid_last = '0;
    beats_accepted = 0;
    beats_completed = 0;
    rsp_taken_last = 1'b0;
    for (int id = 0; id < MAX_TRAPS; id++) late_reported[id] = 1'b0;
  end

  // the save that the scoreboard completed in this cycle
  function automatic int save_done_now();
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status == TRAP_DONE && traps[id].done_cycle == cycle && !traps[id].restore) return id;
    end
    return -1;
  endfunction

  function automatic bit raw_issue_now();
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].raw && loads[i].state == LOAD_RETURNED && loads[i].issue_cycle == cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the write of a load whose return was sent ahead of it on purpose
  function automatic bit early_write(int simd, int wave, int vgpr);
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].early && loads[i].simd == simd && loads[i].wave == wave && vgpr >= loads[i].vgpr
          && vgpr < loads[i].vgpr + loads[i].count && loads[i].return_cycle != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A return that frees the VGPR the save is waiting for opens a check, unless the
  // read port was announced busy, a writeback to that VGPR number was announced, or
  // the staging bank to be filled may still hold rows not yet accepted on mem_wr.
  function automatic void open_check(int simd, int wave, int vgpr);
    int id;
    int row;
    id = partition_trap(simd);
    row = 4 * vgpr;
    if (vgpr == 0 || id < 0 || traps[id].restore || traps[id].wave != wave || traps[id].rf_rows != row) return;
    if (last_wave[simd] != wave || last_row[simd] != row - 1) return;
    if (row >= 64 && traps[id].mem_next[STREAM_VGPR] < 64 * (row / 64 - 1)) return;
    if (rd_busy[simd] || rd_busy_last[simd]) return;
    if (wb_valid[simd] && int'(wb_vgpr[simd]) == vgpr || wb_valid_last[simd] && int'(wb_vgpr_last[simd]) == vgpr) return;
    check_open[simd] = 1'b1;
    check_wave[simd] = wave;
    check_vgpr[simd] = vgpr;
    check_start[simd] = cycle;
  endfunction

  always @(posedge core_clk) begin
    logic [31:0] outputs;
    bit reset_window;
    bit stray_now;
    bit counted;
    int done_id;

    // OUTPUTS WHILE IN RESET
    outputs = {trap_ready, trap_done_valid, rd_valid, wr_valid, sgpr_rd_valid, sgpr_wr_valid, state_rd_valid,
               state_wr_valid, lds_rd_valid, lds_wr_valid, mem_wr_valid, mem_rd_valid, mem_rsp_ready};
    // engine_ready falls one cycle before the units' output flops clear and rises in the
    // cycle they may first act, so the check covers cycles with engine_ready low twice running
    if (cycle > 8 && !engine_ready_last && !engine_ready && outputs != '0)
      fail($sformatf("ready or valid output high while the engine is in reset (%b)", outputs));
    if (core_rst_n) begin
      reset_high_cycles++;
      reset_low_cycles = 0;
    end else begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end
    if (reset_low_cycles > 6 && engine_ready) fail("engine_ready still high 6 cycles into a core reset");
    if (reset_high_cycles == 16 && !engine_ready) fail("engine_ready still low 16 cycles after a core reset");
    reset_window = !engine_ready || !engine_ready_last || reset_low_cycles > 0;

    // INPUTS WITHOUT A READY ARE QUIET UNTIL ENGINE_READY, except the completions sent there on purpose
    stray_now = mem_wr_done && stray_any && stray_cycle == cycle;
    if (!engine_ready && (vmem_issue_valid || vmem_return_valid || wb_valid != 0 || rd_busy != 0 || wr_busy != 0
                          || sgpr_rsp_valid || state_rsp_valid || lds_rsp_valid || mem_rsp_valid
                          || mem_wr_done && !stray_now))
      fail("bench drove an input without a ready while engine_ready was low");

    // TAGS IN RANGE, except the issues that break the rule on purpose
    if (vmem_issue_valid && int'(vmem_issue_tag) >= RETURN_TABLE_DEPTH && !raw_issue_now())
      fail("issue tag out of range");
    if (vmem_return_valid && int'(vmem_return_tag) >= RETURN_TABLE_DEPTH) fail("return tag out of range");

    // VALID HELD AND PAYLOAD STABLE UNTIL ACCEPTED
    for (int i = 0; i < INTERFACES; i++) begin
      if (!reset_window && valid_last[i] && !ready_last[i] && (!valid_now[i] || payload_now[i] != payload_last[i]))
        fail($sformatf("%s_valid dropped or payload changed before %s_ready", interface_names[i], interface_names[i]));
    end

    // SAVE COMPLETION AFTER ITS WRITES
    // A save completes only once every beat accepted up to its own last beat has
    // completed, counting completions of earlier cycles only.
    if (trap_done_valid && save_done_now() >= 0 && beats_completed < traps[save_done_now()].last_beat_number)
      fail($sformatf("%s: trap_done_valid with %0d mem_wr beats completed, before beat %0d, its last, has completed",
                     trap_name(save_done_now()), beats_completed, traps[save_done_now()].last_beat_number));
    if (mem_wr_done && !stray_now && beats_completed >= beats_accepted)
      fail("mem_wr_done with no beat outstanding from an earlier cycle");
    if (stray_now && engine_ready && beats_completed < beats_accepted)
      fail("mem_wr_done meant to complete nothing was sent with a beat outstanding");

    // A pulse counts only while a beat taken in an earlier cycle waits for it, and
    // only from engine_ready on. The pulse that completes a save's last beat sets
    // the cycle of its trap_done_valid.
    counted = mem_wr_done && engine_ready && beats_completed < beats_accepted;
    if (counted) begin
      beats_completed++;
      for (int id = 0; id < trap_total; id++) begin
        if (trap_active(id) && save_beats_taken(id) && traps[id].done_due == 0
            && traps[id].last_beat_number == beats_completed)
          traps[id].done_due = cycle + longint'(completion_latency);
      end
    end
    if (mem_wr_valid && mem_wr_ready) beats_accepted++;
    if (!core_rst_n) begin
      beats_accepted = 0;
      beats_completed = 0;
    end

    // SAVE COMPLETION AT ITS CYCLE
    // From its due cycle until its pulse, every cycle must carry some trap's completion.
    done_id = trap_done_valid ? save_done_now() : -1;
    if (done_id >= 0) begin
      if (traps[done_id].done_due == 0)
        fail($sformatf("%s: trap_done_valid before the mem_wr_done of its last beat", trap_name(done_id)));
      else if (cycle < traps[done_id].done_due)
        fail($sformatf("%s: trap_done_valid in cycle %0d, expected in cycle %0d", trap_name(done_id), cycle,
                       traps[done_id].done_due));
      else if (cycle == traps[done_id].done_due)
        completions_on_time++;
      else if (!late_reported[done_id])
        completions_displaced++;
    end
    if (!trap_done_valid) begin
      for (int id = 0; id < trap_total; id++) begin
        if (trap_active(id) && traps[id].done_due != 0 && traps[id].done_due <= cycle) begin
          if (!late_reported[id])
            fail($sformatf("%s: no trap_done_valid in cycle %0d, expected in cycle %0d, %0d cycles after the mem_wr_done of its last beat",
                           trap_name(id), cycle, traps[id].done_due, completion_latency));
          late_reported[id] = 1'b1;
        end
      end
    end

    // RETURN HELD ONLY FOR ITS SECOND WORD
    if (!reset_window && mem_rsp_valid && !mem_rsp_ready && !rsp_taken_last)
      fail($sformatf("mem_rsp_ready low with a return for id %0d waiting, outside the second-word cycle of a beat",
                     mem_rsp_id));
    rsp_taken_last = mem_rsp_valid && mem_rsp_ready;

    // LATENCY FROM RETURN TO SAVE READ
    for (int s = 0; s < 4; s++) begin
      if (!check_open[s]) continue;
      if (rd_valid[s] && int'(rd_wave[s]) == check_wave[s] && int'(rd_vgpr[s]) == check_vgpr[s] && rd_beat[s] == 2'd0) begin
        latency_checks++;
        if (int'(cycle - check_start[s]) > latency_worst) latency_worst = int'(cycle - check_start[s]);
        check_open[s] = 1'b0;
      end else if (cycle <= check_start[s] + 4 && (rd_busy[s] || wb_valid[s] && int'(wb_vgpr[s]) == check_vgpr[s])) begin
        check_open[s] = 1'b0;
      end else if (cycle >= check_start[s] + LATENCY_LIMIT) begin
        fail($sformatf("simd %0d: no save read of wave %0d v%0d within %0d cycles of its return in cycle %0d",
                       s, check_wave[s], check_vgpr[s], LATENCY_LIMIT, check_start[s]));
        check_open[s] = 1'b0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (rd_valid[s]) begin
        last_row[s] = 4 * int'(rd_vgpr[s]) + int'(rd_beat[s]);
        last_wave[s] = int'(rd_wave[s]);
      end
    end

    // SENDER RULES
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        table_clear(s);
        check_open[s] = 1'b0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (!wb_valid[s]) continue;
      if (wave_trapped(s, int'(wb_wave[s]), 1'b1))
        fail($sformatf("writeback to simd %0d wave %0d, which is restoring", s, wb_wave[s]));
      else if (wave_trapped(s, int'(wb_wave[s]), 1'b0) && !covered(s, int'(wb_wave[s]), int'(wb_vgpr[s]))
               && !early_write(s, int'(wb_wave[s]), int'(wb_vgpr[s])))
        fail($sformatf("writeback to simd %0d wave %0d v%0d after its trap, with no load outstanding", s,
                       wb_wave[s], wb_vgpr[s]));
    end
    if (vmem_return_valid) begin
      bit found;
      entry_t entry;
      found = 1'b0;
      for (int i = 0; i < load_total; i++) begin
        if (!loads[i].raw && loads[i].simd == int'(vmem_return_simd) && loads[i].tag == int'(vmem_return_tag)
            && loads[i].state >= LOAD_WRITING && loads[i].state <= LOAD_RETURNED && loads[i].return_cycle == cycle) begin
          found = 1'b1;
          if (!loads[i].early && (loads[i].next_register != loads[i].count || loads[i].last_writeback_cycle > cycle))
            fail($sformatf("return of simd %0d tag %0d before the writeback of its last register",
                           vmem_return_simd, vmem_return_tag));
        end
      end
      if (!found) fail($sformatf("return of simd %0d tag %0d matches no load", vmem_return_simd, vmem_return_tag));
      entry = '{default: 0};
      if (int'(vmem_return_tag) < RETURN_TABLE_DEPTH) begin
        entry = table_entries[vmem_return_simd][vmem_return_tag];
        table_entries[vmem_return_simd][vmem_return_tag].valid = 1'b0;
        if (entry.valid) begin
          cleared_entries[vmem_return_simd][vmem_return_tag] = entry;
          cleared_entries[vmem_return_simd][vmem_return_tag].return_cycle = cycle;
        end
      end
      if (entry.valid) begin
        for (int v = entry.vgpr; v < entry.vgpr + entry.count; v++) begin
          if (!covered(int'(vmem_return_simd), entry.wave, v)) open_check(int'(vmem_return_simd), entry.wave, v);
        end
      end
    end
    if (vmem_issue_valid) begin
      if (wave_trapped(int'(vmem_issue_simd), int'(vmem_issue_wave), 1'b0) && !core_in_reset)
        fail($sformatf("issue notification for simd %0d wave %0d after its trap", vmem_issue_simd, vmem_issue_wave));
      issued_at[vmem_issue_simd][vmem_issue_wave] = cycle;
      if (int'(vmem_issue_tag) < RETURN_TABLE_DEPTH && !table_entries[vmem_issue_simd][vmem_issue_tag].valid) begin
        table_entries[vmem_issue_simd][vmem_issue_tag].valid = 1'b1;
        table_entries[vmem_issue_simd][vmem_issue_tag].wave = int'(vmem_issue_wave);
        table_entries[vmem_issue_simd][vmem_issue_tag].vgpr = int'(vmem_issue_vgpr);
        table_entries[vmem_issue_simd][vmem_issue_tag].count = int'(vmem_issue_count) + 1;
      end
    end
    if (trap_valid && issued_at[trap_simd][trap_wave] == cycle && cycle > 0)
      fail($sformatf("trap of simd %0d wave %0d in the cycle of its issue notification", trap_simd, trap_wave));

    engine_ready_last <= engine_ready;
    valid_last <= valid_now;
    ready_last <= ready_now;
    payload_last <= payload_now;
    rd_busy_last <= rd_busy;
    wb_valid_last <= wb_valid;
    wb_vgpr_last <= wb_vgpr;
  end

endmodule
