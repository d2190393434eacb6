`timescale 1ns/1ps

module tb_scoreboard (
  input logic       clk,
  input logic       engine_ready,
  input logic       done_valid,
  input logic [1:0] done_simd,
  input logic [3:0] done_wave,
  input logic       done_error
);
  import tb_pkg::*;

  // the completion fields as last pulsed, which they hold until the next pulse
  logic [1:0] held_simd;
  logic [3:0] held_wave;
  logic held_error;

  initial begin
    held_simd = '0;
    held_wave = '0;
    held_error = 1'b0;
  end

  function automatic bit save_complete(int id);
    for (int stream = 0; stream < 3; stream++) begin
      if (traps[id].mem_next[stream] != stream_beats(id, stream)) return 1'b0;
    end
    return collector_finished(id) && lds_finished(id) && traps[id].rf_rows == 4 * traps[id].vgpr_count;
  endfunction

  function automatic bit restore_complete(int id);
    return collector_finished(id) && lds_finished(id) && traps[id].rf_rows == 4 * traps[id].vgpr_count;
  endfunction

  // every beat of a save against the models, for a readable first difference
  function automatic void compare_save(int id);
    logic [511:0] expected;
    logic [63:0] enables;
    logic [47:0] address;
    for (int stream = 0; stream < 3; stream++) begin
      for (int beat = 0; beat < stream_beats(id, stream); beat++) begin
        address = traps[id].base + 48'(stream_offset(id, stream, beat));
        save_beat(id, stream_offset(id, stream, beat), expected, enables);
        if (memory_written(address) != enables
            || (memory_read(address) & byte_mask(enables)) != (expected & byte_mask(enables))) begin
          fail($sformatf("%s: trap buffer beat at offset %0d differs from the saved state", trap_name(id),
                         stream_offset(id, stream, beat)));
          return;
        end
      end
    end
  endfunction

  function automatic void complete(int id);
    logic [63:0] digest;
    if (traps[id].restore ? !restore_complete(id) : !save_complete(id))
      fail($sformatf("%s: completion before every transfer of the trap", trap_name(id)));
    else if (traps[id].last_cycle >= cycle)
      fail($sformatf("%s: completion in the cycle of its last transfer", trap_name(id)));
    if (done_error != traps[id].expect_error)
      fail($sformatf("%s: trap_done_error %0d, expected %0d", trap_name(id), done_error, traps[id].expect_error));
    if (traps[id].restore) begin
      digest = restore_digest(id);
    end else begin
      compare_save(id);
      digest = save_digest(id);
      if ((traps[id].last_beat_number >> 16) != (traps[id].completed_at_last >> 16)) saves_across_wrap++;
    end
    if (digest != traps[id].digest)
      fail($sformatf("%s: digest %h differs from the reference model's %h", trap_name(id), digest,
                     traps[id].digest));
    $display("cycle %0d: %s done in %0d cycles%s", cycle, trap_name(id), cycle - traps[id].accept_cycle,
             done_error ? ", error" : "");
    if (traps[id].measure) begin
      $display("FIGURE vgpr_save_cycles %0d", traps[id].last_vgpr_cycle - traps[id].accept_cycle);
      figure_printed = 1'b1;
    end
    traps[id].status = TRAP_DONE;
    traps[id].done_cycle = cycle;
    progress();
  endfunction

  always @(negedge clk) begin
    int id;
    if (engine_ready !== 1'b1 || core_in_reset) begin
      held_simd = '0;
      held_wave = '0;
      held_error = 1'b0;
    end else if (!done_valid && {done_simd, done_wave, done_error} != {held_simd, held_wave, held_error}) begin
      fail($sformatf("trap_done fields changed to simd %0d wave %0d error %0d between pulses, last pulse simd %0d wave %0d error %0d",
                     done_simd, done_wave, done_error, held_simd, held_wave, held_error));
      held_simd = done_simd;
      held_wave = done_wave;
      held_error = done_error;
    end
    if (done_valid) begin
      held_simd = done_simd;
      held_wave = done_wave;
      held_error = done_error;
      id = -1;
      foreach (accepted[i]) begin
        if (trap_active(accepted[i]) && traps[accepted[i]].simd == int'(done_simd)) begin
          id = accepted[i];
          break;
        end
      end
      if (id >= 0 && traps[id].wave != int'(done_wave)) begin
        fail($sformatf("completion of simd %0d wave %0d while %s is the oldest on that SIMD", done_simd,
                       done_wave, trap_name(id)));
      end else if (id >= 0) begin
        complete(id);
      end else if (!core_in_reset) begin
        fail($sformatf("completion of simd %0d wave %0d with no trap open", done_simd, done_wave));
      end
    end
  end

endmodule
