module icf_fill_writer
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [1:0] fill_beat,
  input  logic [BEAT_W-1:0] fill_data,
  input  logic test_data_one,
  input  logic test_data_zero,
  input  logic [SLOTS-1:0][LINE_W-1:0] slot_line,
  input  logic [SLOTS-1:0][WAYS-1:0] slot_way,
  input  logic [SLOTS-1:0] slot_sent,
  output logic [WAYS-1:0] data_write_way,
  output logic [PAIRS-1:0] data_write_enable,
  output logic [DATA_ADDR_W-1:0] data_write_address,
  output logic data_gather,
  output logic [DATA_WORD_W-1:0] data_write_beat,
  output logic [WAYS-1:0] tag_write_way,
  output logic [TAG_MACROS-1:0] tag_write_enable,
  output logic [TAG_ADDR_W-1:0] tag_write_address,
  output logic [TAG_WORD_W-1:0] tag_write_word,
  output logic [SLOTS-1:0] slot_free
);

  logic beat_valid;
  logic [LINE_W-1:0] beat_line;
  logic [1:0] beat_number;
  logic [BEAT_W-1:0] beat_data;
  logic [SLOTS-1:0] match;
  logic [BANKS-1:0] beat_bank;
  logic [PAIRS-1:0] match_macro;
  logic [TAG_WORD_W-1:0] line_word;
  logic gather;
  logic gather_clk;
  logic [SLOTS-1:0] gather_slot;
  logic [PAIRS-1:0] gather_macro;
  logic [WAYS-1:0] gather_way;
  logic [TAG_ADDR_W-1:0] gather_set;
  logic [TAG_WORD_W-1:0] gather_word;
  logic write_half;
  logic write_tag;

  // fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  // line, beat and data load every cycle and beat_valid qualifies them, because fill_valid arrives too
  // late for a clock gate's enable. During the memory test the data takes the march background, which
  // both macro rows then write from here or from their gathered copy
  always_ff @(posedge clk) begin
    beat_line <= fill_line;
    beat_number <= fill_beat;
    beat_data <= (fill_data | {BEAT_W{test_data_one}}) & ~{BEAT_W{test_data_zero}};
  end

  // slot of the line, and the way and bank it writes
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_beat_bank
    assign beat_bank[bank] = (beat_line[SET_W-1:0] >> TAG_ADDR_W) == bank;
  end

  always_comb begin
    match_macro = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = slot_sent[slot] & (slot_line[slot] == beat_line);
      for (int way = 0; way < WAYS; way++) begin
        match_macro[way * BANKS +: BANKS] |= {BANKS{match[slot] & slot_way[slot][way]}} & beat_bank;
      end
    end
  end

  // tag word with valid set and even parity per byte
  always_comb begin
    line_word = '0;
    line_word[TAG_W-1:0] = beat_line[LINE_W-1:SET_W];
    line_word[TAG_VALID_BIT] = 1'b1;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      line_word[TAG_PARITY_LSB + byte_index] = ^line_word[8*byte_index +: 8];
    end
  end

  // first beat of each half waits one cycle for its partner
  // the low row's way pairs hold their own copies of its data, loaded with data_gather
  assign gather = beat_valid & ~beat_number[0];

  icf_clock_gate u_gather_gate (
    .clk(clk),
    .enable(gather),
    .scan_enable(scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_slot <= match;
    gather_macro <= match_macro;
    gather_set <= beat_line[TAG_ADDR_W-1:0];
    gather_word <= line_word;
  end

  // half line write, with the tag on the second half
  // the macro enables come straight from the gathered one-hot macro vector
  assign write_half = beat_valid & beat_number[0];
  assign write_tag = write_half & beat_number[1];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign gather_way[way] = |gather_macro[way * BANKS +: BANKS];
  end

  assign data_write_enable = {PAIRS{write_half}} & gather_macro;
  assign tag_write_enable = {TAG_MACROS{write_tag}} & gather_macro;
  assign data_write_way = {WAYS{write_half}} & gather_way;
  assign tag_write_way = {WAYS{write_tag}} & gather_way;
  assign slot_free = {SLOTS{write_tag}} & gather_slot;

  assign data_write_address = {gather_set, beat_number[1]};
  assign data_gather = gather;
  assign data_write_beat = beat_data;
  assign tag_write_address = gather_set;
  assign tag_write_word = gather_word;

endmodule
