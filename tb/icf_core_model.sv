module icf_core_model
  import icf_pkg::*;
  import icf_bench_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rail_off,
  output logic req_valid,
  input  logic req_ready,
  output logic [ADDR_W-1:0] req_addr,
  input  logic rsp_valid,
  input  logic rsp_hit
);

  localparam int KIND_NONE = 0;
  localparam int KIND_PENDING = 1;
  localparam int KIND_OTHER = 2;

  typedef struct {
    int kind;
    int id;
  } flight_t;

  flight_t in_flight[$];
  flight_t present;
  logic present_valid;
  address_t present_address;
  logic valid_out;
  int sweep_index;
  longint stuck_reported;

  // the request is held until taken, and dropped while the core is in reset
  assign req_valid = valid_out & rst_n;

  initial begin
    valid_out = 1'b0;
    req_addr = '0;
    present_valid = 1'b0;
    present_address = '0;
    present.kind = KIND_NONE;
    present.id = 0;
    sweep_index = 0;
    stuck_reported = -1;
  end

  function automatic int find_pending(int id);
    for (int i = 0; i < core_pending[INDEX].size(); i++) begin
      if (core_pending[INDEX][i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void discard_in_flight();
    int index;
    foreach (in_flight[i]) begin
      if (in_flight[i].kind == KIND_PENDING) begin
        index = find_pending(in_flight[i].id);
        if (index >= 0 && core_pending[INDEX][index].in_flight > 0) begin
          core_pending[INDEX][index].in_flight--;
        end
      end
    end
    in_flight.delete();
  endfunction

  // next request
  function automatic void choose();
    int window;
    int best;
    int count;
    line_t line;
    present.kind = KIND_NONE;
    while (core_script[INDEX].size() > 0 && core_script[INDEX][0].at <= cycle) begin
      fail("core script", $sformatf("core %0d could not present %h in cycle %0d", INDEX,
                                    core_script[INDEX][0].address, core_script[INDEX][0].at));
      void'(core_script[INDEX].pop_front());
    end
    if (core_script[INDEX].size() > 0 && core_script[INDEX][0].at == cycle + 1) begin
      present.kind = KIND_OTHER;
      present_address = core_script[INDEX][0].address;
      void'(core_script[INDEX].pop_front());
      return;
    end
    window = core_window[INDEX];
    if (window > core_pending[INDEX].size()) begin
      window = core_pending[INDEX].size();
    end
    if (core_hammer_until[INDEX] > cycle) begin
      present.kind = KIND_OTHER;
      present_address = core_hammer_address[INDEX];
      return;
    end
    if (core_stream[INDEX]) begin
      line = stream_line(INDEX, core_stream_count[INDEX]);
      core_stream_count[INDEX]++;
      if (core_stream_extra_max[INDEX] > 0) begin
        l2_extra_latency[line] = $urandom_range(core_stream_extra_max[INDEX], core_stream_extra_min[INDEX]);
      end
      present.kind = KIND_OTHER;
      present_address = make_address(line, 1'($urandom), 6'($urandom));
      return;
    end
    if (window > 0 && core_sweep[INDEX]) begin
      if (cycle % core_sweep_period[INDEX] == 0) begin
        if (sweep_index >= window) begin
          sweep_index = 0;
        end
        present.kind = KIND_PENDING;
        present.id = core_pending[INDEX][sweep_index].id;
        present_address = core_pending[INDEX][sweep_index].address;
        sweep_index++;
        return;
      end
    end else if (window > 0) begin
      best = -1;
      for (int i = 0; i < window; i++) begin
        if (core_pending[INDEX][i].in_flight == 0) begin
          if (best < 0 || core_pending[INDEX][i].last_issue < core_pending[INDEX][best].last_issue) begin
            best = i;
          end
        end
      end
      if (best >= 0) begin
        present.kind = KIND_PENDING;
        present.id = core_pending[INDEX][best].id;
        present_address = core_pending[INDEX][best].address;
        return;
      end
    end
    if (core_random_percent[INDEX] > 0 && random_pool.size() > 0) begin
      if ($urandom_range(99) < core_random_percent[INDEX]) begin
        present.kind = KIND_OTHER;
        present_address = random_pool[$urandom_range(random_pool.size() - 1)];
        present_address[5:0] = 6'($urandom);
        return;
      end
    end
    count = core_filler[INDEX].size();
    if (count > 0) begin
      if (core_filler_index[INDEX] >= count) begin
        core_filler_index[INDEX] = 0;
      end
      present.kind = KIND_OTHER;
      present_address = core_filler[INDEX][core_filler_index[INDEX]];
      core_filler_index[INDEX]++;
    end
  endfunction

  always @(posedge clk) begin
    flight_t done;
    int index;
    longint age;

    // responses and acceptance
    if (!rst_n || rail_off) begin
      discard_in_flight();
    end else begin
      if (rsp_valid && in_flight.size() > 0) begin
        done = in_flight.pop_front();
        if (done.kind == KIND_PENDING) begin
          index = find_pending(done.id);
          if (index >= 0) begin
            if (core_pending[INDEX][index].in_flight > 0) begin
              core_pending[INDEX][index].in_flight--;
            end
            if (rsp_hit) begin
              core_pending[INDEX].delete(index);
              if (sweep_index > index) begin
                sweep_index--;
              end
            end
          end
        end
      end
      if (valid_out && req_ready) begin
        in_flight.push_back(present);
        if (present.kind == KIND_PENDING) begin
          index = find_pending(present.id);
          if (index >= 0) begin
            core_pending[INDEX][index].in_flight++;
            core_pending[INDEX][index].last_issue = cycle;
            if (core_pending[INDEX][index].first_issue < 0) begin
              core_pending[INDEX][index].first_issue = cycle;
            end
          end
        end
        present_valid = 1'b0;
      end
    end
    core_in_flight[INDEX] = in_flight.size();

    // an item that was withdrawn by the test is not presented any longer
    if (present_valid && present.kind == KIND_PENDING && find_pending(present.id) < 0) begin
      present_valid = 1'b0;
    end
    if (present_valid && present.kind == KIND_OTHER && core_hammer_until[INDEX] <= cycle
        && core_random_percent[INDEX] == 0 && core_filler[INDEX].size() == 0 && !core_stream[INDEX]) begin
      present_valid = 1'b0;
    end
    // a scripted fetch is presented in its own cycle, in place of whatever waits
    if (present_valid && core_script[INDEX].size() > 0 && core_script[INDEX][0].at == cycle + 1) begin
      present_valid = 1'b0;
    end
    if (!present_valid) begin
      choose();
      present_valid = present.kind != KIND_NONE;
    end
    valid_out <= #(DRIVE_DELAY_NS) present_valid;
    req_addr <= #(DRIVE_DELAY_NS) present_address;

    // progress of the oldest item
    if (core_pending[INDEX].size() > 0 && !progress_hold && rst_n && !rail_off) begin
      age = core_pending[INDEX][0].first_issue;
      if (age < progress_mark) begin
        age = progress_mark;
      end
      if (core_pending[INDEX][0].first_issue >= 0 && cycle - age > core_progress_limit
          && stuck_reported != core_pending[INDEX][0].id) begin
        stuck_reported = core_pending[INDEX][0].id;
        fail("core progress", $sformatf("core %0d fetch of %h has not hit %0d cycles after the last disturbance",
                                        INDEX, core_pending[INDEX][0].address, cycle - age));
      end
    end
  end

endmodule
