module icf_tag_lookup
  import icf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_valid,
  input  logic [LINE_W-1:0] request_line,
  input  logic request_half,
  output logic [BANKS-1:0] tag_read_enable,
  output logic [TAG_ADDR_W-1:0] tag_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // the zero fields of the tag word are only tested by the memory test
  input  logic [TAG_MACROS-1:0][TAG_WORD_W-1:0] tag_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WAYS-1:0] tag_write_way,
  input  logic [WAYS-1:0] data_write_way,
  input  logic [WAYS-1:0] reserved_way,
  input  logic [PAIRS-1:0] test_select,
  output logic [BANKS-1:0] data_read_enable,
  output logic [DATA_ADDR_W-1:0] data_read_address,
  output logic compare_valid,
  output logic [LINE_W-1:0] compare_line,
  output logic select_valid,
  output logic [LINE_W-1:0] select_line,
  output logic select_hit,
  output logic [WAYS-1:0] select_hit_way,
  output logic [PAIRS-1:0] select_way_bank_next,
  output logic select_retry,
  output logic parity_error
);

  // tag word bits outside the tag and the valid bit
  localparam logic [TAG_PARITY_LSB-1:0] LOOSE_BITS = ~((TAG_PARITY_LSB)'(1) << TAG_VALID_BIT) & ~(((TAG_PARITY_LSB)'(1) << TAG_W) - 1'b1);

  logic [SET_W-1:0] request_set;
  logic [SET_W-1:0] compare_set;
  logic compare_half;
  logic [TAG_W-1:0] compare_tag;
  logic [BANKS-1:0] compare_bank;
  logic [WAYS-1:0] tag_collision;
  logic compare_clk;
  logic [TAG_PARITY_LSB-1:0] line_word;
  logic [4:0] line_check;
  logic [WAYS-1:0][TAG_WORD_W-1:0] way_word;
  logic [WAYS-1:0][4:0] way_check;
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0] way_open;
  logic [WAYS-1:0] way_enable;
  logic [PAIRS-1:0] way_bank_enable;
  logic [PAIRS-1:0] hit_way_bank;
  logic [WAYS-1:0] lost;
  logic [WAYS-1:0][4:0] byte_fail;
  logic parity_seen;
  logic [WAYS-1:0] select_lost;
  logic [PAIRS-1:0] select_way_bank;
  logic select_collision;
  logic select_clk;

  assign request_set = request_line[SET_W-1:0];
  assign compare_set = compare_line[SET_W-1:0];
  assign compare_tag = compare_line[LINE_W-1:SET_W];

  // cycle 1: tag read
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tag_enable
    assign tag_read_enable[bank] = request_valid & ((request_set >> TAG_ADDR_W) == bank);
  end
  assign tag_read_address = request_set[TAG_ADDR_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= request_valid;
    end
  end

  // a tag write takes the macro away from this lookup
  always_ff @(posedge clk) begin
    tag_collision <= tag_write_way;
  end

  icf_clock_gate u_compare_gate (
    .clk(clk),
    .enable(request_valid),
    .scan_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_line <= request_line;
    compare_half <= request_half;
  end

  // cycle 2: masks from registers, ready before the tag words
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_compare_bank
    assign compare_bank[bank] = (compare_set >> TAG_ADDR_W) == bank;
  end

  assign way_open = {WAYS{compare_valid}} & ~tag_collision;
  assign way_enable = way_open & ~reserved_way & ~data_write_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign way_bank_enable[way * BANKS + bank] = way_enable[way] & compare_bank[bank];
    end
  end

  // check bits a matching word must hold, from the word a fill writes for this line
  always_comb begin
    line_word = '0;
    line_word[TAG_W-1:0] = compare_tag;
    line_word[TAG_VALID_BIT] = 1'b1;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      line_check[byte_index] = ^line_word[8*byte_index +: 8];
    end
  end

  // cycle 2: tag compare
  // with the tag equal and the valid bit set, a byte's parity depends only on its loose bits, so the
  // parity check of a matching word is a compare of its parity bits against the line's
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    if (BANKS == 1) begin : g_one_bank
      assign way_word[way] = tag_read_data[way];
    end else begin : g_two_banks
      assign way_word[way] = compare_set[SET_W-1] ? tag_read_data[way * BANKS + 1] : tag_read_data[way * BANKS];
    end

    for (genvar byte_index = 0; byte_index < 5; byte_index++) begin : g_byte
      assign way_check[way][byte_index] = way_word[way][TAG_PARITY_LSB + byte_index] ^ (^(way_word[way][8*byte_index +: 8] & LOOSE_BITS[8*byte_index +: 8]));
      assign byte_fail[way][byte_index] = ^way_word[way][8*byte_index +: 8] ^ way_word[way][TAG_PARITY_LSB + byte_index];
    end

    assign tag_match[way] = (way_word[way][TAG_W-1:0] == compare_tag) & way_word[way][TAG_VALID_BIT] & (way_check[way] == line_check);

    // a match in a way whose data macros are written now loses its data read
    assign lost[way] = tag_match[way] & compare_valid & ~reserved_way[way] & data_write_way[way];
  end

  for (genvar index = 0; index < PAIRS; index++) begin : g_hit
    assign hit_way_bank[index] = tag_match[index / BANKS] & way_bank_enable[index];
  end

  // parity event, apart from the hit
  always_comb begin
    parity_seen = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      parity_seen |= way_open[way] & (|byte_fail[way]);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_data_enable
    assign data_read_enable[bank] = compare_valid & compare_bank[bank];
  end
  assign data_read_address = {compare_set[TAG_ADDR_W-1:0], compare_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      select_valid <= compare_valid;
      parity_error <= parity_seen;
    end
  end

  always_ff @(posedge clk) begin
    select_way_bank <= hit_way_bank;
    select_lost <= lost;
    select_collision <= compare_valid & (|tag_collision);
  end

  // the way pairs register their own copies of the select, which the memory test drives with no lookup
  // in flight
  assign select_way_bank_next = hit_way_bank | test_select;

  icf_clock_gate u_select_gate (
    .clk(clk),
    .enable(compare_valid),
    .scan_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_line <= compare_line;
  end

  // cycle 3: hit and retry
  // a collision that ends as a miss reserves nothing
  assign select_hit = |select_way_bank;
  assign select_retry = select_collision | (|select_lost);

  for (genvar way = 0; way < WAYS; way++) begin : g_hit_way
    assign select_hit_way[way] = |select_way_bank[way * BANKS +: BANKS];
  end

endmodule
