module icf_tag_ram
  import icf_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [TAG_ADDR_W-1:0] read_address,
  input  logic write_enable,
  input  logic [TAG_ADDR_W-1:0] write_address,
  input  logic [TAG_WORD_W-1:0] write_data,
  input  logic test_enable,
  input  logic test_access,
  input  logic test_write,
  input  logic [TAG_ADDR_W-1:0] test_address,
  input  logic test_bit,
  output logic [TAG_WORD_W-1:0] read_data
);

  logic chip_enable;
  logic write_select;
  logic [TAG_ADDR_W-1:0] address;
  logic [TAG_WORD_W-1:0] data;

  // fill write wins over the lookup read
  assign chip_enable = test_enable ? test_access : (read_enable | write_enable);
  assign write_select = test_enable ? test_write : write_enable;
  assign address = test_enable ? test_address : (write_enable ? write_address : read_address);
  assign data = test_enable ? {TAG_WORD_W{test_bit}} : write_data;

  fakeram_32x46 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_select),
    .wd_in(data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
