// Receive FIFO across unrelated clocks: order, overflow drop, and each side reset alone
`timescale 1ns/1ps
module tb_fifo;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_raw_n = 1'b0;
  logic rd_rst_raw_n = 1'b0;
  logic rd_clock_on = 1'b1;
  real rd_half = 4.3475;

  always #6.43 wr_clk = !wr_clk;

  always begin
    #(rd_half);
    if (rd_clock_on) begin
      rd_clk = !rd_clk;
    end
  end

  // reset synchronizers and cross-domain clears as in the partition
  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_alive;
  logic rd_alive;
  logic wr_clear;
  logic rd_clear;

  usrx_rst_sync u_rst_wr (.clk(wr_clk), .rst_n_in(wr_rst_raw_n), .test_mode(1'b0), .rst_n_out(wr_rst_n));
  usrx_rst_sync u_rst_rd (.clk(rd_clk), .rst_n_in(rd_rst_raw_n), .test_mode(1'b0), .rst_n_out(rd_rst_n));
  logic count_rst_raw_n = 1'b0;
  logic count_rst_n;
  usrx_rst_sync u_rst_count (.clk(wr_clk), .rst_n_in(count_rst_raw_n), .test_mode(1'b0), .rst_n_out(count_rst_n));
  usrx_sync2 #(.RESET_VALUE(1'b1)) u_sync_rd_down (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_rst_raw_n), .q(wr_alive));
  usrx_sync2 #(.RESET_VALUE(1'b1)) u_sync_wr_down (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_rst_raw_n), .q(rd_alive));

  assign rd_clear = !wr_alive;
  assign wr_clear = !rd_alive;

  logic wr_valid = 1'b0;
  logic [65:0] wr_data = '0;
  logic rd_valid;
  logic [65:0] rd_data;
  logic rd_pop;
  logic rd_overflow;
  int pop_percent = 100;

  // RX_FIFO_WORDS must match the depth of usrx_rx_fifo.
  localparam int RX_FIFO_WORDS = 64;
  localparam int LONG_BURSTS = 5;

  usrx_rx_fifo dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_clear(wr_clear),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .count_rst_n(count_rst_n),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(rd_clear),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop),
    .rd_overflow(rd_overflow)
  );

  // Words carry {burst, index}; the reader checks that each burst is a gap-free prefix in order.
  int errors = 0;
  int words_read = 0;
  int overflows = 0;
  int current_burst = -1;
  int next_index = 0;
  int complete_bursts = 0;
  int burst_length [int];

  always @(negedge rd_clk) begin
    rd_pop <= (($urandom % 100) < pop_percent);
  end

  always @(posedge rd_clk) begin
    if (rd_overflow) begin
      overflows++;
    end
    if (rd_valid && rd_pop && rd_rst_n) begin
      int burst;
      int index;
      burst = int'(rd_data[63:32]);
      index = int'(rd_data[31:0]);
      words_read++;
      if (rd_data[65]) begin
        if (index != 0 || burst <= current_burst) begin
          $display("bad burst start %0d.%0d after %0d", burst, index, current_burst);
          errors++;
        end
        current_burst = burst;
        next_index = 0;
      end else if (burst != current_burst || index != next_index) begin
        $display("word %0d.%0d out of order, expected %0d.%0d", burst, index, current_burst, next_index);
        errors++;
      end
      next_index = index + 1;
      if (rd_data[64] && burst_length.exists(burst) && index == burst_length[burst] - 1) begin
        complete_bursts++;
      end
    end
  end

  int burst_count = 0;

  task automatic send_burst(input int length);
    burst_length[burst_count] = length;
    for (int i = 0; i < length; i++) begin
      @(negedge wr_clk);
      wr_valid = 1'b1;
      wr_data = {(i == 0), (i == length - 1), 32'(burst_count), 32'(i)};
      @(negedge wr_clk);
      wr_valid = 1'b0;
    end
    repeat (6) @(negedge wr_clk);
    burst_count++;
  endtask

  task automatic expect_complete(input int count, input string what);
    if (complete_bursts != count) begin
      $display("%s: %0d complete bursts, expected %0d", what, complete_bursts, count);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge wr_clk);
    wr_rst_raw_n = 1'b1;
    rd_rst_raw_n = 1'b1;
    count_rst_raw_n = 1'b1;
    repeat (10) @(negedge wr_clk);

    // fast reader, some pop gaps: nothing lost
    pop_percent = 60;
    for (int i = 0; i < 20; i++) begin
      send_burst(5 + i);
    end
    repeat (40) @(negedge wr_clk);
    expect_complete(20, "fast reader");

    // slow reader: every long burst overflows once and is cut
    // The slow reader takes about three words for every four written, so a burst of five FIFO depths
    // overflows the FIFO even when it starts empty.
    rd_half = 17.1;
    pop_percent = 100;
    for (int i = 0; i < LONG_BURSTS; i++) begin
      send_burst(5 * RX_FIFO_WORDS);
    end
    repeat (200) @(negedge wr_clk);
    if (overflows != LONG_BURSTS) begin
      $display("slow reader: %0d overflow events, expected %0d", overflows, LONG_BURSTS);
      errors++;
    end
    rd_half = 4.3475;
    repeat (20) @(negedge wr_clk);
    complete_bursts = 0;
    send_burst(12);
    repeat (30) @(negedge wr_clk);
    expect_complete(1, "after overflow");

    // write side reset in mid-burst while the reader runs
    complete_bursts = 0;
    fork
      send_burst(30);
      begin
        repeat (25) @(negedge wr_clk);
        wr_rst_raw_n = 1'b0;
        repeat (6) @(negedge wr_clk);
        wr_rst_raw_n = 1'b1;
      end
    join
    repeat (20) @(negedge wr_clk);
    send_burst(10);
    send_burst(11);
    repeat (30) @(negedge wr_clk);
    expect_complete(2, "write side reset");

    // read side reset in mid-burst while the writer runs
    complete_bursts = 0;
    fork
      send_burst(30);
      begin
        repeat (25) @(negedge wr_clk);
        rd_rst_raw_n = 1'b0;
        repeat (6) @(negedge wr_clk);
        rd_rst_raw_n = 1'b1;
      end
    join
    repeat (20) @(negedge wr_clk);
    current_burst = -1;
    send_burst(10);
    send_burst(11);
    repeat (30) @(negedge wr_clk);
    expect_complete(2, "read side reset");

    // write side reset while the read clock is stopped, so the reader never sees it
    complete_bursts = 0;
    send_burst(7);
    repeat (20) @(negedge wr_clk);
    rd_clock_on = 1'b0;
    repeat (3) @(negedge wr_clk);
    wr_rst_raw_n = 1'b0;
    repeat (6) @(negedge wr_clk);
    wr_rst_raw_n = 1'b1;
    repeat (20) @(negedge wr_clk);
    rd_clock_on = 1'b1;
    repeat (10) @(negedge wr_clk);
    send_burst(9);
    repeat (30) @(negedge wr_clk);
    expect_complete(2, "reset with the read clock stopped");

    // read side reset with no traffic
    complete_bursts = 0;
    rd_rst_raw_n = 1'b0;
    repeat (6) @(negedge wr_clk);
    rd_rst_raw_n = 1'b1;
    repeat (10) @(negedge wr_clk);
    current_burst = -1;
    send_burst(8);
    repeat (30) @(negedge wr_clk);
    expect_complete(1, "read side reset, idle");

    if (errors == 0 && words_read > 300) begin
      $display("tb_fifo PASS (%0d words read, %0d overflow events)", words_read, overflows);
    end else begin
      $display("tb_fifo FAIL (%0d errors, %0d words read)", errors, words_read);
    end
    $finish;
  end

  initial begin
    #500us;
    $display("tb_fifo FAIL (watchdog)");
    $finish;
  end

endmodule
