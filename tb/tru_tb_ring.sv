// =============================================================================
// tru_tb_ring.sv  Register ring controller on ring_clk
// =============================================================================

`timescale 1ns/1ps

module tru_tb_ring
  import tru_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  output logic       release_reset
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [7:0] data [3];
    longint   first;
  } frame_t;

  longint ring_cycle   = 0;
  bit     judging      = 1'b0;
  int     frame_byte   = 0;
  int     timeout      = 24;
  frame_t current;
  frame_t received [$];
  bit     allow_partial = 1'b0;
  int     reset_edges   = 0;
  bit     sending       = 1'b0;

  // The edge that took the data byte of the last frame sent, and what the flag
  // model allowed in STATUS bit 4 at the last STATUS read
  realtime  data_edge     = 0.0;
  bit [1:0] fault_allowed = 2'b11;

  // Bytes seen on ring_out while a stream runs through a reset release
  bit       watching_out = 1'b0;
  bit [7:0] out_bytes [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    release_reset = 1'b0;
  end

  always @(negedge ring_clk)
    ring_cycle++;

  // ---------------------------------------------------------------------------
  // Frames leaving the node
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (reset_edges == 1) begin
      tru_tb_model::flag_ring_reset($realtime);
      tru_tb_model::snapshot_ring_reset($realtime);
    end
    if (watching_out && ring_out_valid)
      out_bytes.push_back(ring_out_data);
    if (judging && !watching_out) begin
      if (reset_edges > RESET_WINDOW && ring_out_valid)
        tru_tb_model::fail("ring_out_valid high during ring reset");
      if (ring_out_valid && (ring_rst_n || reset_edges <= RESET_WINDOW)) begin
        if (frame_byte == 0)
          current.first = ring_cycle;
        current.data[frame_byte] = ring_out_data;
        frame_byte++;
        if (frame_byte == 3) begin
          received.push_back(current);
          frame_byte = 0;
        end
      end else if (frame_byte != 0) begin
        if (!allow_partial)
          tru_tb_model::fail($sformatf("ring frame left with %0d bytes", frame_byte));
        frame_byte = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames entering the node
  // ---------------------------------------------------------------------------

  task automatic send_frame(input bit [7:0] header, input bit [7:0] command, input bit [7:0] data,
                            output longint first);
    // Inputs change 1 ns after the edge, well inside the ring's input budget
    @(posedge ring_clk);
    first = ring_cycle;
    #1;
    sending       = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #1;
    ring_in_data  = command;
    @(posedge ring_clk);
    #1;
    ring_in_data  = data;
    @(posedge ring_clk);
    data_edge = $realtime;
    if (header == 8'h00 && command == {1'b1, REG_CONTROL} && data[3])
      tru_tb_model::clear_fault_written(data_edge);
    if (header == 8'h00 && command == {1'b1, REG_CONTROL} && data[1])
      tru_tb_model::snapshot_written(data_edge);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
    sending       = 1'b0;
  endtask

  // Send one frame and return the frame that leaves the node, one stage later
  task automatic transact(input bit [7:0] header, input bit [7:0] command, input bit [7:0] data,
                          output bit [7:0] out_header, output bit [7:0] out_command, output bit [7:0] out_data);
    longint first;
    int     waited;
    send_frame(header, command, data, first);
    waited = 0;
    while (received.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      tru_tb_model::fail($sformatf("no frame left the ring node for %02h %02h %02h", header, command, data));
      out_header  = 8'h00;
      out_command = 8'h00;
      out_data    = 8'h00;
      return;
    end
    begin
      frame_t frame;
      frame = received.pop_front();
      if (frame.first != first + 2)
        tru_tb_model::fail($sformatf("ring frame delayed %0d cycles through the node, expected 1",
                                     frame.first - first - 1));
      out_header  = frame.data[0];
      out_command = frame.data[1];
      out_data    = frame.data[2];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register access at hop 0
  // ---------------------------------------------------------------------------

  task automatic read_register(input bit [6:0] address, output bit [7:0] value);
    bit [7:0] header;
    bit [7:0] command;
    transact(8'h00, {1'b0, address}, 8'($urandom), header, command, value);
    if (header != 8'h80 || command != {1'b0, address})
      tru_tb_model::fail($sformatf("read of %02h left as %02h %02h", address, header, command));
    if (address == REG_STATUS)
      check_status(value, data_edge);
  endtask

  // Bits 7:5 read 0, bits 0 and 2 are never set together, bit 1 follows the
  // snapshots taken and bit 4 the tail fault flag
  function automatic void check_status(bit [7:0] value, realtime at_edge);
    if (value[7:5] != 3'h0 || (value[STATUS_BIT_COMMIT] && value[STATUS_BIT_READBACK]))
      tru_tb_model::fail($sformatf("STATUS reads %02h", value));
    tru_tb_model::check_snapshot_bit(value[STATUS_BIT_SNAPSHOT], at_edge);
    fault_allowed = tru_tb_model::check_fault_bit(value[STATUS_BIT_FAULT], at_edge);
  endfunction

  task automatic write_register(input bit [6:0] address, input bit [7:0] value);
    bit [7:0] header;
    bit [7:0] command;
    bit [7:0] data;
    transact(8'h00, {1'b1, address}, value, header, command, data);
    if (header != 8'h80 || command != {1'b1, address} || data != value)
      tru_tb_model::fail($sformatf("write of %02h to %02h left as %02h %02h %02h", value, address,
                                   header, command, data));
  endtask

  // A frame for another node passes with its hop count lowered, or unchanged when done
  task automatic pass_frame(input bit [7:0] header, input bit [7:0] command, input bit [7:0] data);
    bit [7:0] out_header;
    bit [7:0] out_command;
    bit [7:0] out_data;
    bit [7:0] expected_header;
    transact(header, command, data, out_header, out_command, out_data);
    expected_header = header[7] ? header : {1'b0, header[6:0] - 7'd1};
    if (out_header != expected_header || out_command != command || out_data != data)
      tru_tb_model::fail($sformatf("frame %02h %02h %02h left as %02h %02h %02h", header, command, data,
                                   out_header, out_command, out_data));
  endtask

  // Read STATUS until one bit clears
  task automatic poll_status(input int index, input string what);
    bit [7:0] status;
    int       polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        tru_tb_model::fail($sformatf("%s still pending after %0d status reads", what, polls));
        tru_tb_model::abort = 1'b1;
        status = 8'h00;
      end
    end while (status[index]);
  endtask

  // ---------------------------------------------------------------------------
  // Requests from the tests, served one at a time
  // ---------------------------------------------------------------------------

  ring_request_t requests [$];
  int            posted     = 0;
  int            completed  = 0;
  bit [7:0]      last_value = 8'h00;
  bit [31:0]     counts [8];

  function automatic int post(ring_kind_t kind, bit [7:0] header, bit [7:0] command, bit [7:0] data,
                              bit check, string what);
    ring_request_t request;
    request.kind    = kind;
    request.header  = header;
    request.command = command;
    request.data    = data;
    request.check   = check;
    request.what    = what;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  initial begin : service
    ring_request_t request;
    bit [7:0]      value;
    forever begin
      while (requests.size() == 0)
        @(negedge ring_clk);
      request = requests.pop_front();
      case (request.kind)
        RING_READ: begin
          read_register(request.command[6:0], value);
          last_value = value;
          // STATUS bit 4 is held to the flag model in read_register
          if (request.command[6:0] == REG_STATUS)
            value[STATUS_BIT_FAULT] = request.data[STATUS_BIT_FAULT];
          if (request.check && value !== request.data)
            tru_tb_model::fail($sformatf("%s: register %02h reads %02h, expected %02h", request.what,
                                         request.command[6:0], value, request.data));
        end
        RING_WRITE:
          write_register(request.command[6:0], request.data);
        RING_PASS:
          pass_frame(request.header, request.command, request.data);
        RING_PARTIAL:
          partial_frame(request.header, request.command);
        RING_LOSSY:
          lossy_frame(request.header, request.command, request.data);
        RING_COMMIT: begin
          tru_tb_model::commit_started();
          write_register(REG_CONTROL, CONTROL_COMMIT | request.data);
          poll_status(STATUS_BIT_COMMIT, request.what);
          tru_tb_model::commit_finished();
        end
        RING_SNAPSHOT: begin
          write_register(REG_CONTROL, CONTROL_SNAPSHOT);
          poll_status(STATUS_BIT_SNAPSHOT, "snapshot");
          for (int counter = 0; counter < 8; counter++) begin
            for (int index = 0; index < 4; index++) begin
              read_register(REG_COUNT + 7'(4 * counter + index), value);
              counts[counter][8*index +: 8] = value;
            end
          end
        end
        RING_WAIT_STATUS:
          poll_status(int'(request.data), request.what);
      endcase
      completed++;
    end
  end

  // Two bytes of a frame, then ring_in_valid low
  task automatic partial_frame(input bit [7:0] header, input bit [7:0] command);
    allow_partial = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #1;
    ring_in_data  = command;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
    repeat (6) @(negedge ring_clk);
    received.delete();
    allow_partial = 1'b0;
  endtask

  // A whole frame that a ring reset may cut: it may leave whole, cut short or not at all
  task automatic lossy_frame(input bit [7:0] header, input bit [7:0] command, input bit [7:0] data);
    longint first;
    allow_partial = 1'b1;
    send_frame(header, command, data, first);
    repeat (8) @(negedge ring_clk);
    received.delete();
    frame_byte    = 0;
    allow_partial = 1'b0;
  endtask

  // Back-to-back bytes with ring_rst_n released inside them, so that byte
  // first_taken is taken at the third edge after the release, the first edge
  // at which the node is out of reset. The release request goes to the pin's
  // driver, delay after the edge two before that. Returns the bytes that left
  // the node until four edges after the stream.
  task automatic stream_through_release(input bit [7:0] bytes [$], input int first_taken, input realtime delay,
                                        output bit [7:0] left [$]);
    while (ring_rst_n || reset_edges < 3)
      @(posedge ring_clk);
    out_bytes.delete();
    watching_out = 1'b1;
    for (int index = first_taken - 2; index <= bytes.size(); index++) begin
      @(posedge ring_clk);
      #1;
      if (index >= 0 && index < bytes.size()) begin
        ring_in_valid = 1'b1;
        ring_in_data  = bytes[index];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
      end
      if (index == first_taken - 2) begin
        #(delay - 1ns);
        release_reset = 1'b1;
        #0.1;
        release_reset = 1'b0;
      end
    end
    repeat (4) @(posedge ring_clk);
    #1;
    watching_out = 1'b0;
    left = out_bytes;
    received.delete();
    frame_byte = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Frames back to back
  // ---------------------------------------------------------------------------

  // Frames for this node sent with gaps[i] edges of ring_in_valid low before
  // frame i, 0 for none. The edge that takes each data byte is known at once
  // from burst_edges and burst_taken, and each frame is checked as it leaves,
  // one stage later. Reads return their data in burst_data.
  realtime  burst_edges [$];
  bit [7:0] burst_data [$];
  bit [1:0] burst_allowed [$];
  int       burst_taken = 0;

  task automatic send_burst(input bit [7:0] commands [$], input bit [7:0] values [$], input int gaps [$]);
    frame_t frame;
    burst_edges.delete();
    burst_data.delete();
    burst_allowed.delete();
    burst_taken = 0;
    @(posedge ring_clk);
    for (int index = 0; index < commands.size(); index++) begin
      if (gaps[index] > 0) begin
        #1;
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
        repeat (gaps[index]) @(posedge ring_clk);
      end
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = 8'h00;
      @(posedge ring_clk);
      #1;
      ring_in_data  = commands[index];
      @(posedge ring_clk);
      #1;
      ring_in_data  = values[index];
      @(posedge ring_clk);
      data_edge = $realtime;
      burst_edges.push_back(data_edge);
      if (commands[index] == {1'b1, REG_CONTROL} && values[index][3])
        tru_tb_model::clear_fault_written(data_edge);
      if (commands[index] == {1'b1, REG_CONTROL} && values[index][1])
        tru_tb_model::snapshot_written(data_edge);
      burst_taken++;
    end
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
    repeat (3) @(negedge ring_clk);
    if (!allow_partial && received.size() != commands.size())
      tru_tb_model::fail($sformatf("%0d of %0d frames sent back to back left the node", received.size(),
                                   commands.size()));
    for (int index = 0; index < commands.size() && received.size() > 0; index++) begin
      frame = received.pop_front();
      if (frame.data[0] != 8'h80 || frame.data[1] != commands[index] ||
          (commands[index][7] && frame.data[2] != values[index]))
        tru_tb_model::fail($sformatf("frame %0d of a burst, %02h %02h, left as %02h %02h %02h", index,
                                     commands[index], values[index], frame.data[0], frame.data[1], frame.data[2]));
      burst_data.push_back(frame.data[2]);
      fault_allowed = 2'b11;
      if (commands[index] == {1'b0, REG_STATUS})
        check_status(frame.data[2], burst_edges[index]);
      burst_allowed.push_back(fault_allowed);
    end
    received.delete();
    frame_byte = 0;
  endtask

  function automatic bit idle();
    return received.size() == 0 && frame_byte == 0;
  endfunction

endmodule
