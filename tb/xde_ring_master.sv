// ==========================================================================
// xde_ring_master.sv : ring master and ring output monitor
// ==========================================================================

`timescale 1ns/1ps

module xde_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid = 1'b0,
  output logic [7:0] ring_in_data  = 8'h00,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  real         period        = 20.0;
  int unsigned ring_cycle    = 0;
  bit          judging       = 1'b0;
  bit          logging       = 1'b0;
  int          errors        = 0;
  int          release_cycle = -100;

  // Frames seen on ring_out, byte 0 in bits 7:0
  logic [47:0] frame_bytes  [$];
  int          frame_length [$];
  int          frame_start  [$];

  logic [47:0] assembly       = '0;
  int          assembly_count = 0;
  int          assembly_start = 0;

  // Per-cycle log of both directions, {valid, data}
  logic [8:0]  in_log  [int];
  logic [8:0]  out_log [int];

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge ring_rst_n)
    release_cycle = int'(ring_cycle);

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  task automatic drive_step();
    @(posedge ring_clk);
    #(0.75 * period);
  endtask

  // Sends length bytes of a frame (byte 0 in bits 7:0) and then one idle cycle
  task automatic send(input logic [47:0] bytes, input int length, output int first_cycle);
    drive_step();
    first_cycle = int'(ring_cycle);
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8*i +: 8];
      drive_step();
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // Waits for the next frame after index seen; returns its index or -1
  task automatic wait_frame(input int seen, input int timeout, output int index);
    int waited = 0;
    index = -1;
    while (frame_length.size() <= seen && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    #(0.9 * period);
    if (frame_length.size() > seen)
      index = seen;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    #(0.875 * period);
    if (logging) begin
      in_log[int'(ring_cycle)]  = {ring_in_valid, ring_in_data};
      out_log[int'(ring_cycle)] = {ring_out_valid, ring_out_data};
    end

    if (judging && (!ring_rst_n || int'(ring_cycle) - release_cycle < 3) && ring_out_valid) begin
      errors++;
      $display("ERROR ring cycle %0d: ring_out_valid high while the ring node is in reset", ring_cycle);
    end

    if (ring_out_valid) begin
      if (assembly_count == 0)
        assembly_start = int'(ring_cycle);
      assembly[8*assembly_count +: 8] = ring_out_data;
      assembly_count++;
      if (assembly_count == 6) begin
        frame_bytes.push_back(assembly);
        frame_length.push_back(6);
        frame_start.push_back(assembly_start);
        assembly_count = 0;
      end
    end else if (assembly_count != 0) begin
      frame_bytes.push_back(assembly);
      frame_length.push_back(assembly_count);
      frame_start.push_back(assembly_start);
      assembly_count = 0;
    end
  end

endmodule
