module check_texture (
  input  logic         clk,
  input  logic         enable,
  output logic         tex_in_valid,
  output logic [511:0] tex_in_data,
  input  logic         tex_out_valid,
  input  logic [511:0] tex_out_data,
  output int           words
);
  import check_pkg::*;

  int edges;
  logic [1:0] sent_valid;
  logic [1:0][511:0] sent_data;

  initial begin
    tex_in_valid = 1'b0;
    tex_in_data = '0;
    sent_valid = '0;
    sent_data = '0;
    words = 0;
    edges = 0;
  end

  // the output follows the input by exactly two edges, through any reset
  always @(posedge clk) begin
    edges++;
    if (edges > 2) begin
      if (tex_out_valid !== sent_valid[1]) begin
        fail($sformatf("texture: valid %b, %b expected", tex_out_valid, sent_valid[1]));
      end else if (sent_valid[1] && tex_out_data !== sent_data[1]) begin
        fail("texture: data differ from the word sent two cycles before");
      end else if (sent_valid[1]) begin
        words++;
      end
    end
    sent_valid <= {sent_valid[0], tex_in_valid};
    sent_data <= {sent_data[0], tex_in_data};
  end

  always @(negedge clk) begin
    tex_in_valid <= enable && $urandom_range(0, 2) != 0;
    for (int word = 0; word < 16; word++) begin
      tex_in_data[32*word +: 32] <= $urandom;
    end
  end

endmodule
