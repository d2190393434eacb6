`timescale 1ns/1ps

module tb_notify_driver (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       engine_ready,
  output logic                       issue_valid,
  output logic [1:0]                 issue_simd,
  output logic [tb_pkg::TAG_WIDTH-1:0] issue_tag,
  output logic [3:0]                 issue_wave,
  output logic [7:0]                 issue_vgpr,
  output logic [1:0]                 issue_count,
  output logic                       return_valid,
  output logic [1:0]                 return_simd,
  output logic [tb_pkg::TAG_WIDTH-1:0] return_tag,
  input  logic [3:0]                 rd_valid,
  input  logic [15:0]                rd_wave,
  input  logic [31:0]                rd_vgpr,
  input  logic [7:0]                 rd_beat,
  output logic [3:0]                 wb_valid,
  output logic [15:0]                wb_wave,
  output logic [31:0]                wb_vgpr
);
  import tb_pkg::*;

  initial begin
    issue_valid = 1'b0;
    return_valid = 1'b0;
    wb_valid = '0;
  end

  function automatic bit tag_free(int simd, int tag);
    for (int i = 0; i < load_total; i++) begin
      if (!loads[i].raw && loads[i].simd == simd && loads[i].tag == tag
          && loads[i].state >= LOAD_WAITING && loads[i].state <= LOAD_RETURNING) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int pick_tag(int simd);
    int start;
    start = $urandom_range(99) < 50 ? 0 : int'($urandom_range(RETURN_TABLE_DEPTH - 1));
    for (int i = 0; i < RETURN_TABLE_DEPTH; i++) begin
      int tag;
      tag = (start + i) % RETURN_TABLE_DEPTH;
      if (tag_free(simd, tag) && !tag_reserved(simd, tag)) return tag;
    end
    return -1;
  endfunction

  // explicit tags of loads still queued are kept out of the automatic choice
  function automatic bit tag_reserved(int simd, int tag);
    for (int i = 0; i < load_total; i++) begin
      if (loads[i].state == LOAD_QUEUED && loads[i].simd == simd && loads[i].tag == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    bit sending;
    int chosen;
    logic [3:0] wb_valid_now;

    sending = rst_n && engine_ready;
    wb_valid_now = '0;

    // WRITEBACK ANNOUNCEMENTS
    for (int simd = 0; simd < 4; simd++) begin
      chosen = -1;
      for (int i = 0; i < load_total && sending; i++) begin
        if (loads[i].raw || loads[i].simd != simd) continue;
        if (loads[i].state == LOAD_WAITING && loads[i].delay == PREDICTED) begin
          // due when the save read just ahead of the load's first register is on the bus
          if (rd_valid[simd] && int'(rd_wave[4*simd +: 4]) == loads[i].wave
              && int'(rd_vgpr[8*simd +: 8]) == loads[i].vgpr - 1 && rd_beat[2*simd +: 2] == 2'd2) begin
            loads[i].state = loads[i].early ? LOAD_RETURNING : LOAD_WRITING;
            loads[i].due_cycle = cycle;
            writebacks_predicted++;
          end
        end else if (loads[i].state == LOAD_WAITING && loads[i].due_cycle <= cycle) begin
          loads[i].state = LOAD_WRITING;
        end
        if (loads[i].state == LOAD_WRITING && loads[i].due_cycle <= cycle && chosen < 0) chosen = i;
      end
      if (chosen >= 0) begin
        wb_valid_now[simd] = 1'b1;
        wb_wave[4*simd +: 4] <= 4'(loads[chosen].wave);
        wb_vgpr[8*simd +: 8] <= 8'(loads[chosen].vgpr + loads[chosen].next_register);
        loads[chosen].next_register++;
        if (loads[chosen].next_register == loads[chosen].count && loads[chosen].early) begin
          loads[chosen].state = LOAD_RETURNED;
          loads[chosen].last_writeback_cycle = cycle;
        end else if (loads[chosen].next_register == loads[chosen].count) begin
          loads[chosen].state = LOAD_RETURNING;
          loads[chosen].last_writeback_cycle = cycle;
          loads[chosen].due_cycle = cycle + longint'(loads[chosen].lag);
        end else begin
          loads[chosen].due_cycle = cycle + longint'(loads[chosen].gap);
        end
      end else if (sending && mode_writeback == WRITEBACK_PREDICTED && rd_valid[simd]
                   && $urandom_range(99) < 40) begin
        // another wave's writeback to the VGPR the save reads two cycles on
        wb_valid_now[simd] = 1'b1;
        wb_wave[4*simd +: 4] <= 4'(12 + $urandom_range(3));
        wb_vgpr[8*simd +: 8] <= 8'((4 * int'(rd_vgpr[8*simd +: 8]) + int'(rd_beat[2*simd +: 2]) + 2) / 4);
        writebacks_predicted++;
      end else if (sending && mode_writeback != WRITEBACK_NONE && $urandom_range(99) < 15) begin
        wb_valid_now[simd] = 1'b1;
        wb_wave[4*simd +: 4] <= 4'(12 + $urandom_range(3));
        wb_vgpr[8*simd +: 8] <= 8'($urandom);
      end else begin
        wb_wave[4*simd +: 4] <= 4'($urandom);
        wb_vgpr[8*simd +: 8] <= 8'($urandom);
      end
    end
    wb_valid <= wb_valid_now;

    // RETURN NOTIFICATIONS, ahead of issues so that a tag can be reused in the same cycle
    chosen = -1;
    for (int i = 0; i < load_total && sending; i++) begin
      if (loads[i].state == LOAD_RETURNING && loads[i].due_cycle <= cycle
          && (!loads[i].hold || loads[i].released)) begin
        chosen = i;
        break;
      end
    end
    if (chosen >= 0) begin
      return_valid <= 1'b1;
      return_simd <= 2'(loads[chosen].simd);
      return_tag <= TAG_WIDTH'(loads[chosen].tag);
      loads[chosen].return_cycle = cycle;
      if (loads[chosen].early) begin
        // the write of an early return follows it by the load's gap
        loads[chosen].state = LOAD_WRITING;
        loads[chosen].due_cycle = cycle + longint'(loads[chosen].gap);
      end else begin
        loads[chosen].state = LOAD_RETURNED;
      end
      returned_simd = loads[chosen].simd;
      returned_tag = loads[chosen].tag;
      returned_cycle = cycle;
    end else begin
      return_valid <= 1'b0;
      return_simd <= 2'($urandom);
      return_tag <= TAG_WIDTH'($urandom);
    end

    // ISSUE NOTIFICATIONS
    chosen = -1;
    for (int i = 0; i < load_total && sending; i++) begin
      if (loads[i].state == LOAD_QUEUED) begin
        chosen = i;
        break;
      end
    end
    if (chosen >= 0 && loads[chosen].tag == AUTO_TAG) begin
      loads[chosen].tag = pick_tag(loads[chosen].simd);
      if (loads[chosen].tag < 0) begin
        loads[chosen].tag = AUTO_TAG;
        chosen = -1;
      end
    end
    if (chosen >= 0) begin
      issue_valid <= 1'b1;
      issue_simd <= 2'(loads[chosen].simd);
      issue_tag <= TAG_WIDTH'(loads[chosen].tag);
      issue_wave <= 4'(loads[chosen].wave);
      issue_vgpr <= 8'(loads[chosen].vgpr);
      issue_count <= 2'(loads[chosen].count - 1);
      loads[chosen].issue_cycle = cycle;
      last_issue_cycle[loads[chosen].simd][loads[chosen].wave] = cycle;
      if (loads[chosen].raw) begin
        loads[chosen].state = LOAD_RETURNED;
      end else begin
        loads[chosen].state = LOAD_WAITING;
        loads[chosen].due_cycle = cycle + longint'(loads[chosen].delay);
      end
      if (returned_cycle == cycle && returned_simd == loads[chosen].simd && returned_tag == loads[chosen].tag)
        tags_reused_at_return++;
    end else begin
      issue_valid <= 1'b0;
      issue_simd <= 2'($urandom);
      issue_tag <= TAG_WIDTH'($urandom);
      issue_wave <= 4'($urandom);
      issue_vgpr <= 8'($urandom);
      issue_count <= 2'($urandom);
    end
  end

endmodule
