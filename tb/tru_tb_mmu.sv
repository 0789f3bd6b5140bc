// =============================================================================
// tru_tb_mmu.sv  MMU model on the miss and fill ports
// =============================================================================

`timescale 1ns/1ps

module tru_tb_mmu
  import tru_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_valid,
  input  logic [63:0]  miss_data,
  output logic         miss_credit,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_credit
);

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  int  round_trip   = 100;
  int  reset_delay  = 0;
  bit  miss_stall   = 1'b0;
  bit  fill_hold    = 1'b0;
  int  send_percent = 100;
  bit  judging      = 1'b0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [40:0] key;
    longint    due;
  } pending_fill_t;

  typedef struct {
    bit [127:0] data;
    longint     id;
  } message_t;

  typedef enum bit { INBOX_MISS, INBOX_COMPLETION } inbox_kind_t;

  bit            in_reset       = 1'b1;
  int            since_release  = 0;
  bit [2:0]      reset_history  = 3'b111;
  inbox_kind_t   inbox          [$];
  bit [40:0]     miss_buffer    [$];
  longint        miss_arrival   [$];
  message_t      on_release     [$];
  int            release_sent_at = -1;
  pending_fill_t fills          [$];
  message_t      outgoing       [$];
  message_t      inflight       [$];
  int            fill_credits   = FILL_DEPTH;
  int            unit_credits   = MISS_DEPTH;
  bit            outstanding    [bit [40:0]];
  int            miss_count     [bit [40:0]];
  longint        next_message   = 0;
  longint        misses_seen    = 0;
  longint        messages_sent  = 0;
  longint        messages_taken = 0;
  longint        lost_messages  = 0;
  longint        last_sent      = -1;
  longint        dropped_in_window = 0;

  // Translation changes since the MMU left reset, and the completions that cover them
  longint        changes_sent      = 0;
  longint        change_credit     [$];
  longint        change_message    [$];
  longint        changes_completed = 0;
  longint        completions_seen  = 0;
  longint        completion_at     [$];

  initial begin
    miss_credit = 1'b0;
    fill_valid  = 1'b0;
    fill_data   = '0;
  end

  // ---------------------------------------------------------------------------
  // Messages from the tests
  // ---------------------------------------------------------------------------

  function automatic longint queue_message(bit [127:0] data);
    message_t message;
    message.data = data;
    message.id   = next_message++;
    outgoing.push_back(message);
    return message.id;
  endfunction

  function automatic void map_write(bit [40:0] key, translation_t value);
    longint id;
    id = next_message;
    tru_tb_model::change_translation(key, value, id);
    void'(queue_message(fill_message(OPCODE_MAP_WRITE, key, value)));
  endfunction

  function automatic void invalidate(bit [40:0] key, bit change, translation_t value);
    longint id;
    id = next_message;
    if (change)
      tru_tb_model::change_translation(key, value, id);
    void'(queue_message(fill_message(OPCODE_INVALIDATE, key, '0)));
  endfunction

  // Invalidate-all, with the page-table changes it announces
  function automatic void invalidate_all(bit [40:0] keys [$], translation_t values [$]);
    longint id;
    id = next_message;
    foreach (keys[i])
      tru_tb_model::change_translation(keys[i], values[i], id);
    void'(queue_message(fill_message(OPCODE_INVALIDATE_ALL, '0, '0)));
  endfunction

  function automatic void region_write(bit [7:0] address, bit [31:0] word);
    longint id;
    id = next_message;
    tru_tb_model::change_region(address, word, id);
    void'(queue_message(region_message(address, word)));
  endfunction

  function automatic void raw_message(bit [127:0] data);
    void'(queue_message(data));
  endfunction

  // A FILL that answers no miss, with the page table's translation
  function automatic void unsolicited_fill(bit [40:0] key);
    void'(queue_message(fill_message(OPCODE_FILL, key, tru_tb_model::translation(key))));
  endfunction

  // A message sent at the first edge at which the unit takes one after rst_n
  function automatic void send_on_release(bit [127:0] data);
    message_t message;
    message.data = data;
    message.id   = next_message++;
    on_release.push_back(message);
  endfunction

  function automatic bit idle();
    return inbox.size() == 0 && miss_buffer.size() == 0 && fills.size() == 0 && outgoing.size() == 0 &&
           inflight.size() == 0;
  endfunction

  function automatic bit changes_complete();
    return changes_completed == changes_sent;
  endfunction

  // A completion with number n covers changes up to n: every quad taken up to the
  // fill_credit pulse of change n must have left the result port before it
  function automatic void take_completion(bit [63:0] data);
    longint advance;
    longint covered;
    longint credit;
    if (data[62:16] != 0)
      tru_tb_model::fail($sformatf("completion bits 62:16 not zero: %h", data));
    advance = longint'(16'(completion_number(data) - 16'(changes_completed)));
    covered = changes_completed + advance;
    completions_seen++;
    completion_at.push_back(tru_tb_model::cycle);
    if (tru_tb_model::verbose)
      tru_tb_model::note($sformatf("completion %0d", completion_number(data)));
    if (advance == 0) begin
      tru_tb_model::fail($sformatf("completion %0d repeats the last number", completion_number(data)));
      return;
    end
    if (covered > changes_sent) begin
      tru_tb_model::fail($sformatf("completion %0d covers %0d changes, %0d sent since rst_n",
                                   completion_number(data), covered, changes_sent));
      return;
    end
    if (covered > change_credit.size()) begin
      tru_tb_model::fail($sformatf("completion %0d covers change %0d, whose message has not left the fill buffer",
                                   completion_number(data), covered));
      return;
    end
    credit = change_credit[covered - 1];
    for (longint change = changes_completed; change < covered; change++)
      tru_tb_model::change_completed(change_message[change]);
    if (tru_tb_model::expected.size() > 0 && tru_tb_model::expected[0].accepted <= credit)
      tru_tb_model::fail($sformatf("completion %0d before quad %0d (taken at %0d, change credited at %0d) left",
                                   completion_number(data), tru_tb_model::expected[0].id,
                                   tru_tb_model::expected[0].accepted, credit));
    else if (tru_tb_model::last_result == tru_tb_model::cycle && tru_tb_model::last_result_accepted <= credit)
      tru_tb_model::fail($sformatf("completion %0d at the edge at which a quad it covers left",
                                   completion_number(data)));
    changes_completed = covered;
  endfunction

  function automatic int misses_for(bit [40:0] key);
    return miss_count.exists(key) ? miss_count[key] : 0;
  endfunction

  function automatic int fills_waiting();
    return fills.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    bit [40:0] key;
    message_t  message;
    longint    due;
    bit        window;

    since_release = rst_n ? since_release + 1 : 0;
    reset_history = sample_reset(reset_history, rst_n);
    window        = in_reset_window(reset_history);

    // Unit's side: what it sent before this edge
    if (judging) begin
      if (miss_valid) begin
        if (window) begin
          dropped_in_window++;
        end else if (in_reset) begin
          tru_tb_model::fail("miss port message while the MMU is in reset");
        end else begin
          unit_credits--;
          if (unit_credits < 0)
            tru_tb_model::fail("miss port message without a miss credit");
          if (inbox.size() >= MISS_DEPTH)
            tru_tb_model::fail("miss buffer overrun");
          if (is_completion(miss_data)) begin
            take_completion(miss_data);
            inbox.push_back(INBOX_COMPLETION);
          end else begin
            if (miss_data[62:41] != 0)
              tru_tb_model::fail($sformatf("miss_data bits 62:41 not zero: %h", miss_data));
            key = miss_data[40:0];
            if (outstanding.exists(key) && outstanding[key])
              tru_tb_model::fail($sformatf("second miss for outstanding key %011h", key));
            outstanding[key] = 1'b1;
            miss_count[key] = misses_for(key) + 1;
            if (tru_tb_model::verbose)
              tru_tb_model::note($sformatf("miss %011h", key));
            misses_seen++;
            miss_buffer.push_back(key);
            miss_arrival.push_back(tru_tb_model::cycle);
            inbox.push_back(INBOX_MISS);
          end
        end
      end
      if (fill_credit) begin
        if (window) begin
          dropped_in_window++;
        end else if (in_reset) begin
          tru_tb_model::fail("fill credit returned while the MMU is in reset");
        end else if (inflight.size() == 0) begin
          tru_tb_model::fail("fill credit with no message in the unit");
        end else begin
          message = inflight.pop_front();
          if (tru_tb_model::verbose)
            tru_tb_model::note($sformatf("credit for message %0d", message.id));
          fill_credits++;
          messages_taken++;
          if (message.data[127:124] == OPCODE_FILL)
            outstanding[message.data[40:0]] = 1'b0;
          if (is_change(message.data[127:124])) begin
            change_credit.push_back(tru_tb_model::cycle);
            change_message.push_back(message.id);
          end
          tru_tb_model::message_taken(message.id, message.data[127:124]);
        end
      end
      if (!in_reset && miss_credit)
        unit_credits++;
    end

    // The unit takes messages and credits from the third edge after rst_n rises
    in_reset = !rst_n || since_release < 2 + reset_delay;

    // MMU in reset
    if (in_reset) begin
      lost_messages += outgoing.size() + inflight.size();
      inbox.delete();
      miss_buffer.delete();
      miss_arrival.delete();
      fills.delete();
      outgoing.delete();
      inflight.delete();
      outstanding.delete();
      change_credit.delete();
      change_message.delete();
      changes_sent      = 0;
      changes_completed = 0;
      fill_credits = FILL_DEPTH;
      unit_credits = MISS_DEPTH;
      miss_credit <= #(INPUT_DELAY) 1'b0;
      fill_valid  <= #(INPUT_DELAY) 1'b0;
      fill_data   <= #(INPUT_DELAY) '0;
    end else begin
      // Messages held for the first edge after the reset
      while (on_release.size() > 0)
        outgoing.push_back(on_release.pop_front());

      // Take one message a cycle; a miss schedules its fill
      miss_credit <= #(INPUT_DELAY) 1'b0;
      if (!miss_stall && inbox.size() > 0) begin
        if (inbox.pop_front() == INBOX_MISS) begin
          pending_fill_t fill;
          fill.key = miss_buffer.pop_front();
          due      = miss_arrival.pop_front() + round_trip;
          fill.due = (due > tru_tb_model::cycle) ? due : tru_tb_model::cycle;
          fills.push_back(fill);
        end
        miss_credit <= #(INPUT_DELAY) 1'b1;
      end

      // Fills fall due in order
      while (!fill_hold && fills.size() > 0 && fills[0].due <= tru_tb_model::cycle) begin
        pending_fill_t fill;
        fill = fills.pop_front();
        void'(queue_message(fill_message(OPCODE_FILL, fill.key, tru_tb_model::translation(fill.key))));
      end

      // One message a cycle, each with a credit
      fill_valid <= #(INPUT_DELAY) 1'b0;
      fill_data  <= #(INPUT_DELAY) {$urandom, $urandom, $urandom, $urandom};
      // Change numbers compare across the wrap only below 32,768 changes without a completion
      if (outgoing.size() > 0 && fill_credits > 0 && $urandom_range(99) < send_percent &&
          !(is_change(outgoing[0].data[127:124]) && changes_sent - changes_completed >= 32767)) begin
        message = outgoing.pop_front();
        fill_valid <= #(INPUT_DELAY) 1'b1;
        fill_data  <= #(INPUT_DELAY) message.data;
        fill_credits--;
        messages_sent++;
        if (is_change(message.data[127:124]))
          changes_sent++;
        if (release_sent_at < 0)
          release_sent_at = since_release + 1;
        last_sent = tru_tb_model::cycle + 1;
        if (tru_tb_model::verbose)
          tru_tb_model::note($sformatf("message %0d: %h", message.id, message.data));
        inflight.push_back(message);
      end
    end
    if (in_reset)
      release_sent_at = -1;
  end

endmodule
