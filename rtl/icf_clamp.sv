module icf_clamp #(
  parameter int WIDTH = 1,
  parameter bit IDLE = 1'b0
) (
  input  logic [WIDTH-1:0] enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // kit cells are instantiated so that every clamped bit stays one gate on the always-on side.
  // each bit has an enable of its own, so that groups of bits can take separate copies of it.
  if (IDLE == 1'b0) begin : gen_and
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      AND2x2_ASAP7_75t_R u_cell (
        .A(d[i]),
        .B(enable[i]),
        .Y(q[i])
      );
    end
  end else begin : gen_or
    logic [WIDTH-1:0] hold;

    assign hold = ~enable;

    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      OR2x2_ASAP7_75t_R u_cell (
        .A(d[i]),
        .B(hold[i]),
        .Y(q[i])
      );
    end
  end

endmodule
