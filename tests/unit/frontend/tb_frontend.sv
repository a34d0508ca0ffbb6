// Front end: delimiter found at several bit offsets, data packed with first and last tags
`timescale 1ns/1ps
module tb_frontend;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] serdes_word = '0;
  logic serdes_strobe = 1'b0;
  logic fe_valid;
  logic [63:0] fe_data;
  logic fe_first;
  logic fe_last;

  always #6.43 clk = !clk;

  usrx_frontend dut (
    .clk(clk),
    .rst_n(rst_n),
    .serdes_word(serdes_word),
    .serdes_strobe(serdes_strobe),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .fe_first(fe_first),
    .fe_last(fe_last)
  );

  // received words
  logic [63:0] got_data [$];
  logic got_first [$];
  logic got_last [$];

  always @(posedge clk) begin
    if (fe_valid) begin
      got_data.push_back(fe_data);
      got_first.push_back(fe_first);
      got_last.push_back(fe_last);
    end
  end

  int errors = 0;
  int checked = 0;

  // One burst: preamble words, then offset bits of preamble pattern, delimiter, payload bits to fill whole words.
  task automatic run_burst(input int offset, input int preamble_words, input int data_words);
    bit line [$];
    bit expected [$];
    int total_words;
    int expected_words;
    logic [63:0] word;

    for (int i = 0; i < preamble_words * 32 + offset; i++) begin
      line.push_back(((i % 2) == 0) ? 1'b1 : 1'b0);
    end
    for (int i = 31; i >= 0; i--) begin
      line.push_back(usrx_pkg::DELIMITER[i]);
    end
    while (line.size() % 32 != 0 || line.size() < (preamble_words + 1 + data_words) * 32) begin
      bit value;
      value = 1'($urandom);
      line.push_back(value);
      expected.push_back(value);
    end
    total_words = line.size() / 32;

    got_data.delete();
    got_first.delete();
    got_last.delete();
    for (int w = 0; w < total_words; w++) begin
      @(negedge clk);
      serdes_strobe = 1'b1;
      for (int b = 0; b < 32; b++) begin
        serdes_word[31-b] = line[32*w + b];
      end
    end
    @(negedge clk);
    serdes_strobe = 1'b0;
    serdes_word = $urandom;
    repeat (12) @(negedge clk);

    expected_words = (expected.size() + 63) / 64;
    if (got_data.size() != expected_words) begin
      $display("offset %0d: %0d words, expected %0d", offset, got_data.size(), expected_words);
      errors++;
      return;
    end
    for (int w = 0; w < expected_words; w++) begin
      for (int b = 0; b < 64; b++) begin
        word[63-b] = (64*w + b < expected.size()) ? expected[64*w + b] : 1'b0;
      end
      checked++;
      if (got_data[w] !== word || got_first[w] !== (w == 0) || got_last[w] !== (w == expected_words - 1)) begin
        $display("offset %0d word %0d: %h first %b last %b, expected %h", offset, w, got_data[w], got_first[w],
                 got_last[w], word);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // every offset, odd and even word counts
    for (int offset = 0; offset < 32; offset++) begin
      run_burst(offset, 2 + offset % 3, 9 + offset % 2);
    end

    // delimiter in the first word of the strobe
    run_burst(0, 0, 6);
    run_burst(5, 0, 7);

    if (errors == 0) begin
      $display("tb_frontend PASS (%0d words checked)", checked);
    end else begin
      $display("tb_frontend FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("tb_frontend FAIL (watchdog)");
    $finish;
  end

endmodule
