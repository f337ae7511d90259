`timescale 1ns/1ps

import psr_tb_pkg::*;

module psr_tb_packet_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         pb_req_valid,
  output logic         pb_req_ready,
  input  logic [10:0]  pb_req_queue,
  input  logic [18:0]  pb_req_offset,
  input  logic [2:0]   pb_req_beats,
  output logic         pb_rsp_valid,
  output logic [511:0] pb_rsp_data
);

  typedef struct {
    int queue;
    logic [24:0] position;
    longint due;
  } beat_t;

  // test controls
  int latency = 8;
  int ready_percent = 100;
  bit hold_ready_low;
  logic [24:0] position_mask [QUEUES];

  pb_request_t requests [$];
  beat_t beats [$];
  longint cycle;
  int spurious;
  int failures;
  bit request_waiting;
  logic [32:0] request_held;

  // The clock can fall at time zero, before the block's reset has acted, so the ports count
  // as in reset until core_reset is first seen high.
  bit reset_observed = 0;
  bit in_reset;

  initial begin
    pb_req_ready = 0;
    pb_rsp_valid = 0;
    pb_rsp_data = 0;
    hold_ready_low = 0;
    cycle = 0;
    spurious = 0;
    failures = 0;
    request_waiting = 0;
    for (int q = 0; q < QUEUES; q++)
      position_mask[q] = 25'hFFF;
  end

  function automatic logic [511:0] beat_data(int queue, logic [24:0] position);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[32 * lane +: 32] = payload_word(queue, position + 25'(4 * lane));
    return data;
  endfunction

  task automatic inject_beat(int count = 1);
    spurious += count;
  endtask

  always @(negedge clk) begin
    bit ready;
    cycle <= cycle + 1;
    if (core_reset === 1'b1)
      reset_observed = 1;
    in_reset = core_reset !== 1'b0 || !reset_observed;

    // request channel
    ready = !in_reset && !hold_ready_low && ($urandom_range(99) < ready_percent);
    pb_req_ready <= ready;
    if (!in_reset && request_waiting && (!pb_req_valid || {pb_req_queue, pb_req_offset, pb_req_beats} !== request_held)) begin
      failures++;
      $display("BENCH FAIL pb_req_valid or its fields changed before the transfer (cycle %0d, %0t)", cycle, $realtime);
    end
    request_waiting = pb_req_valid && !ready && !in_reset;
    request_held = {pb_req_queue, pb_req_offset, pb_req_beats};
    if (in_reset) begin
      beats.delete();
    end else if (pb_req_valid && ready) begin
      pb_request_t request;
      request.queue = pb_req_queue;
      request.offset = pb_req_offset;
      request.beats = pb_req_beats;
      request.cycle = cycle;
      requests.push_back(request);
      for (int b = 0; b < int'(pb_req_beats); b++) begin
        beat_t beat;
        beat.queue = pb_req_queue;
        beat.position = (25'({pb_req_offset, 6'd0}) + 25'(64 * b)) & position_mask[pb_req_queue];
        beat.due = cycle + latency + b;
        beats.push_back(beat);
      end
    end

    // response channel, one beat a cycle in request order
    if (!in_reset && beats.size() != 0 && beats[0].due <= cycle) begin
      beat_t beat;
      beat = beats.pop_front();
      pb_rsp_valid <= 1;
      pb_rsp_data <= beat_data(beat.queue, beat.position);
    end else if (!in_reset && spurious != 0 && beats.size() == 0) begin
      spurious--;
      pb_rsp_valid <= 1;
      pb_rsp_data <= {16{32'hDEAD_BEEF}};
    end else begin
      pb_rsp_valid <= 0;
    end
  end

endmodule
