// Register ring node, with a request and acknowledge crossing to the core clock.
module engine_ring_node (
  // CLOCKS AND RESETS
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [7:0]  ring_node_id,

  // CORE STATUS
  input  logic        engine_ready,
  input  logic [3:0]  slice_busy,
  input  logic        collector_busy,
  input  logic        lds_busy,
  input  logic [3:0]  table_error,
  input  logic [31:0] trap_count,
  output logic [3:0]  table_error_clear
);

  localparam logic [7:0]  NODE_ID_INDEX     = 8'h00;
  localparam logic [7:0]  SCRATCH_INDEX     = 8'h01;
  localparam logic [7:0]  STATUS_INDEX      = 8'h10;
  localparam logic [7:0]  ERROR_CLEAR_INDEX = 8'h11;
  localparam logic [7:0]  TRAP_COUNT_INDEX  = 8'h12;
  localparam logic [7:0]  NODE_TYPE         = 8'h01;
  localparam logic [31:0] ERROR_CODE        = 32'hDEAD_C0DE;

  // RING DOMAIN
  logic        packet_valid;
  logic        packet_write;
  logic [15:0] packet_addr;
  logic [31:0] packet_data;
  logic        for_this_node;
  logic        forward;
  logic        local_access;
  logic        core_access;
  logic [31:0] scratch;
  logic [31:0] local_read_data;
  logic        core_pending;      // core access taken, response not yet sent
  logic        request;
  logic        acknowledge_sync;
  logic        response_ready;
  logic        send_response;
  logic [7:0]  hold_index;
  logic        hold_write;
  logic [31:0] hold_data;

  // CORE DOMAIN
  logic        request_sync;
  logic        acknowledge;
  logic        accept;
  logic [31:0] status;
  logic [31:0] core_read_data;
  logic [31:0] core_holding;

  // RING INPUT FLOPS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    packet_write <= ring_in_write;
    packet_addr  <= ring_in_addr;
    packet_data  <= ring_in_data;
  end

  // PACKET DECODE
  assign for_this_node = packet_valid && (packet_addr[15:8] == ring_node_id);
  assign forward       = packet_valid && !for_this_node;
  assign local_access  = for_this_node && (packet_addr[7:4] == 4'h0);
  assign core_access   = for_this_node && (packet_addr[7:4] != 4'h0);

  // RING-SIDE REGISTERS
  always_comb begin
    case (packet_addr[7:0])
      NODE_ID_INDEX: local_read_data = {16'h0000, NODE_TYPE, ring_node_id};
      SCRATCH_INDEX: local_read_data = scratch;
      default:       local_read_data = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 32'h0000_0000;
    end else if (local_access && packet_write && (packet_addr[7:0] == SCRATCH_INDEX)) begin
      scratch <= packet_data;
    end
  end

  // CORE ACCESS HOLD
  // The hold registers feed the core domain unsynchronized. They load only
  // while no core access is pending, so they stay still while request is high.
  always_ff @(posedge ring_clk) begin
    if (core_access && !core_pending) begin
      hold_index <= packet_addr[7:0];
      hold_write <= packet_write;
      hold_data  <= packet_data;
    end
  end

  // REQUEST
  // A new request waits until the acknowledge of the previous one is seen
  // low, so a stale acknowledge is never taken for the new request.
  assign response_ready = request && acknowledge_sync;
  assign send_response  = response_ready && !forward && !local_access;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_pending <= 1'b0;
    end else if (send_response) begin
      core_pending <= 1'b0;
    end else if (core_access) begin
      core_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !send_response;
    end else begin
      request <= core_pending && !acknowledge_sync;
    end
  end

  // No reset, so that a ring reset cannot hide an acknowledge that is still high
  synchronizer #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || local_access || send_response;
    end
  end

  // The core holding register is read unsynchronized. It is still from the
  // core edge that raised acknowledge until request falls.
  always_ff @(posedge ring_clk) begin
    if (send_response) begin
      ring_out_write <= hold_write;
      ring_out_addr  <= {ring_node_id, hold_index};
      ring_out_data  <= core_holding;
    end else begin
      ring_out_write <= packet_write;
      ring_out_addr  <= packet_addr;
      ring_out_data  <= (local_access && !packet_write) ? local_read_data : packet_data;
    end
  end

  // REQUEST SYNCHRONIZER
  // No reset, so that a core reset cannot drop a request in flight.
  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // ACKNOWLEDGE
  // Acknowledge follows the synchronized request in and out of core reset,
  // so it falls only once the request is seen low.
  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  assign accept = request_sync && !acknowledge;

  // CORE-SIDE REGISTERS
  assign status = {12'h000, table_error, 6'b00_0000, lds_busy, collector_busy, slice_busy, 3'b000, engine_ready};

  always_comb begin
    case (hold_index)
      STATUS_INDEX:     core_read_data = status;
      TRAP_COUNT_INDEX: core_read_data = trap_count;
      default:          core_read_data = 32'h0000_0000;
    endcase
  end

  // HOLDING REGISTER
  // In core reset the access is answered with the error code, and the
  // register clears only once the request has gone.
  always_ff @(posedge core_clk) begin
    if (accept) begin
      if (!core_rst_n) begin
        core_holding <= ERROR_CODE;
      end else if (hold_write) begin
        core_holding <= hold_data;
      end else begin
        core_holding <= core_read_data;
      end
    end else if (!core_rst_n && !request_sync) begin
      core_holding <= 32'h0000_0000;
    end
  end

  // ERROR CLEAR PULSES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_error_clear <= 4'b0000;
    end else if (accept && hold_write && (hold_index == ERROR_CLEAR_INDEX)) begin
      table_error_clear <= hold_data[3:0];
    end else begin
      table_error_clear <= 4'b0000;
    end
  end

endmodule
