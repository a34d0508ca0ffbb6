// Scheduler: pairing window edges, frame-bit wrap, descrambling, truncation, port alternation, rx_down
`timescale 1ns/1ps
module tb_scheduler;

  import usrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_down = 1'b0;
  logic [14:0] up_time = '0;
  logic [15:0] burst_idle_timeout = 16'd64;
  logic gq_valid = 1'b0;
  logic [63:0] gq_data = '0;
  logic [1:0] fifo_valid = '0;
  logic [65:0] fifo_data0 = '0;
  logic [65:0] fifo_data1 = '0;
  logic [1:0] fifo_pop;
  logic sd_valid;
  logic sd_ready = 1'b1;
  logic sd_port;
  logic [63:0] sd_data;
  logic sd_cw_first;
  logic sd_cw_last;
  logic sd_burst_first;
  logic sd_burst_last;
  logic sd_trunc;
  logic bi_valid;
  logic bi_port;
  logic [13:0] bi_alloc_id;
  logic [9:0] bi_onu_id;
  logic bi_dbru;
  logic [7:0] bi_ncw;
  logic sched_idle;
  logic [31:0] ev_port0;
  logic [31:0] ev_port1;

  always #4.3475 clk = !clk;

  usrx_scheduler dut (.*);

  // receive FIFO models
  logic [65:0] fifo_words [2][$];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fifo_pop[p]) begin
        void'(fifo_words[p].pop_front());
      end
    end
  end

  always @(negedge clk) begin
    fifo_valid[0] <= (fifo_words[0].size() > 0) && !rx_down;
    fifo_valid[1] <= (fifo_words[1].size() > 0) && !rx_down;
    fifo_data0 <= (fifo_words[0].size() > 0) ? fifo_words[0][0] : '0;
    fifo_data1 <= (fifo_words[1].size() > 0) ? fifo_words[1][0] : '0;
    sd_ready <= ($urandom % 10) != 0;
  end

  // decoder and parser side
  typedef struct {
    logic [63:0] data;
    logic cw_first;
    logic cw_last;
    logic burst_first;
    logic burst_last;
    logic trunc;
  } word_t;

  word_t received [2][$];
  int bursts_announced [2];
  logic [13:0] announced_alloc [2];
  int events [2][32];

  always @(posedge clk) begin
    if (sd_valid && sd_ready) begin
      received[sd_port].push_back('{sd_data, sd_cw_first, sd_cw_last, sd_burst_first, sd_burst_last, sd_trunc});
    end
    if (bi_valid) begin
      bursts_announced[bi_port]++;
      announced_alloc[bi_port] = bi_alloc_id;
    end
    for (int e = 0; e < 32; e++) begin
      events[0][e] += int'(ev_port0[e]);
      events[1][e] += int'(ev_port1[e]);
    end
  end

  int errors = 0;
  int words_checked = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL: %s", text);
  endtask

  // grants
  task automatic push_grant(input int port, input bit frame_bit, input int start, input int ncw, input logic [13:0] alloc_id,
                            output logic [57:0] preset);
    logic [9:0] onu_id;
    logic [11:0] seed;
    onu_id = 10'($urandom);
    seed = 12'($urandom);
    @(negedge clk);
    gq_valid = 1'b1;
    gq_data = {1'b1, frame_bit, 3'(port), 14'(start), alloc_id, 8'(ncw), 1'b0, onu_id, seed};
    preset = {onu_id, alloc_id, 14'(start), 8'h5A, seed};
    @(negedge clk);
    gq_valid = 1'b0;
  endtask

  function automatic int linear(input logic [14:0] time_value);
    return (time_value[14] ? FRAME_CYCLES : 0) + int'(time_value[13:0]);
  endfunction

  function automatic logic [14:0] time_of(input int value);
    int wrapped;
    wrapped = ((value % (2 * FRAME_CYCLES)) + 2 * FRAME_CYCLES) % (2 * FRAME_CYCLES);
    return (wrapped >= FRAME_CYCLES) ? {1'b1, 14'(wrapped - FRAME_CYCLES)} : {1'b0, 14'(wrapped)};
  endfunction

  // Burst of line words: plain words scrambled with the preset, then guard words, last tag optional.
  logic [63:0] plain [2][$];
  logic [57:0] last_preset [2];

  task automatic feed_burst(input int port, input logic [57:0] preset, input int words, input bit with_last);
    logic [57:0] state;
    state = preset;
    plain[port].delete();
    for (int w = 0; w < words; w++) begin
      logic [63:0] value;
      logic [63:0] line;
      value = {$urandom, $urandom};
      for (int i = 63; i >= 0; i--) begin
        line[i] = value[i] ^ state[57];
        state = {state[56:0], state[57] ^ state[38]};
      end
      plain[port].push_back(value);
      fifo_words[port].push_back({(w == 0), with_last && (w == words - 1), line});
      repeat (3) @(negedge clk);
    end
  endtask

  // Expected stream of one burst: kept words, then one zero word that ends a cut codeword. A burst cut on a
  // codeword boundary keeps its last codeword whole, marked as the end but not as truncated.
  task automatic check_burst(input int port, input int ncw, input int words_in, input bit expect_cut,
                             input string what);
    int kept;
    int total;
    bit cut;
    bit padded;
    kept = ncw * 31;
    cut = words_in < kept;
    padded = cut && words_in % 31 != 0;
    total = cut ? words_in + int'(padded) : kept;
    if (cut != expect_cut) begin
      fail({what, ": bench expectation"});
    end
    if (received[port].size() != total) begin
      fail($sformatf("%s: port %0d got %0d words, expected %0d", what, port, received[port].size(), total));
      received[port].delete();
      return;
    end
    for (int i = 0; i < total; i++) begin
      word_t word;
      logic [63:0] value;
      bit final_cw;
      word = received[port][i];
      value = (i < words_in) ? plain[port][i] : 64'd0;
      final_cw = (i / 31) == ((total - 1) / 31);
      words_checked++;
      if (word.data !== value) begin
        fail($sformatf("%s: word %0d data %h expected %h", what, i, word.data, value));
      end
      if (word.cw_first !== (i % 31 == 0) || word.cw_last !== (i % 31 == 30 || (padded && i == total - 1))
          || word.burst_first !== (i < 31)) begin
        fail($sformatf("%s: word %0d codeword tags", what, i));
      end
      if (word.cw_last && (word.burst_last !== final_cw || word.trunc !== (cut && final_cw && words_in % 31 != 0))) begin
        fail($sformatf("%s: word %0d burst_last %b trunc %b", what, i, word.burst_last, word.trunc));
      end
      if (i >= words_in && !(word.trunc && word.burst_last)) begin
        fail($sformatf("%s: padding word %0d not tagged", what, i));
      end
    end
    received[port].delete();
  endtask

  task automatic expect_event(input int port, input int index, input int count, input string what);
    if (events[port][index] != count) begin
      fail($sformatf("%s: event %0d on port %0d counted %0d, expected %0d", what, index, port, events[port][index], count));
    end
    events[port][index] = 0;
  endtask

  task automatic settle();
    repeat (150) @(negedge clk);
  endtask

  // One burst with the clock frozen at now, grant at now - distance.
  task automatic window_case(input int port, input int now, input int distance, input bit pairs, input string what);
    logic [57:0] preset;
    logic [14:0] grant_time;
    up_time = time_of(now);
    grant_time = time_of(now - distance);
    push_grant(port, grant_time[14], int'(grant_time[13:0]), 1, 14'(now), preset);
    last_preset[port] = preset;
    repeat (6) @(negedge clk);
    feed_burst(port, preset, 33, 1'b1);
    settle();
    if (pairs) begin
      check_burst(port, 1, 33, 1'b0, what);
      expect_event(port, EV_BURST_PAIRED, 1, what);
    end else begin
      if (received[port].size() != 0) begin
        fail({what, ": unpaired burst delivered words"});
        received[port].delete();
      end
      expect_event(port, EV_BURST_NO_GRANT, 1, what);
    end
  endtask

  initial begin
    logic [57:0] preset [2];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // window edges with time frozen at the stamp
    window_case(0, 5000, 0, 1'b1, "distance 0");
    window_case(1, 5000, 255, 1'b1, "distance 255");
    window_case(0, 5000, 256, 1'b0, "distance 256");
    expect_event(0, EV_GRANT_STALE, 1, "distance 256");
    window_case(1, 5000, 14374, 1'b0, "distance 14374");
    expect_event(1, EV_GRANT_STALE, 1, "distance 14374");

    // grant one cycle in the future: the burst finds none, the grant stays and pairs the next burst
    window_case(0, 6000, -1, 1'b0, "distance -1");
    up_time = time_of(6001);
    repeat (4) @(negedge clk);
    feed_burst(0, last_preset[0], 33, 1'b1);
    settle();
    check_burst(0, 1, 33, 1'b0, "grant kept for the next burst");
    expect_event(0, EV_BURST_PAIRED, 1, "grant kept for the next burst");

    // grants counted from the other frame bit
    window_case(1, FRAME_CYCLES + 100, 105, 1'b1, "grant in the previous frame");
    window_case(0, 50, 125, 1'b1, "grant before the period wrap");
    window_case(1, 2 * FRAME_CYCLES - 10, 200, 1'b1, "both in frame bit 1");
    expect_event(0, EV_GRANT_STALE, 0, "frame bits");
    expect_event(1, EV_GRANT_STALE, 0, "frame bits");

    // both ports at once, time running, three codewords each
    fork
      begin
        for (int i = 0; i < 2000; i++) begin
          @(negedge clk);
          up_time = time_of(linear(up_time) + 1);
        end
      end
      begin
        push_grant(0, up_time[14], int'(up_time[13:0]) + 40, 3, 14'd11, preset[0]);
        push_grant(1, up_time[14], int'(up_time[13:0]) + 40, 3, 14'd22, preset[1]);
        repeat (40) @(negedge clk);
        fork
          feed_burst(0, preset[0], 96, 1'b1);
          feed_burst(1, preset[1], 95, 1'b1);
        join
        settle();
        check_burst(0, 3, 96, 1'b0, "two ports, port 0");
        check_burst(1, 3, 95, 1'b0, "two ports, port 1");
        expect_event(0, EV_BURST_PAIRED, 1, "two ports");
        expect_event(1, EV_BURST_PAIRED, 1, "two ports");
        if (announced_alloc[0] != 14'd11 || announced_alloc[1] != 14'd22) begin
          fail("two ports: burst information");
        end
      end
    join

    // a burst that ends inside its second codeword
    up_time = time_of(9000);
    push_grant(0, up_time[14], int'(up_time[13:0]), 2, 14'd5, preset[0]);
    repeat (6) @(negedge clk);
    feed_burst(0, preset[0], 40, 1'b1);
    settle();
    check_burst(0, 2, 40, 1'b1, "cut inside a codeword");
    expect_event(0, EV_BURST_TRUNCATED, 1, "cut inside a codeword");

    // a burst that ends exactly on a codeword boundary
    push_grant(1, up_time[14], int'(up_time[13:0]), 3, 14'd6, preset[1]);
    repeat (6) @(negedge clk);
    feed_burst(1, preset[1], 31, 1'b1);
    settle();
    check_burst(1, 3, 31, 1'b1, "cut on a boundary");
    expect_event(1, EV_BURST_TRUNCATED, 1, "cut on a boundary");

    // a burst that goes silent without a last word
    push_grant(0, up_time[14], int'(up_time[13:0]), 2, 14'd7, preset[0]);
    repeat (6) @(negedge clk);
    feed_burst(0, preset[0], 20, 1'b0);
    settle();
    check_burst(0, 2, 20, 1'b1, "idle time-out");
    expect_event(0, EV_BURST_TRUNCATED, 1, "idle time-out");

    // silent on the boundary
    push_grant(1, up_time[14], int'(up_time[13:0]), 2, 14'd8, preset[1]);
    repeat (6) @(negedge clk);
    feed_burst(1, preset[1], 31, 1'b0);
    settle();
    check_burst(1, 2, 31, 1'b1, "idle time-out on a boundary");
    expect_event(1, EV_BURST_TRUNCATED, 1, "idle time-out on a boundary");

    // pair goes down in mid-burst: codeword padded, queue flushed
    push_grant(0, up_time[14], int'(up_time[13:0]), 2, 14'd9, preset[0]);
    push_grant(0, up_time[14], int'(up_time[13:0]) + 3000, 2, 14'd10, preset[1]);
    repeat (6) @(negedge clk);
    fork
      feed_burst(0, preset[0], 45, 1'b1);
      begin
        repeat (100) @(negedge clk);
        rx_down = 1'b1;
        repeat (10) @(negedge clk);
        fifo_words[0].delete();
        rx_down = 1'b0;
      end
    join
    settle();
    if (received[0].size() < 32 || received[0].size() > 45 || !received[0][$].trunc || !received[0][$].burst_last
        || !received[0][$].cw_last || received[0][$].data !== 64'd0) begin
      fail($sformatf("rx_down: %0d words", received[0].size()));
    end
    received[0].delete();
    expect_event(0, EV_BURST_TRUNCATED, 0, "rx_down");
    if (dut.queue_count[0] != 0) begin
      fail("rx_down: grant queue not flushed");
    end

    // grant queue overflow
    for (int i = 0; i < 9; i++) begin
      push_grant(1, up_time[14], int'(up_time[13:0]) + 5000, 1, 14'(i), preset[1]);
    end
    repeat (4) @(negedge clk);
    expect_event(1, EV_GRANT_OVERFLOW, 1, "queue overflow");
    rx_down = 1'b1;
    repeat (4) @(negedge clk);
    rx_down = 1'b0;
    repeat (10) @(negedge clk);
    if (!sched_idle) begin
      fail("not idle at the end");
    end

    if (errors == 0 && words_checked > 450) begin
      $display("tb_scheduler PASS (%0d words checked)", words_checked);
    end else begin
      $display("tb_scheduler FAIL (%0d errors, %0d words checked)", errors, words_checked);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_scheduler FAIL (watchdog)");
    $finish;
  end

endmodule
