module icf_rail_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // rail handshake, asynchronous
  input  logic       sleep_request,
  input  logic       rail_good,
  output logic       sleep_acknowledge,

  // drain status
  input  logic       partitions_idle,
  input  logic       table_empty,

  // partition controls, registered again in each partition's band
  output logic       partition_sleep,
  output logic       partition_open,
  output logic       partition_open_lead,
  output logic       partition_reset,
  output logic       partition_clock_run,

  // status
  output logic       rail_on,
  output logic [7:0] status
);

  localparam int WAKE_CLOCK_CYCLES = 4;
  localparam int WAKE_INIT_CYCLES = 40;
  localparam int DRAIN_SETTLE_CYCLES = 8;
  localparam int STOP_RESET_CYCLES = 4;
  localparam int TIMER_W = 6;

  typedef enum logic [3:0] {
    OFF = 4'd0,
    WAKE_CLOCK = 4'd1,
    WAKE_INIT = 4'd2,
    ON = 4'd3,
    DRAIN = 4'd4,
    ISOLATE = 4'd5,
    STOP_RESET = 4'd6
  } rail_state_t;

  rail_state_t        state;
  rail_state_t        next_state;
  logic [TIMER_W-1:0] timer;
  logic [TIMER_W-1:0] next_timer;
  logic               request_sync;
  logic               good_sync;
  logic               open_q;
  logic               open_lead_q;
  logic               reset_q;
  logic               run_q;
  logic               sleep_q;
  logic               acknowledge_q;
  logic               acknowledge_port;

  // asynchronous inputs
  icf_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({sleep_request, rail_good}),
    .q({request_sync, good_sync})
  );

  // next state, the request is acted on only in ON, DRAIN and OFF
  always_comb begin
    next_state = state;
    next_timer = timer - 1'b1;
    case (state)
      OFF: begin
        next_timer = TIMER_W'(WAKE_CLOCK_CYCLES - 1);
        if (!request_sync && good_sync) begin
          next_state = WAKE_CLOCK;
        end
      end
      WAKE_CLOCK: begin
        if (timer == '0) begin
          next_state = WAKE_INIT;
          next_timer = TIMER_W'(WAKE_INIT_CYCLES - 1);
        end
      end
      WAKE_INIT: begin
        if (timer == '0) begin
          next_state = ON;
        end
      end
      ON: begin
        next_timer = TIMER_W'(DRAIN_SETTLE_CYCLES - 1);
        if (request_sync) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (timer == '0) begin
          next_timer = '0;
        end
        if (!request_sync) begin
          next_state = ON;
        end else if (timer == '0 && partitions_idle && table_empty) begin
          next_state = ISOLATE;
        end
      end
      ISOLATE: begin
        next_state = STOP_RESET;
        next_timer = TIMER_W'(STOP_RESET_CYCLES - 1);
      end
      STOP_RESET: begin
        if (timer == '0) begin
          next_state = OFF;
        end
      end
      default: begin
        next_state = OFF;
      end
    endcase
  end

  // state and registered controls, reset into OFF
  // the open control has a lead copy one cycle ahead, from which the strip copies load through a
  // band register. it rises in the last cycle of WAKE_INIT, so open_q still rises on entry to ON, and
  // it falls on entry to ISOLATE, so open_q falls one cycle later, on entry to STOP_RESET.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      timer <= '0;
      open_lead_q <= 1'b0;
      open_q <= 1'b0;
      reset_q <= 1'b1;
      run_q <= 1'b0;
      sleep_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end else begin
      state <= next_state;
      timer <= next_timer;
      open_lead_q <= next_state == ON || next_state == DRAIN || (next_state == WAKE_INIT && next_timer == '0);
      open_q <= open_lead_q;
      reset_q <= next_state == OFF || next_state == WAKE_CLOCK || next_state == STOP_RESET;
      run_q <= next_state != OFF;
      sleep_q <= next_state == DRAIN;
      acknowledge_q <= next_state == OFF || next_state == WAKE_CLOCK || next_state == WAKE_INIT;
    end
  end

  // the band copies act one cycle after these controls, so the acknowledge waits one cycle too and
  // still changes with the partition clocks and clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_port <= 1'b1;
    end else begin
      acknowledge_port <= acknowledge_q;
    end
  end

  // the bands apply test mode after their copies
  assign partition_open = open_q;
  assign partition_open_lead = open_lead_q;
  assign partition_reset = reset_q;
  assign partition_clock_run = run_q;
  assign partition_sleep = sleep_q;

  // test mode holds the acknowledge in the rail-on state
  assign sleep_acknowledge = !test_mode && acknowledge_port;

  assign rail_on = open_q;
  assign status = {state, good_sync, request_sync, sleep_acknowledge, test_mode || open_q};

endmodule
