// DBRu CRC-8 check (x^8 + x^2 + x + 1, preset 0)
module usrx_parser_crc8 (
  input  logic [31:0] unit,
  output logic ok
);

  localparam logic [7:0] GENERATOR = 8'h07;

  function automatic logic [7:0][23:0] remainder_matrix();
    logic [7:0][23:0] matrix;
    logic [7:0] remainder;
    matrix = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      remainder = 8'd1;
      for (int step = 0; step < bit_index + 8; step++) begin
        remainder = {remainder[6:0], 1'b0} ^ (remainder[7] ? GENERATOR : 8'd0);
      end
      for (int j = 0; j < 8; j++) begin
        matrix[j][bit_index] = remainder[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [7:0][23:0] MATRIX = remainder_matrix();

  logic [7:0] crc;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(unit[31:8] & MATRIX[j]);
    end
  end

  assign ok = (crc == unit[7:0]);

endmodule
