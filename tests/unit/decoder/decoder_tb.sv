// Unit testbench of usrx_rs_decoder
`timescale 1ns/1ps
module decoder_tb;

  parameter int CHIEN_WIDTH = 8;
  localparam int MAX_CODEWORDS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // decoder ports
  logic sd_valid;
  logic sd_ready;
  logic sd_port;
  logic [63:0] sd_data;
  logic sd_cw_first;
  logic sd_cw_last;
  logic sd_burst_first;
  logic sd_burst_last;
  logic sd_trunc;
  logic dw_valid;
  logic dw_port;
  logic [63:0] dw_data;
  logic [4:0] dw_index;
  logic dw_burst_first;
  logic dw_burst_last;
  logic dw_trunc;
  logic cs_valid;
  logic cs_port;
  logic cs_uncorrectable;
  logic [3:0] cs_nerr;
  logic nx_valid;
  logic nx_port;
  logic dec_idle;
  logic [31:0] ev_port0;
  logic [31:0] ev_port1;

  usrx_rs_decoder #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_port(sd_port),
    .sd_data(sd_data),
    .sd_cw_first(sd_cw_first),
    .sd_cw_last(sd_cw_last),
    .sd_burst_first(sd_burst_first),
    .sd_burst_last(sd_burst_last),
    .sd_trunc(sd_trunc),
    .dw_valid(dw_valid),
    .dw_port(dw_port),
    .dw_data(dw_data),
    .dw_index(dw_index),
    .dw_burst_first(dw_burst_first),
    .dw_burst_last(dw_burst_last),
    .dw_trunc(dw_trunc),
    .cs_valid(cs_valid),
    .cs_port(cs_port),
    .cs_uncorrectable(cs_uncorrectable),
    .cs_nerr(cs_nerr),
    .nx_valid(nx_valid),
    .nx_port(nx_port),
    .dec_idle(dec_idle),
    .ev_port0(ev_port0),
    .ev_port1(ev_port1)
  );

  // GF(2^8) reference, written apart from the RTL package
  function automatic logic [7:0] ref_mul(input logic [7:0] a, input logic [7:0] b);
    logic [15:0] wide;
    wide = '0;
    for (int i = 0; i < 8; i++)
      if (b[i])
        wide = wide ^ (16'(a) << i);
    for (int i = 15; i >= 8; i--)
      if (wide[i])
        wide = wide ^ (16'h011D << (i - 8));
    return wide[7:0];
  endfunction

  // generator polynomial, gen[i] is the coefficient of x^i
  logic [7:0] gen [17];

  initial begin
    logic [7:0] root;
    logic [7:0] next_gen [17];
    for (int i = 0; i < 17; i++)
      gen[i] = '0;
    gen[0] = 8'd1;
    root = 8'd1;
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 17; i++)
        next_gen[i] = ref_mul(gen[i], root) ^ (i > 0 ? gen[i-1] : 8'd0);
      gen = next_gen;
      root = ref_mul(root, 8'd2);
    end
  end

  // codeword store: sent (encoded) and received (with errors)
  logic [7:0] sent [MAX_CODEWORDS][248];
  logic [7:0] received [MAX_CODEWORDS][248];
  int error_count [MAX_CODEWORDS];
  logic [3:0] codeword_tags [MAX_CODEWORDS];
  int codeword_total = 0;

  task automatic encode(input int id);
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    for (int i = 0; i < 16; i++)
      remainder[i] = '0;
    for (int n = 0; n < 232; n++) begin
      feedback = sent[id][n] ^ remainder[15];
      for (int i = 15; i > 0; i--)
        remainder[i] = remainder[i-1] ^ ref_mul(feedback, gen[i]);
      remainder[0] = ref_mul(feedback, gen[0]);
    end
    for (int i = 0; i < 16; i++)
      sent[id][232 + i] = remainder[15 - i];
  endtask

  function automatic logic [7:0] syndrome_of_sent(input int id, input int j);
    logic [7:0] point;
    logic [7:0] sum;
    point = 8'd1;
    for (int i = 0; i < j; i++)
      point = ref_mul(point, 8'd2);
    sum = '0;
    for (int n = 0; n < 248; n++)
      sum = ref_mul(sum, point) ^ sent[id][n];
    return sum;
  endfunction

  // new codeword with errors at random positions; parity_only keeps them in bytes 232..247
  task automatic make_codeword(input int port, input int errors, input bit parity_only, output int id);
    int position;
    bit used [248];
    id = codeword_total;
    codeword_total++;
    for (int n = 0; n < 232; n++)
      sent[id][n] = 8'($urandom);
    encode(id);
    for (int n = 0; n < 248; n++) begin
      received[id][n] = sent[id][n];
      used[n] = 1'b0;
    end
    for (int e = 0; e < errors; e++) begin
      do
        position = parity_only ? 232 + int'($urandom % 16) : int'($urandom % 248);
      while (used[position]);
      used[position] = 1'b1;
      received[id][position] = sent[id][position] ^ (8'($urandom % 255) + 8'd1);
    end
    error_count[id] = errors;
    codeword_tags[id] = {1'(port), 3'($urandom)};
  endtask

  // driver: two port queues, words interleaved when both have work
  int port_queue [2][$];
  int current_id [2];
  int current_word [2];
  bit port_active [2];
  bit last_port;
  int idle_percent = 0;
  int expected [$];

  function automatic logic [63:0] word_of(input int id, input int word);
    logic [63:0] value;
    for (int b = 0; b < 8; b++)
      value[63 - 8 * b -: 8] = received[id][8 * word + b];
    return value;
  endfunction

  always @(posedge clk) begin
    int pick;
    if (!rst_n) begin
      sd_valid <= 1'b0;
      port_active[0] = 1'b0;
      port_active[1] = 1'b0;
      last_port = 1'b1;
    end else begin
      bit hold;
      hold = sd_valid && !sd_ready;
      if (sd_valid && sd_ready) begin
        current_word[sd_port]++;
        if (current_word[sd_port] == 31) begin
          port_active[sd_port] = 1'b0;
          expected.push_back(current_id[sd_port]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (!port_active[p] && port_queue[p].size() != 0) begin
          current_id[p] = port_queue[p].pop_front();
          current_word[p] = 0;
          port_active[p] = 1'b1;
        end
      end
      if (!hold) begin
        pick = -1;
        if (port_active[!last_port])
          pick = int'(!last_port);
        else if (port_active[last_port])
          pick = int'(last_port);
        if (pick >= 0 && int'($urandom % 100) >= idle_percent) begin
          last_port = 1'(pick);
          sd_valid <= 1'b1;
          sd_port <= 1'(pick);
          sd_data <= word_of(current_id[pick], current_word[pick]);
          sd_cw_first <= current_word[pick] == 0;
          sd_cw_last <= current_word[pick] == 30;
          {sd_burst_first, sd_burst_last, sd_trunc} <= codeword_tags[current_id[pick]][2:0];
        end else begin
          sd_valid <= 1'b0;
          sd_data <= 'x;
        end
      end
    end
  end

  // monitor
  int cycle = 0;
  int failures = 0;
  int words_seen = 0;
  int last_word_cycle = -100;
  int statuses = 0;
  int status_cycle [$];
  int hint_port [$];
  int hint_cycle [$];
  int events_decoded [2];
  int events_corrected [2];
  int events_uncorrectable [2];

  task automatic fail(input string message);
    failures++;
    if (failures < 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    int id;
    cycle++;
    if (rst_n) begin
      if (nx_valid) begin
        hint_port.push_back(int'(nx_port));
        hint_cycle.push_back(cycle);
      end
      if (dw_valid) begin
        if (expected.size() == 0) begin
          fail("data word with no codeword expected");
        end else begin
          id = expected[0];
          if (int'(dw_index) != words_seen)
            fail($sformatf("codeword %0d: index %0d, expected %0d", id, dw_index, words_seen));
          if (dw_port != codeword_tags[id][3] || {dw_burst_first, dw_burst_last, dw_trunc} != codeword_tags[id][2:0])
            fail($sformatf("codeword %0d: port or tags wrong", id));
          if (error_count[id] <= 8) begin
            logic [63:0] want;
            for (int b = 0; b < 8; b++)
              want[63 - 8 * b -: 8] = sent[id][8 * words_seen + b];
            if (dw_data != want)
              fail($sformatf("codeword %0d word %0d: %h, expected %h", id, words_seen, dw_data, want));
          end
          if (words_seen == 0) begin
            if (cycle - last_word_cycle < 3)
              fail("fewer than 2 idle cycles between codewords");
            if (hint_port.size() == 0) begin
              fail("no hint before the first word");
            end else begin
              if (hint_port[0] != int'(codeword_tags[id][3]))
                fail("hint names the wrong port");
              if (cycle - hint_cycle[0] < 4)
                fail($sformatf("hint only %0d cycles ahead", cycle - hint_cycle[0]));
              void'(hint_port.pop_front());
              void'(hint_cycle.pop_front());
            end
          end
          words_seen++;
          last_word_cycle = cycle;
        end
      end
      if (cs_valid) begin
        if (expected.size() == 0) begin
          fail("status with no codeword expected");
        end else begin
          id = expected.pop_front();
          if (words_seen != 29)
            fail($sformatf("codeword %0d: status after %0d words", id, words_seen));
          if (cs_port != codeword_tags[id][3])
            fail($sformatf("codeword %0d: status port wrong", id));
          if (error_count[id] <= 8) begin
            if (cs_uncorrectable || int'(cs_nerr) != error_count[id])
              fail($sformatf("codeword %0d: status %0d/%0d, expected correctable with %0d", id, cs_uncorrectable, cs_nerr, error_count[id]));
          end else if (!cs_uncorrectable) begin
            fail($sformatf("codeword %0d with %0d errors reported correctable", id, error_count[id]));
          end
          words_seen = 0;
          statuses++;
          status_cycle.push_back(cycle);
        end
      end
      for (int p = 0; p < 2; p++) begin
        logic [31:0] events;
        events = p == 0 ? ev_port0 : ev_port1;
        events_decoded[p] += int'(events[5]);
        events_corrected[p] += int'(events[6]);
        events_uncorrectable[p] += int'(events[7]);
      end
    end
  end

  // wait until every queued codeword has its status
  task automatic drain(input int timeout);
    int start;
    start = cycle;
    while ((port_queue[0].size() != 0 || port_queue[1].size() != 0 || port_active[0] || port_active[1]
            || expected.size() != 0) && cycle - start < timeout)
      @(posedge clk);
    if (cycle - start >= timeout)
      fail("drain timed out");
    repeat (4) @(posedge clk);
  endtask

  // average status spacing over the codewords after the first few
  function automatic real spacing(input int skip);
    int count;
    count = status_cycle.size();
    if (count < skip + 2)
      return 0.0;
    return real'(status_cycle[count - 1] - status_cycle[skip]) / real'(count - 1 - skip);
  endfunction

  initial begin
    int id;
    int uncorrectable_sent;
    real interleaved;
    real single;
    int expected_corrected [2];
    int expected_uncorrectable [2];

    if (!$value$plusargs("seed=%d", id))
      id = 1;
    void'($urandom(id));

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (!dec_idle)
      fail("not idle after reset");

    // checks of the bench encoder
    make_codeword(0, 0, 1'b0, id);
    for (int j = 0; j < 16; j++)
      if (syndrome_of_sent(id, j) != 8'd0)
        fail("bench encoder gives a nonzero syndrome");
    codeword_total = 0;

    // error counts on one port, with gaps
    idle_percent = 30;
    begin
      int counts [12] = '{0, 1, 2, 8, 9, 12, 16, 5, 3, 7, 0, 8};
      for (int i = 0; i < 12; i++) begin
        make_codeword(0, counts[i], 1'b0, id);
        port_queue[0].push_back(id);
      end
    end
    drain(4000);
    $display("errors 0 to 16 on one port: %0d codewords, %0d failures", statuses, failures);

    // parity bytes only
    begin
      int counts [4] = '{1, 4, 8, 10};
      for (int i = 0; i < 4; i++) begin
        make_codeword(1, counts[i], 1'b1, id);
        port_queue[1].push_back(id);
      end
    end
    drain(2000);
    $display("errors in parity bytes: %0d codewords, %0d failures", statuses, failures);

    // both ports interleaved word by word, random errors, some uncorrectable
    idle_percent = 0;
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 2; p++) begin
        make_codeword(p, ($urandom % 10 == 0) ? 9 + int'($urandom % 8) : int'($urandom % 9), 1'b0, id);
        port_queue[p].push_back(id);
      end
    end
    drain(6000);
    $display("both ports interleaved: %0d codewords, %0d failures", statuses, failures);

    // saturation, both ports
    status_cycle.delete();
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 2; p++) begin
        make_codeword(p, int'($urandom % 9), 1'b0, id);
        port_queue[p].push_back(id);
      end
    end
    drain(8000);
    interleaved = spacing(10);

    // saturation, one port
    status_cycle.delete();
    for (int i = 0; i < 40; i++) begin
      make_codeword(0, int'($urandom % 9), 1'b0, id);
      port_queue[0].push_back(id);
    end
    drain(8000);
    single = spacing(10);
    $display("saturation at width %0d: %0.2f cycles a codeword (ports interleaved), %0.2f (one port)",
             CHIEN_WIDTH, interleaved, single);
    $display("FIGURE codeword_cycles %0.2f", interleaved);

    // events and idle
    uncorrectable_sent = 0;
    expected_corrected = '{0, 0};
    expected_uncorrectable = '{0, 0};
    for (int n = 0; n < codeword_total; n++) begin
      if (error_count[n] > 8)
        expected_uncorrectable[codeword_tags[n][3]]++;
      else if (error_count[n] > 0)
        expected_corrected[codeword_tags[n][3]]++;
    end
    for (int p = 0; p < 2; p++) begin
      if (events_corrected[p] != expected_corrected[p] || events_uncorrectable[p] != expected_uncorrectable[p])
        fail($sformatf("port %0d events: corrected %0d uncorrectable %0d, expected %0d %0d", p,
             events_corrected[p], events_uncorrectable[p], expected_corrected[p], expected_uncorrectable[p]));
    end
    if (events_decoded[0] + events_decoded[1] != codeword_total)
      fail("decoded events do not match the codewords sent");
    repeat (4) @(posedge clk);
    if (!dec_idle)
      fail("not idle at the end");

    if (CHIEN_WIDTH >= 8 && interleaved > 31.01)
      fail("throughput below one codeword in 31 cycles");
    if (interleaved > 42.01)
      fail("throughput below one codeword in 42 cycles");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
