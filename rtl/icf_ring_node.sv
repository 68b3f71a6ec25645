module icf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // ring ports
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // handshake into the clk domain
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [7:0]  access_data,
  input  logic        access_acknowledge,
  input  logic        read_error,
  input  logic [15:0] read_data
);

  logic [15:0] write_data;
  logic        in_reply;
  logic [4:0]  in_hop;
  logic        forward;
  logic        take;
  logic [31:0] forward_frame;
  logic [31:0] reply_frame;
  logic        busy;
  logic        reply_pending;
  logic        send_reply;
  logic        acknowledge;
  logic        complete;
  logic        reply_error;
  logic [15:0] reply_read_data;
  logic [15:0] reply_data;
  logic        access_clk;
  logic        reply_clk;
  logic        out_clk;

  // frame fields
  assign in_reply = in_data[31];
  assign in_hop = in_data[28:24];

  // forward replies and requests for later nodes, take requests for this node
  assign forward = in_valid && (in_reply || in_hop != 5'd0);
  assign take = in_valid && !in_reply && in_hop == 5'd0 && !busy;
  assign forward_frame = in_reply ? in_data : {in_data[31:29], in_hop - 5'd1, in_data[23:0]};

  // access register
  icf_clock_gate u_access_gate (
    .clk(ring_clk),
    .enable(take),
    .scan_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= in_data[30];
    access_address <= in_data[23:16];
    write_data <= in_data[15:0];
  end

  // acknowledge synchronizer, not reset, so it still shows an acknowledge left from before a ring reset
  icf_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(access_acknowledge),
    .q(acknowledge)
  );

  // four-phase handshake, raised only once the previous acknowledge has fallen
  assign complete = access_request && acknowledge;
  assign send_reply = reply_pending && !forward;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      access_request <= 1'b0;
      reply_pending <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (send_reply) begin
        busy <= 1'b0;
      end
      if (busy && !access_request && !reply_pending && !acknowledge) begin
        access_request <= 1'b1;
      end else if (complete) begin
        access_request <= 1'b0;
      end
      if (complete) begin
        reply_pending <= 1'b1;
      end else if (send_reply) begin
        reply_pending <= 1'b0;
      end
    end
  end

  // reply register
  icf_clock_gate u_reply_gate (
    .clk(ring_clk),
    .enable(complete),
    .scan_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_error <= read_error;
    reply_read_data <= read_data;
  end

  assign access_data = write_data[7:0];
  assign reply_data = access_write ? write_data : reply_read_data;
  assign reply_frame = {1'b1, access_write, reply_error, 5'd0, access_address, reply_data};

  // output register, a forwarded frame goes ahead of a waiting reply
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward || send_reply;
    end
  end

  icf_clock_gate u_out_gate (
    .clk(ring_clk),
    .enable(forward || send_reply),
    .scan_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= forward ? forward_frame : reply_frame;
  end

  // protocol check: one access outstanding on the ring
  single_access: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    !(in_valid && !in_reply && in_hop == 5'd0 && busy));

endmodule
