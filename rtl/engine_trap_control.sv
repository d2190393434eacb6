// Accepts trap commands, starts the units of each trap and reports completion.
module engine_trap_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TRAP COMMAND AND COMPLETION
  input  logic         trap_valid,
  output logic         trap_ready,
  input  logic         trap_restore,
  input  logic [1:0]   trap_simd,
  input  logic [3:0]   trap_wave,
  input  logic [6:0]   trap_lanes,
  input  logic [47:0]  trap_base,
  input  logic [8:0]   trap_vgpr_count,
  input  logic [7:0]   trap_sgpr_count,
  input  logic [15:0]  trap_lds_base,
  input  logic [16:0]  trap_lds_size,
  output logic         trap_done_valid,
  output logic [1:0]   trap_done_simd,
  output logic [3:0]   trap_done_wave,
  output logic         trap_done_error,

  // PARTITIONS
  output logic [3:0]   cmd_valid,
  output logic         cmd_restore,
  output logic [3:0]   cmd_wave,
  output logic [8:0]   cmd_vgpr_count,
  output logic [6:0]   cmd_lanes,
  input  logic [3:0]   partition_done,
  input  logic [3:0]   table_error,

  // PARTITION STREAM START
  output logic [3:0]   partition_start,
  output logic         partition_start_any,   // partition_start != 0, from a flop of its own
  output logic         partition_restore,
  output logic [41:0]  partition_base,
  output logic [8:0]   partition_vgpr_count,

  // COLLECTOR
  output logic         collector_start,
  output logic         collector_restore,
  output logic [1:0]   collector_simd,
  output logic [3:0]   collector_wave,
  output logic [6:0]   collector_pairs,
  output logic [41:0]  collector_base,
  input  logic         collector_busy,
  input  logic         collector_done,

  // LDS STAGING
  output logic         lds_start,
  output logic         lds_restore,
  output logic [9:0]   lds_base,
  output logic [10:0]  lds_beats,
  output logic [41:0]  lds_trap_base,
  output logic [8:0]   lds_vgpr_count,
  input  logic         lds_busy,
  input  logic         lds_done,

  // WRITE CHANNEL
  input  logic [5:0]   stream_flushed,
  input  logic         beat_accepted,
  input  logic         beat_completed,

  // STATUS
  output logic [3:0]   slice_busy,
  output logic [31:0]  trap_count
);

  localparam logic [7:0] SGPR_LIMIT = 8'd128;

  // Trap fields kept from acceptance to completion
  typedef struct packed {
    logic        restore;
    logic [3:0]  wave;
    logic [41:0] base;
    logic [8:0]  vgpr_count;
    logic [6:0]  pairs;
    logic [9:0]  lds_base;
    logic [10:0] lds_beats;
    logic        sgpr_error;
  } trap_record_t;

  logic         head_valid;
  logic         head_restore;
  logic [1:0]   head_simd;
  logic [3:0]   head_wave;
  logic [6:0]   head_lanes;
  logic [41:0]  head_base;
  logic [8:0]   head_vgpr_count;
  logic [7:0]   head_sgpr_count;
  logic [9:0]   head_lds_base;
  logic [10:0]  head_lds_beats;
  logic         head_sgpr_error;
  logic [7:0]   head_sgpr_moved;
  logic [6:0]   head_pairs;
  logic         accept;
  logic [3:0]   accept_simd;
  logic         cmd_any;
  logic         command_clk;
  logic [41:0]  command_base;

  trap_record_t [3:0] record;
  trap_record_t head_record;
  logic [3:0]   record_clk;
  logic [3:0]   record_active;
  logic [3:0]   partition_finished;
  logic [3:0]   partition_flushed;
  logic [3:0]   collector_finished;
  logic [3:0]   lds_finished;
  logic [3:0]   collector_flush_hit;
  logic [3:0]   lds_flush_hit;
  logic [3:0]   last_beat;

  logic [15:0]  accepted_count;
  logic [15:0]  accepted_next;
  logic [15:0]  completed_count;
  logic         beats_outstanding;
  logic [15:0]  done_target [4];
  logic [3:0]   beats_done;

  logic         collector_pending;
  logic [1:0]   collector_next;
  logic [3:0]   collector_select;
  trap_record_t collector_record;
  logic         collector_launch;
  logic         collector_flush_valid;
  logic [1:0]   collector_flush_simd;
  logic [1:0]   collector_current;
  logic         lds_pending;
  logic [1:0]   lds_next;
  logic [3:0]   lds_select;
  trap_record_t lds_record;
  logic         lds_started;     // copy of lds_start that stays with trap control
  logic         lds_launch;
  logic         lds_flush_valid;
  logic [1:0]   lds_flush_simd;
  logic [1:0]   lds_current;

  logic [3:0]   complete;
  logic [3:0]   complete_first;
  logic [1:0]   complete_simd;

  // Alignment leaves the low six bits of these fields zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]  unused_low_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_low_bits = {trap_base[5:0], trap_lds_base[5:0], trap_lds_size[5:0]};

  // COMMAND PORT
  skid_buffer #(
    .WIDTH (94)
  ) u_trap_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (trap_valid),
    .in_ready  (trap_ready),
    .in_data   ({trap_restore, trap_simd, trap_wave, trap_lanes, trap_base[47:6], trap_vgpr_count,
                 trap_sgpr_count, trap_lds_base[15:6], trap_lds_size[16:6]}),
    .out_valid (head_valid),
    .out_ready (accept),
    .out_data  ({head_restore, head_simd, head_wave, head_lanes, head_base, head_vgpr_count,
                 head_sgpr_count, head_lds_base, head_lds_beats})
  );

  // ACCEPTANCE
  // Commands leave in order. The head waits while its SIMD still has a trap in
  // flight. The partition has taken that trap's command before it can finish,
  // so its command slice is always free here.
  assign accept = head_valid && !record_active[head_simd];
  assign accept_simd = {3'b000, accept} << head_simd;

  // Above 128 SGPRs the first 128 are moved and the trap ends with an error.
  assign head_sgpr_error = head_sgpr_count > SGPR_LIMIT;
  assign head_sgpr_moved = head_sgpr_error ? SGPR_LIMIT : head_sgpr_count;
  assign head_pairs = 7'((9'(head_sgpr_moved) + 9'd1) >> 1);

  assign head_record.restore = head_restore;
  assign head_record.wave = head_wave;
  assign head_record.base = head_base;
  assign head_record.vgpr_count = head_vgpr_count;
  assign head_record.pairs = head_pairs;
  assign head_record.lds_base = head_lds_base;
  assign head_record.lds_beats = head_lds_beats;
  assign head_record.sgpr_error = head_sgpr_error;

  // PARTITION COMMAND
  // The command goes out one cycle after acceptance, to the register slice
  // and to address generation, from flops only, because both lie across the
  // band from here. The relay's clock gate in the band takes its enable from
  // a flop of its own, so that wire has one load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'b0000;
      cmd_any <= 1'b0;
    end else begin
      cmd_valid <= accept_simd;
      cmd_any <= accept;
    end
  end

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_restore <= head_restore;
    cmd_wave <= head_wave;
    cmd_vgpr_count <= head_vgpr_count;
    cmd_lanes <= head_lanes;
    command_base <= head_base;
  end

  assign partition_start = cmd_valid;
  assign partition_start_any = cmd_any;
  assign partition_restore = cmd_restore;
  assign partition_base = command_base;
  assign partition_vgpr_count = cmd_vgpr_count;

  // TRAP RECORDS
  for (genvar s = 0; s < 4; s++) begin : g_record
    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (accept_simd[s]),
      .scan_en   (scan_en),
      .gated_clk (record_clk[s])
    );

    trap_record_t stored;

    always_ff @(posedge record_clk[s]) begin
      stored <= head_record;
    end

    assign record[s] = stored;

    // Parts with nothing to move start out finished.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_active[s] <= 1'b0;
        partition_finished[s] <= 1'b0;
        partition_flushed[s] <= 1'b0;
        collector_finished[s] <= 1'b0;
        lds_finished[s] <= 1'b0;
      end else if (accept_simd[s]) begin
        record_active[s] <= 1'b1;
        partition_finished[s] <= 1'b0;
        partition_flushed[s] <= head_restore || (head_vgpr_count == 9'd0);
        collector_finished[s] <= 1'b0;
        lds_finished[s] <= head_lds_beats == 11'd0;
      end else begin
        if (complete_first[s]) begin
          record_active[s] <= 1'b0;
        end
        if (partition_done[s]) begin
          partition_finished[s] <= 1'b1;
        end
        if (stream_flushed[s]) begin
          partition_flushed[s] <= 1'b1;
        end
        if (collector_flush_hit[s] || (collector_done && (collector_current == 2'(s)))) begin
          collector_finished[s] <= 1'b1;
        end
        if (lds_flush_hit[s] || (lds_done && (lds_current == 2'(s)))) begin
          lds_finished[s] <= 1'b1;
        end
      end
    end

    assign slice_busy[s] = record_active[s] && !partition_finished[s];

    // Last beat of one of the SIMD's save streams taken on mem_wr
    assign collector_flush_hit[s] = collector_flush_valid && stream_flushed[4] && (collector_flush_simd == 2'(s));
    assign lds_flush_hit[s] = lds_flush_valid && stream_flushed[5] && (lds_flush_simd == 2'(s));
    assign last_beat[s] = stream_flushed[s] || collector_flush_hit[s] || lds_flush_hit[s];

    // Each last beat of a save moves the target up to the count that
    // includes it. A restore has no beats to wait for.
    always_ff @(posedge clk) begin
      if (last_beat[s]) begin
        done_target[s] <= accepted_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_done[s] <= 1'b0;
      end else if (accept_simd[s]) begin
        beats_done[s] <= head_restore;
      end else if (last_beat[s]) begin
        beats_done[s] <= 1'b0;
      end else if (done_target[s] == completed_count) begin
        beats_done[s] <= 1'b1;
      end
    end
  end

  // WRITE COMPLETION
  // Beats taken on mem_wr and their completions are counted modulo 2^16.
  // Completions come in order and one at a time, so the completed count
  // passes through every value and an equality compare against a save's
  // target is enough. The done flag is sticky, so the wrap does no harm.
  // A completion with no beat outstanding is a sender error and is dropped,
  // which keeps the completed count from running ahead.
  assign accepted_next = accepted_count + 16'(beat_accepted);
  assign beats_outstanding = accepted_count != completed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= 16'd0;
      completed_count <= 16'd0;
    end else begin
      accepted_count <= accepted_next;
      if (beat_completed && beats_outstanding) begin
        completed_count <= completed_count + 16'd1;
      end
    end
  end

  // COLLECTOR ORDER
  // Traps start on the collector in acceptance order. A save is finished when
  // its last beat leaves on the write channel, which can come after the
  // collector has moved on, so saves wait in a second queue for that beat.
  engine_trap_order u_collector_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (accept),
    .push_simd   (head_simd),
    .pop         (collector_launch),
    .head_valid  (collector_pending),
    .head_simd   (collector_next),
    .head_select (collector_select)
  );

  always_comb begin
    collector_record = '0;
    for (int s = 0; s < 4; s++) begin
      if (collector_select[s]) begin
        collector_record = collector_record | record[s];
      end
    end
  end

  assign collector_launch = collector_pending && !collector_busy && !collector_start;

  /* verilator lint_off PINCONNECTEMPTY */
  engine_trap_order u_collector_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (collector_launch && !collector_record.restore),
    .push_simd   (collector_next),
    .pop         (stream_flushed[4]),
    .head_valid  (collector_flush_valid),
    .head_simd   (collector_flush_simd),
    .head_select ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collector_start <= 1'b0;
    end else begin
      collector_start <= collector_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (collector_launch) begin
      collector_current <= collector_next;
      collector_restore <= collector_record.restore;
      collector_wave <= collector_record.wave;
      collector_pairs <= collector_record.pairs;
      collector_base <= collector_record.base;
    end
  end

  assign collector_simd = collector_current;

  // LDS ORDER
  // Traps without LDS skip the LDS staging.
  engine_trap_order u_lds_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (accept && (head_lds_beats != 11'd0)),
    .push_simd   (head_simd),
    .pop         (lds_launch),
    .head_valid  (lds_pending),
    .head_simd   (lds_next),
    .head_select (lds_select)
  );

  always_comb begin
    lds_record = '0;
    for (int s = 0; s < 4; s++) begin
      if (lds_select[s]) begin
        lds_record = lds_record | record[s];
      end
    end
  end

  assign lds_launch = lds_pending && !lds_busy && !lds_started;

  /* verilator lint_off PINCONNECTEMPTY */
  engine_trap_order u_lds_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (lds_launch && !lds_record.restore),
    .push_simd   (lds_next),
    .pop         (stream_flushed[5]),
    .head_valid  (lds_flush_valid),
    .head_simd   (lds_flush_simd),
    .head_select ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lds_start <= 1'b0;
      lds_started <= 1'b0;
    end else begin
      lds_start <= lds_launch;
      lds_started <= lds_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (lds_launch) begin
      lds_current <= lds_next;
      lds_restore <= lds_record.restore;
      lds_base <= lds_record.lds_base;
      lds_beats <= lds_record.lds_beats;
      lds_trap_base <= lds_record.base;
      lds_vgpr_count <= lds_record.vgpr_count;
    end
  end

  // COMPLETION
  // One completion a cycle. When two traps finish together the lower SIMD
  // goes first and the other follows in a later cycle.
  assign complete = record_active & partition_finished & partition_flushed & collector_finished & lds_finished
                    & beats_done;
  assign complete_first = complete & (~complete + 4'd1);

  always_comb begin
    complete_simd = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (complete[s]) begin
        complete_simd = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_done_valid <= 1'b0;
      trap_done_simd <= 2'd0;
      trap_done_wave <= 4'd0;
      trap_done_error <= 1'b0;
      trap_count <= 32'd0;
    end else begin
      trap_done_valid <= complete != 4'b0000;
      if (complete != 4'b0000) begin
        trap_done_simd <= complete_simd;
        trap_done_wave <= record[complete_simd].wave;
        trap_done_error <= record[complete_simd].sgpr_error || table_error[complete_simd];
        trap_count <= trap_count + 32'd1;
      end
    end
  end

endmodule
