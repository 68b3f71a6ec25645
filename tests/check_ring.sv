module check_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk_rst_n,
  input  logic        enable,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,
  output int          forwarded,
  output int          replies,
  output bit          busy
);
  import check_pkg::*;

  localparam int FIRST_EDGE = 4;
  localparam int REPLY_TIMEOUT = 40;
  localparam logic [15:0] IDENTITY = 16'h1cf1;

  int unsigned high_edges;
  logic [31:0] expected [$];
  bit access_open;
  int access_age;
  realtime access_start;
  realtime reset_release;
  logic [31:0] frame;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    high_edges = 0;
    access_open = 1'b0;
    forwarded = 0;
    replies = 0;
  end

  assign busy = access_open || expected.size() > 0;

  // an access that meets the clk domain's synchronized reset is answered with the error bit, and that
  // reset lasts a few clk cycles beyond rst_n, so 100 ns after the release are allowed for it
  initial begin
    reset_release = -1000.0;
  end

  always @(posedge clk_rst_n) begin
    reset_release = $realtime;
  end

  function automatic bit reset_met();
    return !clk_rst_n || reset_release + 100.0 >= access_start;
  endfunction

  // frames leaving the node, in order
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      high_edges = 0;
      expected.delete();
      access_open = 1'b0;
    end else begin
      high_edges++;
      if (access_open) begin
        access_age++;
        if (access_age > REPLY_TIMEOUT) begin
          fail("ring: no reply to the read of the identity register");
          access_open = 1'b0;
        end
      end
      if (ring_out_valid !== 1'b0) begin
        if ($isunknown({ring_out_valid, ring_out_data})) begin
          fail($sformatf("ring: unknown frame %b %h", ring_out_valid, ring_out_data));
        end else if (ring_out_data[31]) begin
          replies++;
          if (!access_open) begin
            fail($sformatf("ring: reply %h with no access open", ring_out_data));
          end else if (ring_out_data[30:16] != 15'h0000 && !(ring_out_data[30:16] == 15'h2000 && reset_met())) begin
            fail($sformatf("ring: reply %h has wrong bits", ring_out_data));
          end else if (!ring_out_data[29] && ring_out_data[15:0] != IDENTITY) begin
            fail($sformatf("ring: reply %h, identity expected", ring_out_data));
          end else if (ring_out_data[29] && ring_out_data[15:0] != 16'h0000) begin
            fail($sformatf("ring: error reply %h with data", ring_out_data));
          end
          access_open = 1'b0;
        end else begin
          forwarded++;
          if (expected.size() == 0) begin
            fail($sformatf("ring: frame %h forwarded, none expected", ring_out_data));
          end else begin
            frame = expected.pop_front();
            if (ring_out_data != frame) begin
              fail($sformatf("ring: frame %h forwarded, %h expected", ring_out_data, frame));
            end
          end
        end
      end
    end
  end

  // a forwarded request most cycles, a read of the identity register when none is open
  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_rst_n && enable && high_edges >= FIRST_EDGE - 1) begin
      if (!access_open && $urandom_range(0, 3) == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= {1'b0, 1'b0, 1'b0, 5'd0, 8'h00, 16'h0000};
        access_open = 1'b1;
        access_start = $realtime;
        access_age = 0;
      end else if ($urandom_range(0, 3) != 0) begin
        frame = {1'b0, 1'($urandom), 1'b0, 5'($urandom_range(1, 31)), 8'($urandom), 16'($urandom)};
        ring_in_valid <= 1'b1;
        ring_in_data <= frame;
        frame[28:24] = frame[28:24] - 5'd1;
        expected.push_back(frame);
      end
    end
  end

endmodule
