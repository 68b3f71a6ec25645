module icf_mbist
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_bist_start,
  input  logic drained,
  input  logic [ROWS*ROW_PAIRS-1:0] data_mismatch,
  input  logic [TAG_MACROS-1:0][TAG_WORD_W-1:0] tag_read_data,
  output logic test_enable,
  output logic test_data_access,
  output logic test_tag_access,
  output logic test_write,
  output logic [DATA_ADDR_W-1:0] test_address,
  output logic test_bit,
  output logic test_check,
  output logic test_expect,
  output logic test_data_one,
  output logic test_data_zero,
  output logic run_next,
  output logic reserve_allowed,
  output logic ctl_bist_done,
  output logic ctl_bist_fail
);

  typedef enum logic [2:0] {
    MODE_INVALIDATE,
    MODE_RUN,
    MODE_DRAIN,
    MODE_MARCH,
    MODE_TEST_INVALIDATE
  } mode_t;

  localparam logic [DATA_ADDR_W-1:0] LAST_ADDRESS = '1;
  localparam logic [DATA_ADDR_W-1:0] LAST_TAG_ADDRESS = DATA_ADDR_W'(MACRO_SETS - 1);

  mode_t mode;
  mode_t mode_next;
  logic [DATA_ADDR_W-1:0] address;
  logic [DATA_ADDR_W-1:0] address_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic phase;
  logic phase_next;
  logic done_next;
  logic pair_element;
  logic descending;
  logic element_end;
  logic march_read;
  logic march_write;
  logic check_data;
  logic check_tag;
  logic expect_bit;
  logic [TAG_MACROS-1:0] tag_mismatch;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign pair_element = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign march_read = (mode == MODE_MARCH) & (pair_element ? ~phase : (element == 3'd5));
  assign march_write = (mode == MODE_MARCH) & (pair_element ? phase : (element == 3'd0));

  always_comb begin
    mode_next = mode;
    address_next = address;
    element_next = element;
    phase_next = 1'b0;
    done_next = ctl_bist_done;
    case (mode)
      MODE_INVALIDATE, MODE_TEST_INVALIDATE: begin
        address_next = address + 1'b1;
        if (address == LAST_TAG_ADDRESS) begin
          mode_next = MODE_RUN;
          address_next = '0;
          done_next = mode == MODE_TEST_INVALIDATE;
        end
      end
      MODE_DRAIN: begin
        if (drained) begin
          mode_next = MODE_MARCH;
        end
      end
      MODE_MARCH: begin
        phase_next = pair_element & ~phase;
        if (~phase_next) begin
          address_next = descending ? address - 1'b1 : address + 1'b1;
          if (element_end) begin
            element_next = element + 1'b1;
            address_next = ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : '0;
            if (element == 3'd5) begin
              mode_next = MODE_TEST_INVALIDATE;
              element_next = '0;
            end
          end
        end
      end
      default: begin
      end
    endcase
    // a start pulse restarts the test from any mode
    if (ctl_bist_start) begin
      mode_next = MODE_DRAIN;
      address_next = '0;
      element_next = '0;
      phase_next = 1'b0;
      done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_INVALIDATE;
      address <= '0;
      element <= '0;
      phase <= 1'b0;
      ctl_bist_done <= 1'b0;
    end else begin
      mode <= mode_next;
      address <= address_next;
      element <= element_next;
      phase <= phase_next;
      ctl_bist_done <= done_next;
    end
  end

  assign run_next = mode_next == MODE_RUN;
  assign reserve_allowed = mode == MODE_RUN;

  // macro access, tag invalidation writes zero words
  assign test_enable = (mode == MODE_INVALIDATE) | (mode == MODE_TEST_INVALIDATE) | (mode == MODE_MARCH);
  assign test_data_access = march_read | march_write;
  assign test_tag_access = ((march_read | march_write) & (address < DATA_ADDR_W'(MACRO_SETS))) | (mode == MODE_INVALIDATE) | (mode == MODE_TEST_INVALIDATE);
  assign test_write = march_write | (mode == MODE_INVALIDATE) | (mode == MODE_TEST_INVALIDATE);
  assign test_address = address;
  assign test_bit = march_write & element[0];

  // data macro background
  // the fill input register holds the element's solid background through the march, one cycle after the
  // state that writes it, as the way pairs' registered controls expect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_data_one <= 1'b0;
      test_data_zero <= 1'b0;
    end else begin
      test_data_one <= (mode_next == MODE_MARCH) & element_next[0];
      test_data_zero <= (mode_next == MODE_MARCH) & ~element_next[0];
    end
  end

  // read data is checked the cycle after the read
  // the way pairs register these controls once more and compare the data macros there, so their result
  // comes two cycles later than the tags'. The last data result still sets ctl_bist_fail long before the
  // test invalidation ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data <= 1'b0;
      check_tag <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      check_data <= march_read;
      check_tag <= march_read & (address < DATA_ADDR_W'(MACRO_SETS));
      expect_bit <= ~element[0];
    end
  end

  assign test_check = check_data;
  assign test_expect = expect_bit;

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < TAG_MACROS; macro++) begin
      tag_mismatch[macro] <= check_tag & (expect_bit ? ~&tag_read_data[macro] : |tag_read_data[macro]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bist_fail <= 1'b0;
    end else if (ctl_bist_start) begin
      ctl_bist_fail <= 1'b0;
    end else if ((|data_mismatch) | (|tag_mismatch)) begin
      ctl_bist_fail <= 1'b1;
    end
  end

endmodule
