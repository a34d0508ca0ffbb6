// Unit testbench of grant distribution, upstream time and the pclk stop handshake
`timescale 1ns / 1ps

module tb_grant;

  localparam real PERIOD = 8.695;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] rx_rst_n = '1;

  always #(PERIOD / 2.0) core_clk = !core_clk;
  always #10 reg_clk = !reg_clk;

  logic grant_valid = 1'b0;
  logic [63:0] grant_data = '0;
  logic grant_ready;

  logic core_rst_n;
  logic reg_rst_n_sync;
  logic [3:0] pair_down;
  logic pclk0;
  logic pclk1;
  logic pclk2;
  logic pclk3;
  logic [3:0] soft_reset = '0;
  logic [3:0] stop_enable = '0;
  logic [3:0] wake;
  logic [3:0] in_stop_ack;
  logic [3:0] part_quiet = '1;
  logic [3:0] scan_done = '0;
  logic [3:0] stop_req;
  logic [3:0] soft_rst;
  logic [3:0] part_mask;
  logic [3:0] part_ready;
  logic [3:0] scan_req;
  logic [3:0] clock_on;
  logic [3:0] fwd_valid;
  logic [63:0] fwd_data;
  logic [3:0][14:0] up_time;
  logic [3:0] dropped;
  logic forwarded;

  usrx_clk_rst u_clkrst (
    .core_clk(core_clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(rst_n), .rx_rst_n(rx_rst_n),
    .test_mode(1'b0), .core_rst_n(core_rst_n), .reg_rst_n_sync(reg_rst_n_sync), .pair_down(pair_down),
    .pclk0(pclk0), .pclk1(pclk1), .pclk2(pclk2), .pclk3(pclk3),
    .soft_reset(soft_reset), .stop_enable(stop_enable), .wake(wake), .stop_ack(in_stop_ack),
    .part_quiet(part_quiet), .scan_done(scan_done), .stop_req(stop_req), .soft_rst(soft_rst),
    .part_mask(part_mask), .part_ready(part_ready), .scan_req(scan_req), .clock_on(clock_on)
  );

  usrx_grant_dist u_grant (
    .clk(core_clk), .rst_n(core_rst_n),
    .grant_valid(grant_valid), .grant_data(grant_data), .grant_ready(grant_ready),
    .pair_down(pair_down), .part_in_reset(part_mask), .part_ready(part_ready), .wake(wake),
    .fwd_valid(fwd_valid), .fwd_data(fwd_data), .up_time(up_time), .dropped(dropped), .forwarded(forwarded)
  );

  int errors = 0;
  int seed = 1;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endtask

  // partition models: stop_ack from a registered stop_req when no grant came lately
  logic [3:0] pclk;
  logic [3:0] stop_ack;
  int received [4];
  logic [63:0] last_grant [4];
  int pclk_edges [4];

  assign pclk = {pclk3, pclk2, pclk1, pclk0};

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic stop_req_q;
    logic grant_q;
    int quiet;

    always @(posedge pclk[p] or negedge rst_n) begin
      if (!rst_n) begin
        stop_req_q <= 1'b0;
        grant_q <= 1'b0;
        stop_ack[p] <= 1'b0;
        quiet = 0;
      end else begin
        pclk_edges[p]++;
        stop_req_q <= stop_req[p];
        grant_q <= fwd_valid[p];
        if (fwd_valid[p]) begin
          received[p]++;
          last_grant[p] = fwd_data;
          quiet = 0;
        end else if (quiet < 100) begin
          quiet++;
        end
        stop_ack[p] <= stop_req_q && !grant_q && quiet > 8;
        if (fwd_valid[p] && stop_ack[p]) begin
          fail($sformatf("grant reached partition %0d while it acknowledged a stop", p));
        end
      end
    end

    // reset return stand-in
    always @(posedge core_clk) begin
      scan_done[p] <= scan_req[p] && !scan_done[p];
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_stop_ack <= '0;
    end else begin
      in_stop_ack <= stop_ack & ~part_mask;
    end
  end

  // counts seen at the DUT
  int forwarded_count [4];
  int dropped_count [4];
  int ready_low_idle = 0;
  logic [3:0] wake_q;

  always @(posedge core_clk) begin
    wake_q <= wake;
    for (int p = 0; p < 4; p++) begin
      if (fwd_valid[p]) forwarded_count[p]++;
      if (dropped[p]) dropped_count[p]++;
    end
    if (core_rst_n && !grant_ready && cycle > 20 && wake == '0 && wake_q == '0) begin
      ready_low_idle++;
    end
  end

  function automatic logic [63:0] make_grant(input int port, input int start, input int tag);
    return {1'b1, 1'b0, 3'(port), 14'(start), 14'(tag), 8'd3, 1'b0, 10'(tag), 12'(tag * 5)};
  endfunction

  task automatic send(input logic [63:0] data);
    grant_valid <= 1'b1;
    grant_data <= data;
    @(posedge core_clk);
    while (!grant_ready) begin
      @(posedge core_clk);
    end
    grant_valid <= 1'b0;
  endtask

  task automatic send_mark(input bit frame_bit);
    send({1'b0, frame_bit, 62'd0});
  endtask

  task automatic expect_received(input int p, input int count, input logic [63:0] data, input string what);
    repeat (30) @(posedge core_clk);
    if (received[p] != count) begin
      fail($sformatf("%s: partition %0d received %0d grants, expected %0d", what, p, received[p], count));
    end else if (last_grant[p] != data) begin
      fail($sformatf("%s: partition %0d got %h, expected %h", what, p, last_grant[p], data));
    end
  endtask

  task automatic wait_stopped(input int p);
    int waited;
    waited = 0;
    while (clock_on[p] && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (clock_on[p]) begin
      fail($sformatf("pclk%0d did not stop", p));
    end
  endtask

  initial begin
    int total;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge core_clk);

    // upstream time reads {F, 0} from the second edge after the one that takes the mark
    send_mark(1'b1);
    repeat (10) @(posedge core_clk);
    if (up_time[2] != {1'b1, 14'd8}) begin
      fail($sformatf("up_time %h ten cycles after a mark, expected {1, 8}", up_time[2]));
    end
    repeat (14375) @(posedge core_clk);
    if (up_time[0] != {1'b0, 14'd8}) begin
      fail($sformatf("up_time %h one frame later, expected {0, 8}", up_time[0]));
    end
    send_mark(1'b1);
    repeat (3) @(posedge core_clk);
    if (up_time[3] != {1'b1, 14'd1}) begin
      fail($sformatf("up_time %h after an early mark, expected {1, 1}", up_time[3]));
    end

    // each grant to the partition of its port
    for (int port = 0; port < 8; port++) begin
      logic [63:0] data;
      data = make_grant(port, 100 + port, port + 1);
      send(data);
      expect_received(port / 2, port % 2 + 1, data, "forward");
    end

    // pair down: dropped and counted, then forwarded again
    rx_rst_n[2] <= 1'b0;
    repeat (5) @(posedge core_clk);
    send(make_grant(4, 10, 20));
    send(make_grant(5, 10, 21));
    repeat (10) @(posedge core_clk);
    if (dropped_count[2] != 2 || received[2] != 2) begin
      fail($sformatf("pair 2 down: %0d dropped, %0d received", dropped_count[2], received[2]));
    end
    rx_rst_n[2] <= 1'b1;
    repeat (5) @(posedge core_clk);
    send(make_grant(5, 10, 22));
    expect_received(2, 3, make_grant(5, 10, 22), "pair 2 up again");

    // partition in soft reset: dropped, and forwarded after it
    soft_reset[1] <= 1'b1;
    repeat (5) @(posedge core_clk);
    if (!part_mask[1]) fail("partition 1 not masked for its soft reset");
    send(make_grant(2, 10, 30));
    repeat (80) @(posedge core_clk);
    if (!soft_rst[1]) fail("soft_rst 1 not asserted");
    if (dropped_count[1] != 1) fail($sformatf("partition 1 in reset: %0d grants dropped", dropped_count[1]));
    soft_reset[1] <= 1'b0;
    repeat (40) @(posedge core_clk);
    if (part_mask[1] || soft_rst[1]) fail("partition 1 still in reset");
    send(make_grant(3, 10, 31));
    expect_received(1, 3, make_grant(3, 10, 31), "after the soft reset");

    // stopped clocks restart for a grant, which arrives only once stop_ack has fallen
    stop_enable <= '1;
    for (int p = 0; p < 4; p++) begin
      wait_stopped(p);
    end
    total = 0;
    for (int p = 0; p < 4; p++) begin
      total += received[p];
    end
    for (int round = 0; round < 40; round++) begin
      int port;
      port = $urandom_range(7);
      repeat ($urandom_range(60)) @(posedge core_clk);
      send(make_grant(port, round, 40 + round));
      total++;
    end

    // a grant in each cycle around a stop request
    for (int offset = 0; offset < 16; offset++) begin
      stop_enable[0] <= 1'b0;
      repeat (20) @(posedge core_clk);
      stop_enable[0] <= 1'b1;
      repeat (offset) @(posedge core_clk);
      send(make_grant(1, offset, 100 + offset));
      total++;
      repeat (20) @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    begin
      int got;
      got = 0;
      for (int p = 0; p < 4; p++) begin
        got += received[p];
      end
      if (got != total) fail($sformatf("%0d grants sent, %0d received", total, got));
      $display("stop and restart: %0d grants sent, %0d received", total, got);
    end
    if (ready_low_idle != 0) begin
      fail($sformatf("grant_ready low for %0d cycles with no grant waiting for a clock", ready_low_idle));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
