module icf_l2_model
  import icf_pkg::*;
  import icf_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic [63:0] req_data,
  output logic req_credit,
  output logic fill_valid,
  output logic [3:0] fill_id,
  output logic [1:0] fill_beat,
  output logic [BEAT_W-1:0] fill_data
);

  typedef struct {
    logic [3:0] id;
    line_t line;
    longint ready;
  } request_t;

  request_t requests[$];
  request_t current;
  int beat;
  longint high_edges;
  logic credit_out;
  logic fill_valid_out;

  // with an asynchronous reset the valid outputs fall as soon as rst_n does, so a line can stop after
  // any beat; the rest of the model is reset at the next edge, as before
  assign req_credit = credit_out && !(l2_async_reset && rst_n !== 1'b1);
  assign fill_valid = fill_valid_out && !(l2_async_reset && rst_n !== 1'b1);

  initial begin
    credit_out = 1'b0;
    fill_valid_out = 1'b0;
    fill_id = '0;
    fill_beat = '0;
    fill_data = '0;
    beat = -1;
    high_edges = 0;
  end

  always @(posedge clk) begin
    int pick;
    int latency;
    request_t request;

    if (!rst_n) begin
      // the memory is reset with the block and forgets every request
      requests.delete();
      beat = -1;
      high_edges = 0;
      l2_credits_queued = 0;
      l2_outstanding = 0;
      credit_out <= #(DRIVE_DELAY_NS) 1'b0;
      fill_valid_out <= #(DRIVE_DELAY_NS) 1'b0;
    end else begin
      high_edges++;

      // requests
      if (req_valid) begin
        latency = l2_latency_min;
        if (l2_latency_max > l2_latency_min) begin
          latency = $urandom_range(l2_latency_max, l2_latency_min);
        end
        request.id = req_data[44:41];
        request.line = req_data[40:0];
        if (l2_extra_latency.exists(request.line)) begin
          latency += l2_extra_latency[request.line];
        end
        request.ready = cycle + latency;
        requests.push_back(request);
      end

      // credits, the first one sampled on the first allowed edge after reset
      if (high_edges == L2_FIRST_EDGE - 1) begin
        l2_credits_queued += l2_initial_credits;
      end
      if (high_edges >= L2_FIRST_EDGE - 1 && l2_credits_queued > 0 && l2_outstanding < L2_MAX_CREDITS) begin
        credit_out <= #(DRIVE_DELAY_NS) 1'b1;
        l2_credits_queued--;
        l2_outstanding++;
      end else begin
        credit_out <= #(DRIVE_DELAY_NS) 1'b0;
      end

      // fills, four beats on consecutive edges
      if (beat >= 0 && beat < 3) begin
        beat++;
      end else begin
        beat = -1;
        if (!l2_hold_fills && high_edges >= L2_FIRST_EDGE - 1 && requests.size() > 0
            && !l2_beat0_blocked.exists(cycle + 1) && $urandom_range(99) >= l2_gap_percent) begin
          pick = -1;
          foreach (requests[i]) begin
            if (pick < 0 && requests[i].ready <= cycle + 1) begin
              pick = i;
            end
          end
          if (pick >= 0 && l2_random_order) begin
            pick = $urandom_range(requests.size() - 1);
            if (requests[pick].ready > cycle + 1) begin
              pick = -1;
            end
          end
          if (pick >= 0) begin
            current = requests[pick];
            requests.delete(pick);
            beat = 0;
          end
        end
      end
      if (beat >= 0) begin
        fill_valid_out <= #(DRIVE_DELAY_NS) 1'b1;
        fill_id <= #(DRIVE_DELAY_NS) current.id;
        fill_beat <= #(DRIVE_DELAY_NS) 2'(beat);
        fill_data <= #(DRIVE_DELAY_NS) beat_data(current.line, 2'(beat));
        if (beat == 3) begin
          l2_outstanding--;
          if (l2_auto_credit) begin
            l2_credits_queued++;
          end
        end
      end else begin
        fill_valid_out <= #(DRIVE_DELAY_NS) 1'b0;
        fill_id <= #(DRIVE_DELAY_NS) 4'($urandom);
        fill_beat <= #(DRIVE_DELAY_NS) 2'($urandom);
        fill_data <= #(DRIVE_DELAY_NS) {8{$urandom}};
      end
    end
  end

endmodule
