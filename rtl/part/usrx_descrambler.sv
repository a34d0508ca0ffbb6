// Upstream descrambler, x^58 + x^39 + 1, 64 bits a cycle, loaded with the burst preset
module usrx_descrambler (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [57:0] preset,
  input  logic step,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  logic [57:0] state;
  logic [63:0] key;
  logic [57:0] state_next;

  // 64 serial steps unrolled, first bit at [63]
  always_comb begin
    logic [57:0] shift;
    shift = state;
    for (int i = 63; i >= 0; i--) begin
      key[i] = shift[57];
      shift = {shift[56:0], shift[57] ^ shift[38]};
    end
    state_next = shift;
  end

  assign data_out = data_in ^ key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= preset;
    end else if (step) begin
      state <= state_next;
    end
  end

endmodule
