module hmg_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~enable;

  // kit cells, so that synthesis keeps one always-on gate per bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    sg13g2_and2_1 u_and (
      .A(data_in[bit_index]),
      .B(pass),
      .X(data_out[bit_index])
    );
  end

endmodule
