module icf_mbist
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_bist_start,
  input  logic drained,
  input  logic response_mismatch,
  input  logic [TAG_MACROS-1:0][TAG_WORD_W-1:0] tag_read_data,
  output logic test_enable,
  output logic test_data_access,
  output logic test_tag_access,
  output logic test_write,
  output logic [DATA_ADDR_W-1:0] test_address,
  output logic test_bit,
  output logic [PAIRS-1:0] test_select,
  output logic test_capture,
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

  // the low row reads one cycle behind the high row, so each address is read once more than there are
  // select lines, and reads 1 to PAIRS find both rows on that address
  localparam int READS = PAIRS + 1;
  localparam int STEP_W = $clog2(READS + 1);
  localparam logic [STEP_W-1:0] LAST_READ = STEP_W'(READS - 1);
  localparam logic [STEP_W-1:0] WRITE_STEP = STEP_W'(READS);

  mode_t mode;
  mode_t mode_next;
  logic [DATA_ADDR_W-1:0] address;
  logic [DATA_ADDR_W-1:0] address_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] step_next;
  logic done_next;
  logic pair_element;
  logic descending;
  logic address_end;
  logic element_end;
  logic march_read;
  logic march_write;
  logic select_read;
  logic capture_delay;
  logic [1:0] expect_delay;
  logic check_tag;
  logic expect_bit;
  logic [TAG_MACROS-1:0] tag_mismatch;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign pair_element = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign march_read = (mode == MODE_MARCH) & (pair_element ? (step != WRITE_STEP) : (element == 3'd5));
  assign march_write = (mode == MODE_MARCH) & (pair_element ? (step == WRITE_STEP) : (element == 3'd0));
  assign address_end = pair_element ? (step == WRITE_STEP) : ((element == 3'd0) | (step == LAST_READ));

  always_comb begin
    mode_next = mode;
    address_next = address;
    element_next = element;
    step_next = '0;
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
        step_next = step + 1'b1;
        if (address_end) begin
          step_next = '0;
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
      step_next = '0;
      done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_INVALIDATE;
      address <= '0;
      element <= '0;
      step <= '0;
      ctl_bist_done <= 1'b0;
    end else begin
      mode <= mode_next;
      address <= address_next;
      element <= element_next;
      step <= step_next;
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

  // data macro check at the response register
  // read n of an address (n from 1 to PAIRS) drives way select line n-1 two cycles later, when both rows
  // show that address. The response register takes the selected word at the end of that cycle, and the
  // fetch port compares it against the background in the next
  assign select_read = march_read & (step != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_select <= '0;
      capture_delay <= 1'b0;
      test_capture <= 1'b0;
      test_check <= 1'b0;
      expect_delay <= '0;
      test_expect <= 1'b0;
    end else begin
      for (int line = 0; line < PAIRS; line++) begin
        test_select[line] <= select_read & (step == STEP_W'(line + 1));
      end
      capture_delay <= select_read;
      test_capture <= capture_delay;
      test_check <= test_capture;
      expect_delay <= {expect_delay[0], ~element[0]};
      test_expect <= expect_delay[1];
    end
  end

  // tag macros are checked the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_tag <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      check_tag <= march_read & (address < DATA_ADDR_W'(MACRO_SETS));
      expect_bit <= ~element[0];
    end
  end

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
    end else if (response_mismatch | (|tag_mismatch)) begin
      ctl_bist_fail <= 1'b1;
    end
  end

endmodule
