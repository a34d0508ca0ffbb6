// Descrambler: 64-bit step against a bit-serial reference of x^58 + x^39 + 1
`timescale 1ns/1ps
module tb_descrambler;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load = 1'b0;
  logic [57:0] preset = '0;
  logic step = 1'b0;
  logic [63:0] data_in = '0;
  logic [63:0] data_out;

  always #4 clk = !clk;

  usrx_descrambler dut (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .preset(preset),
    .step(step),
    .data_in(data_in),
    .data_out(data_out)
  );

  logic [57:0] reference;
  int errors = 0;
  int checked = 0;

  // one word through the serial scrambler, first bit at [63]
  function automatic logic [63:0] serial_word(input logic [63:0] value);
    logic [63:0] result;
    for (int i = 63; i >= 0; i--) begin
      result[i] = value[i] ^ reference[57];
      reference = {reference[56:0], reference[57] ^ reference[38]};
    end
    return result;
  endfunction

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int burst = 0; burst < 20; burst++) begin
      @(negedge clk);
      preset = {$urandom, $urandom};
      if (burst == 0) begin
        preset = {10'h155, 14'h0ABC, 14'h1234, 8'h5A, 12'h987};
      end
      load = 1'b1;
      reference = preset;
      @(negedge clk);
      load = 1'b0;
      for (int word = 0; word < 40; word++) begin
        logic [63:0] plain;
        logic [63:0] line;
        plain = {$urandom, $urandom};
        line = serial_word(plain);
        data_in = line;
        step = ($urandom % 4) != 0;
        #1;
        checked++;
        if (data_out !== plain) begin
          errors++;
          if (errors < 5) begin
            $display("burst %0d word %0d: %h expected %h", burst, word, data_out, plain);
          end
        end
        if (step) begin
          @(negedge clk);
        end else begin
          // hold: the same word must still come out after a cycle without a step
          @(negedge clk);
          #1;
          if (data_out !== plain) begin
            errors++;
          end
          step = 1'b1;
          @(negedge clk);
        end
        step = 1'b0;
      end
    end
    if (errors == 0) begin
      $display("tb_descrambler PASS (%0d words checked)", checked);
    end else begin
      $display("tb_descrambler FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
