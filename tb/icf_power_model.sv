module icf_power_model
  import icf_bench_pkg::*;
(
  input  logic clk,
  output logic sleep_req,
  input  logic sleep_ack,
  output logic rail_good
);

  initial begin
    sleep_req = 1'b0;
    rail_good = 1'b1;
  end

  // the controller is asynchronous to clk, so every change lands at an odd moment
  task automatic settle();
    #(0.013 + 0.001 * $urandom_range(600));
  endtask

  task automatic wait_ack(input bit value, input int limit, output bit seen);
    int waited;
    waited = 0;
    while (sleep_ack !== value && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = sleep_ack === value;
  endtask

  task automatic raise_request();
    settle();
    sleep_req = 1'b1;
  endtask

  task automatic drop_request();
    settle();
    sleep_req = 1'b0;
  endtask

  // sleep request, acknowledge, rail off
  task automatic sleep(input int limit, output bit acked);
    raise_request();
    wait_ack(1'b1, limit, acked);
    if (!acked) begin
      fail("rail handshake", $sformatf("no acknowledge %0d cycles after the sleep request", limit));
      return;
    end
    repeat ($urandom_range(8, 2)) @(posedge clk);
    settle();
    rail_good = 1'b0;
  endtask

  // rail on, request dropped, acknowledge dropped
  task automatic wake(input int limit, output bit woken);
    repeat ($urandom_range(6, 1)) @(posedge clk);
    settle();
    rail_good = 1'b1;
    repeat ($urandom_range(10, 2)) @(posedge clk);
    drop_request();
    wait_ack(1'b0, limit, woken);
    if (!woken) begin
      fail("rail handshake", $sformatf("acknowledge still high %0d cycles after the wake request", limit));
    end
  endtask

  task automatic set_rail(input bit value);
    settle();
    rail_good = value;
  endtask

endmodule
