module check_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  input  logic [63:0]  l2_req_data,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [3:0]   l2_fill_id,
  output logic [1:0]   l2_fill_beat,
  output logic [255:0] l2_fill_data,
  output int           requests_open
);
  import check_pkg::*;

  localparam int FIRST_EDGE = 4;
  localparam int MAX_CREDITS = 16;

  int unsigned high_edges;
  int credits_open;
  logic [3:0] queue_id [$];
  logic [40:0] queue_line [$];
  int unsigned queue_due [$];
  logic [40:0] line_of_id [16];
  int beat_gap;
  int sending;
  int beat;
  int gap;
  logic [3:0] send_id;
  int unsigned next_tag;
  int unsigned tag;

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;
    high_edges = 0;
    credits_open = 0;
    sending = 0;
    next_tag = 1;
    requests_open = 0;

    // idle cycles between the beats of a line, only to show that the latency check fails
    if (!$value$plusargs("beat_gap=%d", beat_gap)) begin
      beat_gap = 0;
    end
  end

  // requests, and the beats seen at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      high_edges = 0;
      credits_open = 0;
      queue_id.delete();
      queue_line.delete();
      queue_due.delete();
      requests_open = 0;
    end else begin
      high_edges++;
      if (l2_req_valid === 1'b1) begin
        queue_id.push_back(l2_req_data[44:41]);
        queue_line.push_back(l2_req_data[40:0]);
        queue_due.push_back(cycle + $urandom_range(0, 6));
        credits_open--;
        requests_open++;
      end
      if (l2_fill_valid && beat_tag(l2_fill_data, tag)) begin
        beat_sent_cycle[tag] = cycle;
      end
    end
  end

  // credits and beats, driven between the edges
  always @(negedge clk) begin
    l2_req_credit <= 1'b0;
    l2_fill_valid <= 1'b0;
    if (!rst_n) begin
      sending = 0;
    end else if (high_edges >= FIRST_EDGE - 1) begin
      if (credits_open < MAX_CREDITS) begin
        l2_req_credit <= 1'b1;
        credits_open++;
      end
      if (!sending && queue_id.size() > 0 && cycle >= queue_due[0]) begin
        send_id = queue_id.pop_front();
        line_of_id[send_id] = queue_line.pop_front();
        void'(queue_due.pop_front());
        sending = 1;
        beat = 0;
        gap = 0;
      end
      if (sending) begin
        if (gap > 0) begin
          gap--;
        end else begin
          tag = next_tag;
          next_tag++;
          beat_line[tag] = line_of_id[send_id];
          beat_number[tag] = beat;
          l2_fill_valid <= 1'b1;
          l2_fill_id <= send_id;
          l2_fill_beat <= 2'(beat);
          l2_fill_data <= beat_word(tag);
          gap = beat_gap;
          beat++;
          if (beat == 4) begin
            sending = 0;
            requests_open--;
          end
        end
      end
    end
  end

endmodule
