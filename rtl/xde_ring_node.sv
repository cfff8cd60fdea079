// ============================================================================
// xde_ring_node.sv : ring framing and register access requests
// ============================================================================

module xde_ring_node
  import xde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        req_toggle,
  output logic [7:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FORWARD,
    MODE_TAKE,
    MODE_DROP
  } mode_t;

  // --------------------------------------------------------------------------
  // Hold after reset
  // --------------------------------------------------------------------------

  // The reset synchronizer already holds the node for two cycles after the
  // release, so one more cycle makes the three of the port rule.
  logic enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) enabled <= 1'b0;
    else        enabled <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Core domain state
  // --------------------------------------------------------------------------

  // The core reset port asserts at any time, so it is taken through a
  // synchronizer and every decision below reads this one sampled flag. The
  // synchronizer runs through a ring reset, so the first frame after one is
  // not refused.
  logic core_down;
  logic core_up;

  xde_sync u_sync_core_down (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (!core_rst_n),
    .q     (core_down)
  );

  assign core_up = !core_down;

  // --------------------------------------------------------------------------
  // Ring reset as data
  // --------------------------------------------------------------------------

  // The registers that launch a request have no reset pin and are cleared
  // through this sampled copy, so a ring reset moves the request toggle or
  // loads the payload only at a ring edge one cycle or more after it
  // asserts. By then the core end has seen the reset and takes no request.
  logic ring_up;
  logic ring_down;

  xde_sync u_sync_ring_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_up)
  );

  assign ring_down = !ring_up;

  // --------------------------------------------------------------------------
  // Frame parsing
  // --------------------------------------------------------------------------

  logic in_prev_q;
  mode_t mode_q;
  logic [2:0] byte_count_q;
  logic take_write_q;
  logic [7:0] frame_index_q;
  logic [31:0] frame_wdata_q;
  logic frame_in_reset_q;

  logic launch_q;
  logic pending_q;
  logic resp_ready_q;
  logic sending_q;
  logic start_send;
  logic busy;

  logic frame_start;
  logic ours;
  mode_t start_mode;
  mode_t mode_now;

  assign frame_start = ring_in_valid && !in_prev_q;
  assign ours        = ring_in_data[7] && ring_in_data[5:0] == NODE_ID;
  assign busy        = launch_q || pending_q || resp_ready_q || sending_q;

  always_comb begin
    if (!enabled || sending_q || start_send) start_mode = MODE_DROP;
    else if (!ours)                          start_mode = MODE_FORWARD;
    else if (busy)                           start_mode = MODE_DROP;
    else                                     start_mode = MODE_TAKE;
  end

  always_comb begin
    if (!ring_in_valid)   mode_now = MODE_IDLE;
    else if (frame_start) mode_now = start_mode;
    else                  mode_now = mode_q;
  end

  logic take_byte;
  logic frame_done;

  assign take_byte  = mode_now == MODE_TAKE;
  assign frame_done = take_byte && byte_count_q == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_prev_q     <= 1'b0;
      mode_q        <= MODE_IDLE;
      byte_count_q  <= 3'd0;
    end else begin
      in_prev_q <= ring_in_valid;
      if (frame_done) begin
        mode_q <= MODE_DROP;
      end else begin
        mode_q <= mode_now;
      end
      if (!ring_in_valid || frame_start) begin
        byte_count_q <= frame_start ? 3'd1 : 3'd0;
      end else if (byte_count_q != 3'd7) begin
        byte_count_q <= byte_count_q + 3'd1;
      end
    end
  end

  // The frame content and its core-reset flag feed the launch, so they have
  // no reset pin either.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      take_write_q <= ring_in_data[6];
    end
    if (take_byte && byte_count_q == 3'd1) begin
      frame_index_q <= ring_in_data;
    end
    if (take_byte && byte_count_q == 3'd2) begin
      frame_wdata_q[7:0] <= ring_in_data;
    end
    if (take_byte && byte_count_q == 3'd3) begin
      frame_wdata_q[15:8] <= ring_in_data;
    end
    if (take_byte && byte_count_q == 3'd4) begin
      frame_wdata_q[23:16] <= ring_in_data;
    end
    if (take_byte && byte_count_q == 3'd5) begin
      frame_wdata_q[31:24] <= ring_in_data;
    end
    if (ring_down) begin
      frame_in_reset_q <= 1'b0;
    end else if (take_byte) begin
      frame_in_reset_q <= (frame_in_reset_q && !frame_start) || !core_up;
    end
  end

  // --------------------------------------------------------------------------
  // Access endpoint
  // --------------------------------------------------------------------------

  logic req_toggle_q;
  logic [7:0] req_index_q;
  logic req_write_q;
  logic [31:0] req_wdata_q;
  logic ack_sync;
  logic ack_seen_q;
  logic ack_arrived;

  xde_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign ack_arrived = ack_sync != ack_seen_q;

  logic launch_ok;
  assign launch_ok = launch_q && core_up && !frame_in_reset_q && !ring_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen_q <= 1'b0;
    end else if (ack_arrived) begin
      ack_seen_q <= ack_sync;
    end
  end

  // The payload is loaded with the toggle, so never while an access is open.
  always_ff @(posedge clk) begin
    launch_q <= frame_done && !ring_down;
    if (ring_down) begin
      req_toggle_q <= 1'b0;
    end else if (launch_ok) begin
      req_toggle_q <= ~req_toggle_q;
    end
    if (launch_ok) begin
      req_index_q <= frame_index_q;
      req_write_q <= take_write_q;
      req_wdata_q <= frame_wdata_q;
    end
  end

  assign req_toggle = req_toggle_q;
  assign req_index  = req_index_q;
  assign req_write  = req_write_q;
  assign req_wdata  = req_wdata_q;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic resp_error_q;
  logic [31:0] resp_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q    <= 1'b0;
      resp_ready_q <= 1'b0;
      resp_error_q <= 1'b0;
      resp_rdata_q <= 32'h0;
    end else begin
      if (launch_q) begin
        if (launch_ok) begin
          pending_q <= 1'b1;
        end else begin
          resp_ready_q <= 1'b1;
          resp_error_q <= 1'b1;
          resp_rdata_q <= 32'h0;
        end
      end else if (pending_q) begin
        // The core end of the handshake is reset only with the ring, so
        // every launched access is acknowledged, a core reset included.
        if (ack_arrived) begin
          pending_q    <= 1'b0;
          resp_ready_q <= 1'b1;
          resp_error_q <= ack_error;
          resp_rdata_q <= ack_rdata;
        end
      end else if (start_send) begin
        resp_ready_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic [2:0] send_count_q;
  logic ring_out_valid_q;
  logic [7:0] ring_out_data_q;
  logic [7:0] send_byte;

  // Wait for a forwarded frame to end and leave one idle cycle after it.
  assign start_send = resp_ready_q && !sending_q && !ring_out_valid_q
                   && !(ring_in_valid && !frame_start && mode_q == MODE_FORWARD);

  always_comb begin
    case (send_count_q)
      3'd0:    send_byte = {1'b0, resp_error_q, NODE_ID};
      3'd1:    send_byte = frame_index_q;
      3'd2:    send_byte = resp_rdata_q[7:0];
      3'd3:    send_byte = resp_rdata_q[15:8];
      3'd4:    send_byte = resp_rdata_q[23:16];
      default: send_byte = resp_rdata_q[31:24];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q        <= 1'b0;
      send_count_q     <= 3'd0;
      ring_out_valid_q <= 1'b0;
      ring_out_data_q  <= 8'h0;
    end else begin
      if (start_send) begin
        sending_q    <= 1'b1;
        send_count_q <= 3'd0;
      end else if (sending_q) begin
        if (send_count_q == 3'd5) begin
          sending_q <= 1'b0;
        end
        send_count_q <= send_count_q + 3'd1;
      end
      if (sending_q) begin
        ring_out_valid_q <= 1'b1;
        ring_out_data_q  <= send_byte;
      end else if (mode_now == MODE_FORWARD) begin
        ring_out_valid_q <= 1'b1;
        ring_out_data_q  <= ring_in_data;
      end else begin
        ring_out_valid_q <= 1'b0;
        ring_out_data_q  <= 8'h0;
      end
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data  = ring_out_data_q;

endmodule
