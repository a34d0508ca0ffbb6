// XGTC header error check, checked only and never corrected
module usrx_parser_hec #(
  parameter int DATA_BITS = 51
) (
  input  logic [DATA_BITS+12:0] field,
  output logic ok
);

  localparam logic [11:0] GENERATOR = 12'h539;

  // Column j of the remainder matrix lists the data bits that feed remainder bit j.
  function automatic logic [11:0][DATA_BITS-1:0] remainder_matrix();
    logic [11:0][DATA_BITS-1:0] matrix;
    logic [11:0] remainder;
    matrix = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      remainder = 12'd1;
      for (int step = 0; step < bit_index + 12; step++) begin
        remainder = {remainder[10:0], 1'b0} ^ (remainder[11] ? GENERATOR : 12'd0);
      end
      for (int j = 0; j < 12; j++) begin
        matrix[j][bit_index] = remainder[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [11:0][DATA_BITS-1:0] MATRIX = remainder_matrix();

  logic [DATA_BITS-1:0] data;
  logic [11:0] remainder;
  logic [11:0] check;
  logic parity_error;

  assign data = field[DATA_BITS+12:13];
  assign check = field[12:1];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      remainder[j] = ^(data & MATRIX[j]);
    end
  end

  assign parity_error = ^field;
  assign ok = (remainder == check) && !parity_error;

endmodule
