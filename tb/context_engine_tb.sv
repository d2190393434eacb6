`timescale 1ns/1ps

module context_engine_tb;
  import tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic engine_ready;
  real period_ns;
  real high_ns;
  real quarter_ns;

  // SCAN
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // REGISTER FILES
  logic rf0_rd_valid, rf1_rd_valid, rf2_rd_valid, rf3_rd_valid;
  logic [3:0] rf0_rd_wave, rf1_rd_wave, rf2_rd_wave, rf3_rd_wave;
  logic [7:0] rf0_rd_vgpr, rf1_rd_vgpr, rf2_rd_vgpr, rf3_rd_vgpr;
  logic [1:0] rf0_rd_beat, rf1_rd_beat, rf2_rd_beat, rf3_rd_beat;
  logic [511:0] rf0_rd_data, rf1_rd_data, rf2_rd_data, rf3_rd_data;
  logic rf0_rd_busy, rf1_rd_busy, rf2_rd_busy, rf3_rd_busy;
  logic rf0_wr_valid, rf1_wr_valid, rf2_wr_valid, rf3_wr_valid;
  logic [3:0] rf0_wr_wave, rf1_wr_wave, rf2_wr_wave, rf3_wr_wave;
  logic [7:0] rf0_wr_vgpr, rf1_wr_vgpr, rf2_wr_vgpr, rf3_wr_vgpr;
  logic [1:0] rf0_wr_beat, rf1_wr_beat, rf2_wr_beat, rf3_wr_beat;
  logic [511:0] rf0_wr_data, rf1_wr_data, rf2_wr_data, rf3_wr_data;
  logic [15:0] rf0_wr_mask, rf1_wr_mask, rf2_wr_mask, rf3_wr_mask;
  logic rf0_wr_busy, rf1_wr_busy, rf2_wr_busy, rf3_wr_busy;
  logic rf0_wb_valid, rf1_wb_valid, rf2_wb_valid, rf3_wb_valid;
  logic [3:0] rf0_wb_wave, rf1_wb_wave, rf2_wb_wave, rf3_wb_wave;
  logic [7:0] rf0_wb_vgpr, rf1_wb_vgpr, rf2_wb_vgpr, rf3_wb_vgpr;

  // TRAP COMMAND AND COMPLETION
  logic trap_valid;
  logic trap_ready;
  logic trap_restore;
  logic [1:0] trap_simd;
  logic [3:0] trap_wave;
  logic [6:0] trap_lanes;
  logic [47:0] trap_base;
  logic [8:0] trap_vgpr_count;
  logic [7:0] trap_sgpr_count;
  logic [15:0] trap_lds_base;
  logic [16:0] trap_lds_size;
  logic trap_done_valid;
  logic [1:0] trap_done_simd;
  logic [3:0] trap_done_wave;
  logic trap_done_error;

  // NOTIFICATIONS
  logic vmem_issue_valid;
  logic [1:0] vmem_issue_simd;
  logic [TAG_WIDTH-1:0] vmem_issue_tag;
  logic [3:0] vmem_issue_wave;
  logic [7:0] vmem_issue_vgpr;
  logic [1:0] vmem_issue_count;
  logic vmem_return_valid;
  logic [1:0] vmem_return_simd;
  logic [TAG_WIDTH-1:0] vmem_return_tag;

  // SGPR, STATE AND LDS PORTS
  logic sgpr_rd_valid;
  logic sgpr_rd_ready;
  logic [1:0] sgpr_rd_simd;
  logic [3:0] sgpr_rd_wave;
  logic [6:0] sgpr_rd_index;
  logic sgpr_rsp_valid;
  logic [63:0] sgpr_rsp_data;
  logic sgpr_wr_valid;
  logic sgpr_wr_ready;
  logic [1:0] sgpr_wr_simd;
  logic [3:0] sgpr_wr_wave;
  logic [6:0] sgpr_wr_index;
  logic [63:0] sgpr_wr_data;
  logic state_rd_valid;
  logic state_rd_ready;
  logic [1:0] state_rd_simd;
  logic [3:0] state_rd_wave;
  logic [2:0] state_rd_index;
  logic state_rsp_valid;
  logic [63:0] state_rsp_data;
  logic state_wr_valid;
  logic state_wr_ready;
  logic [1:0] state_wr_simd;
  logic [3:0] state_wr_wave;
  logic [2:0] state_wr_index;
  logic [63:0] state_wr_data;
  logic lds_rd_valid;
  logic lds_rd_ready;
  logic [15:0] lds_rd_addr;
  logic lds_rsp_valid;
  logic [255:0] lds_rsp_data;
  logic lds_wr_valid;
  logic lds_wr_ready;
  logic [15:0] lds_wr_addr;
  logic [255:0] lds_wr_data;

  // MEMORY CHANNEL
  logic mem_wr_valid;
  logic mem_wr_ready;
  logic [47:0] mem_wr_addr;
  logic [511:0] mem_wr_data;
  logic [63:0] mem_wr_be;
  logic mem_wr_done;
  logic mem_rd_valid;
  logic mem_rd_ready;
  logic [47:0] mem_rd_addr;
  logic [2:0] mem_rd_id;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [2:0] mem_rsp_id;
  logic [511:0] mem_rsp_data;

  // REGISTER RING
  logic ring_in_valid;
  logic ring_in_write;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [7:0] ring_node_id;

  // DESIGN
  context_engine dut (.*);

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // MODELS
  tb_rf_model u_rf0 (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .simd(2'd0),
    .rd_valid(rf0_rd_valid), .rd_wave(rf0_rd_wave), .rd_vgpr(rf0_rd_vgpr), .rd_beat(rf0_rd_beat),
    .rd_data(rf0_rd_data), .rd_busy(rf0_rd_busy),
    .wr_valid(rf0_wr_valid), .wr_wave(rf0_wr_wave), .wr_vgpr(rf0_wr_vgpr), .wr_beat(rf0_wr_beat),
    .wr_data(rf0_wr_data), .wr_mask(rf0_wr_mask), .wr_busy(rf0_wr_busy),
    .wb_valid(rf0_wb_valid), .wb_wave(rf0_wb_wave), .wb_vgpr(rf0_wb_vgpr)
  );

  tb_rf_model u_rf1 (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .simd(2'd1),
    .rd_valid(rf1_rd_valid), .rd_wave(rf1_rd_wave), .rd_vgpr(rf1_rd_vgpr), .rd_beat(rf1_rd_beat),
    .rd_data(rf1_rd_data), .rd_busy(rf1_rd_busy),
    .wr_valid(rf1_wr_valid), .wr_wave(rf1_wr_wave), .wr_vgpr(rf1_wr_vgpr), .wr_beat(rf1_wr_beat),
    .wr_data(rf1_wr_data), .wr_mask(rf1_wr_mask), .wr_busy(rf1_wr_busy),
    .wb_valid(rf1_wb_valid), .wb_wave(rf1_wb_wave), .wb_vgpr(rf1_wb_vgpr)
  );

  tb_rf_model u_rf2 (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .simd(2'd2),
    .rd_valid(rf2_rd_valid), .rd_wave(rf2_rd_wave), .rd_vgpr(rf2_rd_vgpr), .rd_beat(rf2_rd_beat),
    .rd_data(rf2_rd_data), .rd_busy(rf2_rd_busy),
    .wr_valid(rf2_wr_valid), .wr_wave(rf2_wr_wave), .wr_vgpr(rf2_wr_vgpr), .wr_beat(rf2_wr_beat),
    .wr_data(rf2_wr_data), .wr_mask(rf2_wr_mask), .wr_busy(rf2_wr_busy),
    .wb_valid(rf2_wb_valid), .wb_wave(rf2_wb_wave), .wb_vgpr(rf2_wb_vgpr)
  );

  tb_rf_model u_rf3 (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .simd(2'd3),
    .rd_valid(rf3_rd_valid), .rd_wave(rf3_rd_wave), .rd_vgpr(rf3_rd_vgpr), .rd_beat(rf3_rd_beat),
    .rd_data(rf3_rd_data), .rd_busy(rf3_rd_busy),
    .wr_valid(rf3_wr_valid), .wr_wave(rf3_wr_wave), .wr_vgpr(rf3_wr_vgpr), .wr_beat(rf3_wr_beat),
    .wr_data(rf3_wr_data), .wr_mask(rf3_wr_mask), .wr_busy(rf3_wr_busy),
    .wb_valid(rf3_wb_valid), .wb_wave(rf3_wb_wave), .wb_vgpr(rf3_wb_vgpr)
  );

  tb_notify_driver u_notify (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready),
    .issue_valid(vmem_issue_valid), .issue_simd(vmem_issue_simd), .issue_tag(vmem_issue_tag),
    .issue_wave(vmem_issue_wave), .issue_vgpr(vmem_issue_vgpr), .issue_count(vmem_issue_count),
    .return_valid(vmem_return_valid), .return_simd(vmem_return_simd), .return_tag(vmem_return_tag),
    .rd_valid({rf3_rd_valid, rf2_rd_valid, rf1_rd_valid, rf0_rd_valid}),
    .rd_wave({rf3_rd_wave, rf2_rd_wave, rf1_rd_wave, rf0_rd_wave}),
    .rd_vgpr({rf3_rd_vgpr, rf2_rd_vgpr, rf1_rd_vgpr, rf0_rd_vgpr}),
    .rd_beat({rf3_rd_beat, rf2_rd_beat, rf1_rd_beat, rf0_rd_beat}),
    .wb_valid({rf3_wb_valid, rf2_wb_valid, rf1_wb_valid, rf0_wb_valid}),
    .wb_wave({rf3_wb_wave, rf2_wb_wave, rf1_wb_wave, rf0_wb_wave}),
    .wb_vgpr({rf3_wb_vgpr, rf2_wb_vgpr, rf1_wb_vgpr, rf0_wb_vgpr})
  );

  tb_memory_model u_memory (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready),
    .wr_valid(mem_wr_valid), .wr_ready(mem_wr_ready), .wr_addr(mem_wr_addr), .wr_data(mem_wr_data),
    .wr_be(mem_wr_be), .wr_done(mem_wr_done),
    .rd_valid(mem_rd_valid), .rd_ready(mem_rd_ready), .rd_addr(mem_rd_addr), .rd_id(mem_rd_id),
    .rsp_valid(mem_rsp_valid), .rsp_ready(mem_rsp_ready), .rsp_id(mem_rsp_id), .rsp_data(mem_rsp_data)
  );

  tb_scalar_port u_sgpr (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .state_port(1'b0),
    .rd_valid(sgpr_rd_valid), .rd_ready(sgpr_rd_ready), .rd_simd(sgpr_rd_simd), .rd_wave(sgpr_rd_wave),
    .rd_index(sgpr_rd_index), .rsp_valid(sgpr_rsp_valid), .rsp_data(sgpr_rsp_data),
    .wr_valid(sgpr_wr_valid), .wr_ready(sgpr_wr_ready), .wr_simd(sgpr_wr_simd), .wr_wave(sgpr_wr_wave),
    .wr_index(sgpr_wr_index), .wr_data(sgpr_wr_data)
  );

  tb_scalar_port u_state (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready), .state_port(1'b1),
    .rd_valid(state_rd_valid), .rd_ready(state_rd_ready), .rd_simd(state_rd_simd), .rd_wave(state_rd_wave),
    .rd_index({4'd0, state_rd_index}), .rsp_valid(state_rsp_valid), .rsp_data(state_rsp_data),
    .wr_valid(state_wr_valid), .wr_ready(state_wr_ready), .wr_simd(state_wr_simd), .wr_wave(state_wr_wave),
    .wr_index({4'd0, state_wr_index}), .wr_data(state_wr_data)
  );

  tb_lds_model u_lds (
    .clk(core_clk), .rst_n(core_rst_n), .engine_ready(engine_ready),
    .rd_valid(lds_rd_valid), .rd_ready(lds_rd_ready), .rd_addr(lds_rd_addr),
    .rsp_valid(lds_rsp_valid), .rsp_data(lds_rsp_data),
    .wr_valid(lds_wr_valid), .wr_ready(lds_wr_ready), .wr_addr(lds_wr_addr), .wr_data(lds_wr_data)
  );

  tb_ring_master u_ring (
    .clk(ring_clk), .rst_n(ring_rst_n), .node_id(ring_node_id),
    .in_valid(ring_in_valid), .in_write(ring_in_write), .in_addr(ring_in_addr), .in_data(ring_in_data),
    .out_valid(ring_out_valid), .out_write(ring_out_write), .out_addr(ring_out_addr), .out_data(ring_out_data)
  );

  tb_scoreboard u_scoreboard (
    .clk(core_clk), .engine_ready(engine_ready), .done_valid(trap_done_valid), .done_simd(trap_done_simd),
    .done_wave(trap_done_wave), .done_error(trap_done_error)
  );

  tb_protocol_checker u_checker (.*);

  tb_watchdog u_watchdog (.clk(core_clk));

  // PROGRAM
  logic [255:0] program_memory [PROGRAM_DEPTH];
  int pc;
  int next_trap;
  int offered_trap;                     // trap on the pins in this cycle, held until taken
  string case_directory;

  task automatic step();
    @(posedge core_clk);
    #(quarter_ns);
  endtask

  function automatic bit bench_idle();
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status < TRAP_DONE) return 1'b0;
    end
    return loads_idle();
  endfunction

  function automatic void add_trap(logic [255:0] op);
    int id;
    id = trap_total;
    if (id >= MAX_TRAPS) begin
      fail("too many traps in one run");
      return;
    end
    if (int'(op[207:192]) != id) fail($sformatf("trap record %0d out of sequence", op[207:192]));
    traps[id] = '{default: '0};
    traps[id].restore = op[0];
    traps[id].simd = int'(op[2:1]);
    traps[id].wave = int'(op[6:3]);
    traps[id].lanes = int'(op[13:7]);
    traps[id].vgpr_count = int'(op[22:14]);
    traps[id].sgpr_count = int'(op[30:23]);
    traps[id].lds_base = int'(op[46:31]);
    traps[id].lds_size = int'(op[63:47]);
    traps[id].given_base = op[111:64];
    traps[id].base = {op[111:70], 6'd0};
    traps[id].expect_error = op[112];
    traps[id].measure = op[113];
    traps[id].may_abort = op[114];
    traps[id].follows = op[115] ? int'(op[223:208]) : -1;
    if (op[115]) begin
      traps_following++;
      if (traps[id].follows >= id) fail($sformatf("trap %0d follows trap %0d, which is not before it", id, traps[id].follows));
    end
    traps[id].digest = op[191:128];
    traps[id].status = TRAP_QUEUED;
    rf_prepare(traps[id].simd, traps[id].wave);
    scalar_prepare(traps[id].simd, traps[id].wave);
    trap_total++;
  endfunction

  function automatic void add_load(logic [255:0] op, bit raw);
    int id;
    id = load_total;
    if (id >= MAX_LOADS) begin
      fail("too many loads in one run");
      return;
    end
    loads[id] = '{default: '0};
    loads[id].raw = raw;
    loads[id].simd = int'(op[1:0]);
    loads[id].wave = int'(op[5:2]);
    loads[id].vgpr = int'(op[13:6]);
    loads[id].count = int'(op[15:14]) + 1;
    loads[id].tag = int'(op[23:16]);
    loads[id].delay = int'(op[39:24]);
    loads[id].gap = int'(op[47:40]);
    loads[id].lag = int'(op[55:48]);
    loads[id].hold = op[56];
    loads[id].early = op[57];
    loads[id].state = LOAD_QUEUED;
    rf_prepare(loads[id].simd, loads[id].wave);
    load_total++;
  endfunction

  function automatic void release_load(int simd, int tag);
    for (int i = 0; i < load_total; i++) begin
      if (!loads[i].raw && loads[i].simd == simd && loads[i].tag == tag && loads[i].hold
          && !loads[i].released && loads[i].state < LOAD_RETURNED) begin
        loads[i].released = 1'b1;
        return;
      end
    end
    fail($sformatf("release of simd %0d tag %0d matches no held load", simd, tag));
  endfunction

  function automatic void assert_core_reset();
    core_reset_request = 1'b1;
    core_in_reset = 1'b1;
    for (int id = 0; id < trap_total; id++) begin
      if (traps[id].status == TRAP_QUEUED || traps[id].status == TRAP_ACCEPTED) begin
        if (!traps[id].may_abort) fail($sformatf("%s cut by a core reset it was not meant to see", trap_name(id)));
        traps[id].status = TRAP_ABORTED;
      end
    end
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].state < LOAD_RETURNED) loads[i].state = LOAD_DROPPED;
    end
  endfunction

  task automatic run_program();
    logic [255:0] op;
    bit running;
    running = 1'b1;
    pc = 1;
    while (running) begin
      op = program_memory[pc];
      case (int'(op[255:248]))
        OP_END: running = 1'b0;
        OP_DELAY: repeat (int'(op[31:0])) step();
        OP_WAIT_IDLE: while (!bench_idle()) step();
        OP_TRAP: begin
          // the wave's issue notifications must all be at the pins before its trap
          while (loads_pending_for(int'(op[2:1]), int'(op[6:3]))
                 || last_issue_cycle[op[2:1]][op[6:3]] >= cycle) step();
          add_trap(op);
        end
        OP_LOAD: add_load(op, 1'b0);
        OP_RAW_ISSUE: add_load(op, 1'b1);
        OP_RELEASE: release_load(int'(op[1:0]), int'(op[9:2]));
        OP_PRELOAD: memory_preload(op[111:64] & ~48'h3F, int'(op[15:0]), int'(op[24:16]), int'(op[41:25]));
        OP_SET_STATE: begin
          scalar_prepare(int'(op[1:0]), int'(op[5:2]));
          state_file[op[1:0]][op[5:2]][op[8:6]] = op[127:64];
        end
        OP_RING: begin
          ring_request_t request;
          if (!op[3]) while (ring_queue.size() != 0 || ring_busy) step();
          request.write = op[0];
          request.error_allowed = op[2];
          request.overrun = op[3];
          request.address = op[31:16];
          request.data = op[63:32];
          request.expect_data = op[95:64];
          request.mask = op[127:96];
          ring_queue.push_back(request);
          if (op[1]) begin
            step();
            while (ring_queue.size() != 0 || ring_busy) step();
          end
        end
        OP_RESET: begin
          if (op[0]) ring_reset_request = op[1];
          else if (op[1]) assert_core_reset();
          else core_reset_request = 1'b0;
        end
        OP_WAIT_READY: begin
          while (!engine_ready) step();
          core_in_reset = 1'b0;
        end
        OP_RING_WAIT: while (ring_queue.size() != 0 || ring_busy) step();
        OP_RING_BURST: begin
          ring_burst_t burst;
          burst.offset = int'(op[7:0]);
          burst.count = int'(op[15:8]);
          ring_bursts.push_back(burst);
        end
        OP_WAIT_TRAP: while (traps[op[15:0]].status < TRAP_DONE) step();
        OP_STRAY_DONE: stray_requests.push_back(int'(op[2:0]));
        OP_WAIT_OUTSTANDING: while (writes_accepted - writes_completed < longint'(op[31:0])) step();
        OP_MODE: begin
          mode_mem_wr = int'(op[3:0]);
          mode_mem_rd = int'(op[7:4]);
          mode_mem_rsp = int'(op[11:8]);
          mode_ports = int'(op[15:12]);
          mode_latency = int'(op[19:16]);
          mode_busy = int'(op[23:20]);
          mode_writeback = int'(op[27:24]);
          mode_ring = int'(op[31:28]);
          mode_mem_done = int'(op[35:32]);
        end
        default: begin
          fail($sformatf("unknown program record %0d: %h", pc, op));
          running = 1'b0;
        end
      endcase
      if (running) pc++;
    end
  endtask

  // RUN
  initial begin
    tb_pkg::initialize();
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_memory[i] = '0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    $readmemh({case_directory, "/", test_name, ".hex"}, program_memory);
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    next_trap = 0;
    offered_trap = -1;
    trap_valid = 1'b0;
    if (int'(program_memory[0][255:248]) != OP_CONFIG) begin
      $display("BENCH FAIL: no program for test %s in %s", test_name, case_directory);
      $finish;
    end
    node_id = program_memory[0][7:0];
    max_cycles = longint'(program_memory[0][39:8]);
    completion_latency = int'(program_memory[0][47:40]);
    if (completion_latency == 0) begin
      $display("BENCH FAIL: the case file gives no completion latency");
      $finish;
    end
    $display("test %s, core_clk %0.3f ns, ring_clk 10 ns, node 0x%02h", test_name, period_ns, node_id);

    ring_clk = 1'b0;
    fork
      forever begin
        #(period_ns - high_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
      begin
        // asynchronous to core_clk, with a phase that drifts against it
        #(2.3);
        forever #(5.0) ring_clk = !ring_clk;
      end
    join_none

    // power-on reset of both domains
    repeat (24) step();
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    while (!engine_ready) step();
    core_in_reset = 1'b0;

    run_program();
    while (!bench_idle() || ring_queue.size() != 0 || ring_busy) step();
    repeat (20) step();
    final_report();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // CYCLE COUNT AND RESET PIN
  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) core_rst_n <= !core_reset_request;

  assign ring_node_id = node_id;

  // TRAP SENDER
  // Traps go in program order, except that one which follows another's completion
  // waits until the cycle after that completion and lets later traps pass it.
  function automatic bit trap_eligible(int id);
    int parent;
    parent = traps[id].follows;
    if (parent < 0) return 1'b1;
    return traps[parent].status == TRAP_DONE && traps[parent].done_cycle < cycle;
  endfunction

  function automatic int trap_to_offer();
    if (offered_trap >= 0 && traps[offered_trap].status == TRAP_QUEUED) return offered_trap;
    while (next_trap < trap_total && traps[next_trap].status != TRAP_QUEUED) next_trap++;
    for (int id = next_trap; id < trap_total; id++) begin
      if (traps[id].status == TRAP_QUEUED && trap_eligible(id)) return id;
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    int id;
    id = trap_to_offer();
    offered_trap = id;
    if (id >= 0) begin
      trap_valid <= 1'b1;
      trap_restore <= traps[id].restore;
      trap_simd <= 2'(traps[id].simd);
      trap_wave <= 4'(traps[id].wave);
      trap_lanes <= 7'(traps[id].lanes);
      trap_base <= traps[id].given_base;
      trap_vgpr_count <= 9'(traps[id].vgpr_count);
      trap_sgpr_count <= 8'(traps[id].sgpr_count);
      trap_lds_base <= 16'(traps[id].lds_base);
      trap_lds_size <= 17'(traps[id].lds_size);
      if (trap_ready) begin
        if (last_issue_cycle[traps[id].simd][traps[id].wave] + 1 == cycle) traps_after_issue++;
        if (traps[id].follows >= 0 && traps[traps[id].follows].done_cycle + 1 == cycle) traps_after_done++;
        traps[id].status = TRAP_ACCEPTED;
        traps[id].accept_cycle = cycle;
        traps[id].last_cycle = cycle;
        if (!traps[id].restore) memory_clear(traps[id].base, region_size(id));
        accepted.push_back(id);
        progress();
        offered_trap = -1;
      end
    end else begin
      trap_valid <= 1'b0;
      trap_restore <= 1'($urandom);
      trap_simd <= 2'($urandom);
      trap_wave <= 4'($urandom);
      trap_base <= {$urandom, $urandom};
    end
  end

endmodule
