module icf_ring_master
  import icf_bench_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [31:0] ring_out_data
);

  bit busy;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    busy = 1'b0;
  end

  // one frame for one ring cycle
  task automatic send(input logic [31:0] frame);
    @(posedge ring_clk);
    ring_in_valid <= #(DRIVE_DELAY_NS) 1'b1;
    ring_in_data <= #(DRIVE_DELAY_NS) frame;
    @(posedge ring_clk);
    ring_in_valid <= #(DRIVE_DELAY_NS) 1'b0;
    ring_in_data <= #(DRIVE_DELAY_NS) {$urandom};
  endtask

  // an access to this node, which waits for its reply
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [31:0] reply, output bit replied);
    int waited;
    wait (!busy);
    busy = 1'b1;
    send(make_frame(1'b0, write, 1'b0, 5'd0, address, data));
    replied = 1'b0;
    reply = '0;
    waited = 0;
    // the master shares ring_rst_n and abandons its access when it is reset
    while (!replied && waited < RING_REPLY_LIMIT + 2 && ring_rst_n) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid && frame_reply(ring_out_data) && frame_hop(ring_out_data) == 0
          && frame_address(ring_out_data) == address) begin
        replied = 1'b1;
        reply = ring_out_data;
      end
    end
    busy = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value, output bit error);
    logic [31:0] reply;
    bit replied;
    access(1'b0, address, 16'($urandom), reply, replied);
    value = frame_data(reply);
    error = !replied || frame_error(reply);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data, output bit error);
    logic [31:0] reply;
    bit replied;
    access(1'b1, address, data, reply, replied);
    error = !replied || frame_error(reply);
  endtask

  // an access to this node, with the given frames for other nodes following it in every next cycle
  task automatic access_then_frames(input bit write, input logic [7:0] address, input logic [15:0] data,
                                    input logic [31:0] frames[$], output logic [31:0] reply, output bit replied);
    int waited;
    wait (!busy);
    busy = 1'b1;
    replied = 1'b0;
    reply = '0;
    @(posedge ring_clk);
    ring_in_valid <= #(DRIVE_DELAY_NS) 1'b1;
    ring_in_data <= #(DRIVE_DELAY_NS) make_frame(1'b0, write, 1'b0, 5'd0, address, data);
    fork
      begin
        foreach (frames[i]) begin
          @(posedge ring_clk);
          ring_in_data <= #(DRIVE_DELAY_NS) frames[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= #(DRIVE_DELAY_NS) 1'b0;
        ring_in_data <= #(DRIVE_DELAY_NS) {$urandom};
      end
      begin
        waited = 0;
        while (!replied && waited < RING_REPLY_LIMIT + 2 + frames.size() && ring_rst_n) begin
          @(negedge ring_clk);
          waited++;
          if (ring_out_valid && frame_reply(ring_out_data) && frame_hop(ring_out_data) == 0
              && frame_address(ring_out_data) == address && frame_write(ring_out_data) == write) begin
            replied = 1'b1;
            reply = ring_out_data;
          end
        end
      end
    join
    busy = 1'b0;
  endtask

  // a request for a node further on, or a reply from a node before this one
  task automatic pass(input logic [31:0] frame);
    wait (!busy);
    busy = 1'b1;
    send(frame);
    @(posedge ring_clk);
    busy = 1'b0;
  endtask

endmodule
