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
  output logic [BANKS-1:0] data_read_enable,
  output logic [DATA_ADDR_W-1:0] data_read_address,
  input  logic [DATA_MACROS-1:0][DATA_WORD_W-1:0] data_read_data,
  output logic compare_valid,
  output logic [LINE_W-1:0] compare_line,
  output logic select_valid,
  output logic [LINE_W-1:0] select_line,
  output logic select_hit,
  output logic [WAYS-1:0] select_hit_way,
  output logic select_retry,
  output logic [HALF_W-1:0] select_data,
  output logic parity_error
);

  logic [SET_W-1:0] request_set;
  logic [SET_W-1:0] compare_set;
  logic compare_half;
  logic [WAYS-1:0] tag_collision;
  logic compare_clk;
  logic [WAYS-1:0][TAG_WORD_W-1:0] way_word;
  logic [WAYS-1:0] tag_equal;
  logic [WAYS-1:0] parity_fail;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] hit;
  logic [PAIRS-1:0] hit_pair;
  logic retry;
  logic parity_seen;
  logic [PAIRS-1:0] select_pair;
  logic select_clk;

  assign request_set = request_line[SET_W-1:0];
  assign compare_set = compare_line[SET_W-1:0];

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

  // cycle 2: compare, parity and data read
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    if (BANKS == 1) begin : g_one_bank
      assign way_word[way] = tag_read_data[way];
    end else begin : g_two_banks
      assign way_word[way] = compare_set[SET_W-1] ? tag_read_data[way * BANKS + 1] : tag_read_data[way * BANKS];
    end

    assign tag_equal[way] = way_word[way][TAG_W-1:0] == compare_line[LINE_W-1:SET_W];

    always_comb begin
      parity_fail[way] = 1'b0;
      for (int byte_index = 0; byte_index < 5; byte_index++) begin
        parity_fail[way] |= ^way_word[way][8*byte_index +: 8] ^ way_word[way][TAG_PARITY_LSB + byte_index];
      end
    end

    assign match[way] = tag_equal[way] & way_word[way][TAG_VALID_BIT] & ~parity_fail[way] & ~reserved_way[way];
    assign hit[way] = compare_valid & match[way] & ~tag_collision[way] & ~data_write_way[way];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pair
      assign hit_pair[way * BANKS + bank] = hit[way] & ((compare_set >> TAG_ADDR_W) == bank);
    end
  end

  // a collision that ends as a miss reserves nothing
  assign retry = compare_valid & ((|tag_collision) | (|(match & data_write_way)));
  assign parity_seen = compare_valid & (|(parity_fail & ~tag_collision));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_data_enable
    assign data_read_enable[bank] = compare_valid & ((compare_set >> TAG_ADDR_W) == bank);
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
    select_pair <= hit_pair;
    select_retry <= retry;
  end

  icf_clock_gate u_select_gate (
    .clk(clk),
    .enable(compare_valid),
    .scan_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_line <= compare_line;
  end

  // cycle 3: way select
  assign select_hit = |select_pair;

  for (genvar way = 0; way < WAYS; way++) begin : g_hit_way
    assign select_hit_way[way] = |select_pair[way * BANKS +: BANKS];
  end

  always_comb begin
    select_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      select_data |= {HALF_W{select_pair[pair]}} & {data_read_data[2 * pair + 1], data_read_data[2 * pair]};
    end
  end

endmodule
