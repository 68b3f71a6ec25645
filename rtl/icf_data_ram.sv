module icf_data_ram
  import icf_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [DATA_ADDR_W-1:0] read_address,
  input  logic write_enable,
  input  logic [DATA_ADDR_W-1:0] write_address,
  input  logic [DATA_WORD_W-1:0] write_data,
  input  logic test_enable,
  input  logic test_access,
  input  logic test_write,
  input  logic [DATA_ADDR_W-1:0] test_address,
  output logic [DATA_WORD_W-1:0] read_data
);

  logic chip_enable;
  logic write_select;
  logic [DATA_ADDR_W-1:0] address;

  // fill write wins over the lookup read
  // the memory test writes its solid backgrounds through the fill's own write data registers, so the
  // write data needs no test multiplexer here
  assign chip_enable = test_enable ? test_access : (read_enable | write_enable);
  assign write_select = test_enable ? test_write : write_enable;
  assign address = test_enable ? test_address : (write_enable ? write_address : read_address);

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_select),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
