module icf_l2_port
  import icf_pkg::*;
#(
  localparam int ENTRY_W = $clog2(TABLE_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sync_rst_n,
  input  logic                 pin_rst_n,
  input  logic                 scan_en,

  // l2 ports
  output logic                 l2_req_valid,
  output logic [63:0]          l2_req_data,
  input  logic                 l2_req_credit,
  input  logic                 l2_fill_valid,
  input  logic [ENTRY_W-1:0]   l2_fill_id,
  input  logic [1:0]           l2_fill_beat,
  input  logic [BEAT_W-1:0]    l2_fill_data,

  // new entries from the table, in its decision cycle
  input  logic                 grant_valid,
  input  logic                 allocate_valid,
  input  logic [ENTRY_W-1:0]   allocate_entry,
  input  logic [LINE_W-1:0]    allocate_line,

  // line of the request being sent
  output logic [ENTRY_W-1:0]   request_entry,
  input  logic [LINE_W-1:0]    request_line,

  // fill relay register, midway between the west edge and the spine centre
  output logic                 relay_valid,
  output logic [ENTRY_W-1:0]   relay_entry,
  output logic [1:0]           relay_beat,
  output logic [BEAT_W-1:0]    relay_data
);

  localparam int COUNT_W = $clog2(TABLE_ENTRIES + 1);

  logic                      port_rst_n;
  logic                      credit;
  logic [COUNT_W-1:0]        credit_count;
  logic [ENTRY_W-1:0]        queue [TABLE_ENTRIES];
  logic [ENTRY_W:0]          write_pointer;
  logic [ENTRY_W:0]          read_pointer;
  logic [ENTRY_W:0]          next_read_pointer;
  logic [ENTRY_W-1:0]        head_entry;
  logic                      queue_empty;
  logic                      queue_last;
  logic                      credit_held;
  logic                      send_queued;
  logic                      send_direct;
  logic                      send;
  logic [ENTRY_W-1:0]        second_pointer;
  logic [ENTRY_W-1:0]        first_entry;
  logic [ENTRY_W-1:0]        second_entry;
  logic                      head_takes_new;
  logic [COUNT_W-1:0]        count_kept;
  logic [COUNT_W-1:0]        count_spent;
  logic                      request_valid;
  logic [ENTRY_W-1:0]        sent_entry;
  logic [LINE_W-1:0]         sent_line;
  logic                      request_clk;
  logic                      port_clk;
  logic                      fill_clk;
  logic                      relay_clk;
  logic                      fill_valid;
  logic [ENTRY_W-1:0]        fill_entry;
  logic [1:0]                fill_beat;
  logic [BEAT_W-1:0]         fill_data;
  logic                      allocated_valid;
  logic [ENTRY_W-1:0]        allocated_entry;
  logic [LINE_W-1:0]         allocated_line;
  logic                      allocated_clk;
  logic [ENTRY_W-1:0]        port_entry;
  logic [LINE_W-1:0]         port_line;

  // reset copy at the port
  // the credit and fill port registers take their own copy of the synchronized reset, which releases
  // in the same cycle as every other copy, so a credit or fill beat counts from edge 4 after the
  // release. the request port register keeps the synchronizer's output, so that l2_req_valid is low
  // from the second edge at which rst_n is sampled low.
  always_ff @(posedge clk) begin
    port_rst_n <= sync_rst_n;
  end

  // credit port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= l2_req_credit;
    end
  end

  // credit counter
  // the send decision comes late in the table's decision cycle, so it only picks one of two sums
  assign credit_held = credit_count != '0;
  assign count_kept = credit_count + COUNT_W'(credit);
  assign count_spent = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= send ? count_spent : count_kept;
    end
  end

  // allocation register
  // the table's decision ends here, so the queue, the credit count and the request register work
  // from registers in the next cycle. the gate opens on every grant, because the allocation itself
  // comes too late for a clock gate's enable; allocated_valid qualifies the contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_valid <= 1'b0;
    end else begin
      allocated_valid <= allocate_valid;
    end
  end

  icf_clock_gate u_allocated_gate (
    .clk(clk),
    .enable(grant_valid),
    .scan_enable(scan_en),
    .gated_clk(allocated_clk)
  );

  always_ff @(posedge allocated_clk) begin
    allocated_entry <= allocate_entry;
    allocated_line <= allocate_line;
  end

  // request queue in allocation order
  // every allocation is written at the write pointer in the cycle after its decision. one that is
  // sent at once is read out in the same cycle, so both pointers move and the queue stays empty.
  for (genvar k = 0; k < TABLE_ENTRIES; k++) begin : gen_queue
    logic               slot_clk;
    logic [ENTRY_W-1:0] stored_entry;

    icf_clock_gate u_gate (
      .clk(clk),
      .enable(allocated_valid && write_pointer[ENTRY_W-1:0] == k),
      .scan_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_entry <= allocated_entry;
    end

    assign queue[k] = stored_entry;
  end

  assign queue_empty = write_pointer == read_pointer;
  assign queue_last = write_pointer == read_pointer + 1'b1;

  // the oldest queued request goes first. an allocation into an empty queue with a credit in hand
  // bypasses the queue and loads the request register in the cycle after its decision.
  assign send_queued = credit_held && !queue_empty;
  assign send_direct = credit_held && queue_empty && allocated_valid;
  assign send = send_queued || send_direct;
  assign next_read_pointer = send ? read_pointer + 1'b1 : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (ENTRY_W + 1)'(allocated_valid);
      read_pointer <= next_read_pointer;
    end
  end

  // head of the queue in a register of its own, so the request's line is read from the table without
  // the queue's multiplexer in front. both candidates are read ahead of the late send decision, and an
  // entry queued as the only one is taken directly.
  assign second_pointer = read_pointer[ENTRY_W-1:0] + 1'b1;
  assign first_entry = queue[read_pointer[ENTRY_W-1:0]];
  assign second_entry = queue[second_pointer];
  assign head_takes_new = allocated_valid && (send ? queue_last : queue_empty);

  always_ff @(posedge clk) begin
    if (head_takes_new) begin
      head_entry <= allocated_entry;
    end else if (send) begin
      head_entry <= second_entry;
    end else begin
      head_entry <= first_entry;
    end
  end

  assign request_entry = head_entry;

  // request register at the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= send;
    end
  end

  icf_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .scan_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (send_queued) begin
      sent_entry <= request_entry;
      sent_line <= request_line;
    end else begin
      sent_entry <= allocated_entry;
      sent_line <= allocated_line;
    end
  end

  // request port register
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= request_valid;
    end
  end

  icf_clock_gate u_port_gate (
    .clk(clk),
    .enable(request_valid),
    .scan_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry <= sent_entry;
    port_line <= sent_line;
  end

  assign l2_req_data = {{(64 - ENTRY_W - LINE_W){1'b0}}, port_entry, port_line};

  // fill port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= l2_fill_valid;
    end
  end

  icf_clock_gate u_fill_gate (
    .clk(clk),
    .enable(l2_fill_valid),
    .scan_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= l2_fill_id;
    fill_beat <= l2_fill_beat;
    fill_data <= l2_fill_data;
  end

  // fill relay
  // a register about a quarter of the die width from the west edge, so that the way from the port
  // register to the spine centre is two hops of about 320 um, each with a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
    end else begin
      relay_valid <= fill_valid;
    end
  end

  icf_clock_gate u_relay_gate (
    .clk(clk),
    .enable(fill_valid),
    .scan_enable(scan_en),
    .gated_clk(relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_entry <= fill_entry;
    relay_beat <= fill_beat;
    relay_data <= fill_data;
  end

  // protocol checks
  // each check waits for a known, released reset, so an unknown start does not fire it
  credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credit_count <= COUNT_W'(TABLE_ENTRIES));

  queue_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !allocated_valid || write_pointer - read_pointer != (ENTRY_W + 1)'(TABLE_ENTRIES));

  // the beat order is not checked while rst_n is low at the pin either, because the l2 drops its
  // outputs as soon as rst_n falls, which cuts a line two edges before the synchronized reset is low
  // every beat but the first follows the previous beat of the same line in the cycle before
  fill_beat_follows: assert property (@(posedge clk)
    disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1 || sync_rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(fill_valid && fill_beat != 2'd0)
    || ($past(fill_valid) && $past(fill_beat) + 2'd1 == fill_beat && $past(fill_entry) == fill_entry));

  // every beat but the last is followed by the next beat of the same line in the cycle after
  fill_beat_continues: assert property (@(posedge clk)
    disable iff (pin_rst_n !== 1'b1 || rst_n !== 1'b1 || sync_rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !($past(fill_valid) && $past(fill_beat) != 2'd3)
    || (fill_valid && fill_beat == $past(fill_beat) + 2'd1 && fill_entry == $past(fill_entry)));

endmodule
