module icf_way_pair
  import icf_pkg::*;
#(
  parameter bit GATHER = 1'b0
)
(
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the low row gathers
  input  logic scan_en,
  input  logic gather,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] read_enable,
  input  logic [DATA_ADDR_W-1:0] read_address,
  input  logic [1:0] write_enable,
  input  logic [DATA_ADDR_W-1:0] write_address,
  input  logic [DATA_WORD_W-1:0] write_data,
  input  logic [1:0] select_next,
  input  logic test_enable,
  input  logic test_access,
  input  logic test_write,
  input  logic [DATA_ADDR_W-1:0] test_address,
  output logic [DATA_WORD_W-1:0] pair_data
);

  logic pair_test_enable;
  logic pair_test_access;
  logic pair_test_write;
  logic [DATA_ADDR_W-1:0] pair_test_address;
  logic macro_test_enable;
  logic macro_test_access;
  logic macro_test_write;
  logic [DATA_ADDR_W-1:0] macro_test_address;
  logic [DATA_WORD_W-1:0] macro_write_data;
  logic [1:0][DATA_WORD_W-1:0] read_data;
  logic [1:0] select;

  // memory test controls, one register stage in the pair
  // the sequencer's registers cannot reach all eight pairs in one cycle, so the data macros run the test
  // one cycle behind the tag macros
  always_ff @(posedge clk) begin
    pair_test_enable <= test_enable;
    pair_test_access <= test_access;
    pair_test_write <= test_write;
    pair_test_address <= test_address;
  end

  // write data
  // the low row writes the first beat of the half, which each of its pairs holds in its own register in
  // the channel, because one register cannot reach the four channels along the outer edge in the write
  // cycle. The high row writes the fill input register directly. During the memory test both take the
  // background from the fill input register, so the low row's gathered copy is one cycle later, and its
  // macros take their test controls through a second register stage to match
  if (GATHER) begin : g_gather
    logic gather_enable;
    logic gather_clk;
    logic [DATA_WORD_W-1:0] gather_data;
    logic late_test_enable;
    logic late_test_access;
    logic late_test_write;
    logic [DATA_ADDR_W-1:0] late_test_address;

    assign gather_enable = gather | pair_test_enable;

    icf_clock_gate u_gather_gate (
      .clk(clk),
      .enable(gather_enable),
      .scan_enable(scan_en),
      .gated_clk(gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather_data <= write_data;
    end

    always_ff @(posedge clk) begin
      late_test_enable <= pair_test_enable;
      late_test_access <= pair_test_access;
      late_test_write <= pair_test_write;
      late_test_address <= pair_test_address;
    end

    assign macro_write_data = gather_data;
    assign macro_test_enable = late_test_enable;
    assign macro_test_access = late_test_access;
    assign macro_test_write = late_test_write;
    assign macro_test_address = late_test_address;
  end else begin : g_direct
    assign macro_write_data = write_data;
    assign macro_test_enable = pair_test_enable;
    assign macro_test_access = pair_test_access;
    assign macro_test_write = pair_test_write;
    assign macro_test_address = pair_test_address;
  end

  // macro a (MY, bit 0) and macro b (R0, bit 1) face each other across the channel
  icf_data_ram u_data_ram_a (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(macro_write_data),
    .test_enable(macro_test_enable),
    .test_access(macro_test_access),
    .test_write(macro_test_write),
    .test_address(macro_test_address),
    .read_data(read_data[0])
  );

  icf_data_ram u_data_ram_b (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(macro_write_data),
    .test_enable(macro_test_enable),
    .test_access(macro_test_access),
    .test_write(macro_test_write),
    .test_address(macro_test_address),
    .read_data(read_data[1])
  );

  // first level of the way select
  // each pair holds its own copy of the select register in its channel, because one register cannot drive
  // the 512 select gates of two rows in the cycle of the read. The memory test drives one select line at a
  // time and checks the data macros at the response register
  always_ff @(posedge clk) begin
    select <= select_next;
  end

  assign pair_data = ({DATA_WORD_W{select[0]}} & read_data[0]) | ({DATA_WORD_W{select[1]}} & read_data[1]);

endmodule
