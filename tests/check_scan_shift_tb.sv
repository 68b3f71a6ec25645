`timescale 1ns/1ps

module check_scan_shift_tb;
  import check_pkg::*;

  // chain lengths, inversions, patterns and the rail registers, written for the netlist under test
  `include "scan_shift_chains.svh"

`ifdef SCAN_TOP
  `include "check_top_ports.svh"
`else
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  icf_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_req_valid(1'b0),
    .fetch_req_ready(),
    .fetch_req_addr('0),
    .fetch_rsp_valid(),
    .fetch_rsp_hit(),
    .fetch_rsp_data(),
    .miss_valid(),
    .miss_ready(1'b0),
    .miss_line(),
    .fill_valid(1'b0),
    .fill_line('0),
    .fill_beat('0),
    .fill_data('0),
    .ctl_sleep(1'b0),
    .ctl_idle(),
    .ctl_bist_start(1'b0),
    .ctl_bist_done(),
    .ctl_bist_fail(),
    .ctl_parity_error(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit [SCAN_CYCLES:1] pattern [SCAN_PORTS];
  int compared [SCAN_PORTS];
  int wrong [SCAN_PORTS];
  logic [SCAN_FLOPS-1:0] flop_qn;
  int misplaced;
  logic [RAIL_FLOPS-1:0] rail_reset_qn;
  logic [RAIL_FLOPS-1:0] rail_off_qn;
  int rail_on_chains;
  int shift_cycle;

  // the shift clock, 100 MHz; both clocks of the top shift together, since no chain mixes them
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

`ifdef SCAN_TOP
  assign ring_clk = clk;
`endif

  always @(negedge clk) begin
    cycle++;
  end

  // a run that hangs ends as a failure
  initial begin
    #((SCAN_CYCLES + 200) * 10ns);
    fail("watchdog: the shift did not end");
    $display("CHECK FAIL %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  // scan outputs after each shift edge
  // after edge t a chain of n flops shows the bit that entered at edge t - n + 1, inverted once for every
  // inverting stage on its way, the flops' QN outputs included
  task automatic compare_outputs();
    logic expected;
    int bit_index;
    for (int port = 0; port < SCAN_PORTS; port++) begin
      bit_index = shift_cycle - SCAN_LENGTH[port] + 1;
      if (SCAN_LENGTH[port] == 0 || bit_index < 1) begin
        continue;
      end
      expected = pattern[port][bit_index] ^ SCAN_INVERT[port];
      compared[port]++;
      if (scan_out[port] !== expected) begin
        wrong[port]++;
        if (wrong[port] <= 2) begin
          fail($sformatf("scan_out[%0d] after shift %0d: %b, expected %b (bit %0d of a %0d-flop chain)",
            port, shift_cycle, scan_out[port], expected, bit_index, SCAN_LENGTH[port]));
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_in = '0;
`ifdef SCAN_TOP
    ring_rst_n = 1'b0;
    pwr_sleep_req = 1'b0;
    pwr_rail_good = 1'b0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;
    tex_in_valid = 1'b0;
    tex_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fetch_req_valid = '0;
    fetch_req_addr = '0;
`endif
    for (int port = 0; port < SCAN_PORTS; port++) begin
      pattern[port] = SCAN_PATTERN[port];
    end

    // reset with the clocks running and the resets held low; the rail sequencer and every band then hold
    // the OFF state (clamps on, partition resets asserted, partition clocks stopped)
    repeat (12) @(negedge clk);
    rail_on_chains = 0;
`ifdef SCAN_RAIL_QN
    rail_reset_qn = `SCAN_RAIL_QN;
    if ($isunknown(rail_reset_qn)) begin
      fail($sformatf("rail registers unknown after the reset: %b", rail_reset_qn));
    end

    // the rail registers on a chain load their OFF values again at the middle of the shift
    for (int flop = 0; flop < RAIL_FLOPS; flop++) begin
      if (RAIL_PORT[flop] >= 0) begin
        pattern[RAIL_PORT[flop]][SCAN_OFF_CYCLE - RAIL_POSITION[flop] + 1] = !rail_reset_qn[RAIL_FLOPS-1-flop] ^ RAIL_PARITY[flop];
        rail_on_chains++;
      end
    end
`endif

    // shift with the resets still low: the bit for edge t is driven after the falling edge before it,
    // and the outputs are read at the falling edge after it
    scan_en = 1'b1;
    for (shift_cycle = 1; shift_cycle <= SCAN_CYCLES; shift_cycle++) begin
      for (int port = 0; port < SCAN_PORTS; port++) begin
        scan_in[port] = pattern[port][shift_cycle];
      end
      @(negedge clk);
      compare_outputs();

      // in the middle of the shift every flop holds the bit that its place in the chain file gives it,
      // which checks the order and inversions of every chain, flop by flop
      if (shift_cycle == SCAN_OFF_CYCLE) begin
        flop_qn = `SCAN_FLOP_QN;
        misplaced = 0;
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
          if (flop_qn[SCAN_FLOPS-1-flop] !== !(pattern[FLOP_PORT[flop]][SCAN_OFF_CYCLE - FLOP_POSITION[flop] + 1] ^ FLOP_PARITY[flop])) begin
            misplaced++;
            if (misplaced <= 4) begin
              fail($sformatf("%s (scan_out[%0d], position %0d) holds QN %b at shift %0d, not its bit of the pattern",
                FLOP_NAME[flop], FLOP_PORT[flop], FLOP_POSITION[flop], flop_qn[SCAN_FLOPS-1-flop], shift_cycle));
            end
          end
        end
        if (misplaced > 4) begin
          fail($sformatf("%0d flops in all hold a bit other than their place in the chain file gives", misplaced));
        end
      end

`ifdef SCAN_RAIL_QN
      // in the middle of the shift every rail register holds its OFF value, while every chain shifts on
      if (shift_cycle == SCAN_OFF_CYCLE) begin
        rail_off_qn = `SCAN_RAIL_QN;
        for (int flop = 0; flop < RAIL_FLOPS; flop++) begin
          if (rail_off_qn[RAIL_FLOPS-1-flop] !== rail_reset_qn[RAIL_FLOPS-1-flop]) begin
            fail($sformatf("%s not in its OFF value at shift %0d: QN %b, after the reset %b", RAIL_NAME[flop],
              shift_cycle, rail_off_qn[RAIL_FLOPS-1-flop], rail_reset_qn[RAIL_FLOPS-1-flop]));
          end
        end
      end
`endif
    end

    // every port has a chain, and every chain was compared over more than its length
    for (int port = 0; port < SCAN_PORTS; port++) begin
      if (SCAN_LENGTH[port] == 0) begin
        fail($sformatf("scan_out[%0d]: no chain", port));
      end else if (compared[port] <= SCAN_LENGTH[port]) begin
        fail($sformatf("scan_out[%0d]: %0d bits compared, fewer than the chain's %0d flops", port, compared[port], SCAN_LENGTH[port]));
      end
      $display("CHAIN scan_out[%0d] flops %0d compared %0d wrong %0d", port, SCAN_LENGTH[port], compared[port], wrong[port]);
    end
    $display("CHECK scan_shift: %0d flops read in place at shift %0d, %0d of them misplaced", SCAN_FLOPS, SCAN_OFF_CYCLE, misplaced);
    $display("CHECK scan_shift: %0d ports, %0d shift cycles, %0d rail registers of which %0d on chains held OFF at shift %0d",
      SCAN_PORTS, SCAN_CYCLES, RAIL_FLOPS, rail_on_chains, SCAN_OFF_CYCLE);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
