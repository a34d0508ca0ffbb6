// Unit testbench of the XGTC parser
`timescale 1ns / 1ps

module usrx_parser_tb;

  import usrx_pkg::*;

  localparam real PERIOD = 8.695;
  localparam int PAGES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // device ports
  logic dw_valid = 0;
  logic dw_port = 0;
  logic [63:0] dw_data = '0;
  logic [4:0] dw_index = '0;
  logic dw_burst_first = 0;
  logic dw_burst_last = 0;
  logic dw_trunc = 0;
  logic cs_valid = 0;
  logic cs_port = 0;
  logic cs_uncorrectable = 0;
  logic [3:0] cs_nerr = '0;
  logic nx_valid = 0;
  logic nx_port = 0;
  logic bi_valid = 0;
  logic bi_port = 0;
  logic [13:0] bi_alloc_id = '0;
  logic [9:0] bi_onu_id = '0;
  logic bi_dbru = 0;
  logic [7:0] bi_ncw = '0;
  logic rx_down = 0;
  logic us_tick = 0;
  logic [15:0] reasm_timeout = 16'd250;
  logic [1:0] pg_avail;
  logic [5:0] pg_num0;
  logic [5:0] pg_num1;
  logic [1:0] pg_take;
  logic pm_valid;
  logic [1:0] pm_op;
  logic pm_port;
  logic [5:0] pm_page;
  logic [4:0] pm_addr;
  logic [7:0] pm_mask;
  logic [63:0] pm_data;
  logic pd_valid;
  logic pd_port;
  logic [13:0] pd_alloc_id;
  logic [23:0] pd_report;
  logic parser_idle;
  logic [1:0] held_any;
  logic [31:0] ev_port0;
  logic [31:0] ev_port1;

  usrx_parser dut (.*);

  // ---------------------------------------------------------------- checks

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------- header codes

  function automatic logic [12:0] hec(logic [50:0] data, int bits);
    logic [11:0] remainder = '0;
    logic parity = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback = remainder[11] ^ data[i];
      parity ^= data[i];
      remainder = {remainder[10:0], 1'b0} ^ (feedback ? 12'h539 : 12'h000);
    end
    return {remainder, parity ^ (^remainder)};
  endfunction

  function automatic logic [7:0] crc8(logic [23:0] data);
    logic [7:0] remainder = '0;
    for (int i = 23; i >= 0; i--) begin
      logic feedback = remainder[7] ^ data[i];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return remainder;
  endfunction

  // ---------------------------------------------------------------- burst builder

  typedef byte unsigned bytes_t[$];

  typedef struct {
    int port;
    logic [63:0] words[29];
    bit first;
    bit last;
    bit trunc;
    bit uncorrectable;
    int burst;
  } codeword_t;

  typedef struct {
    int port;
    int onu_id;
    int alloc_id;
    bit dbru;
    int ncw;
  } burst_info_t;

  codeword_t cw_queue[$];
  burst_info_t info_of_burst[int];
  int burst_count = 0;

  // burst under construction
  bytes_t body;
  int build_port;
  int build_onu;
  bit build_dbru;
  int build_alloc;

  function automatic bytes_t payload(int seed, int length);
    bytes_t data;
    for (int k = 0; k < length; k++) begin
      data.push_back(8'((seed * 37 + k * 11 + (k >> 8)) & 255));
    end
    return data;
  endfunction

  task automatic burst_begin(int port, int onu_id = 5, bit ploam = 0, bit dbru = 0, int report = 0,
                             bit dbru_bad = 0, bit header_bad = 0, int header_onu = -1);
    logic [18:0] header_data;
    logic [31:0] header;
    build_port = port;
    build_onu = onu_id;
    build_dbru = dbru;
    build_alloc = 100 + port * 10 + burst_count;
    body = {};
    header_data = {10'(header_onu < 0 ? onu_id : header_onu), ploam, 8'h00};
    header = {header_data, hec(51'(header_data), 19)};
    if (header_bad) begin
      header[3] = !header[3];
    end
    for (int i = 3; i >= 0; i--) body.push_back(header[8 * i +: 8]);
    if (ploam) begin
      for (int i = 0; i < 48; i++) body.push_back(8'(i * 3));
    end
    if (dbru) begin
      logic [7:0] crc = crc8(24'(report));
      if (dbru_bad) crc = ~crc;
      body.push_back(8'(report >> 16));
      body.push_back(8'(report >> 8));
      body.push_back(8'(report));
      body.push_back(crc);
    end
  endtask

  task automatic xgem(int port_id, bytes_t data, bit lf = 1, bit hec_bad = 0, int pli = -1);
    logic [50:0] fields;
    logic [63:0] header;
    int length = (pli < 0) ? data.size() : pli;
    fields = {14'(length), 2'b00, 16'(port_id), 18'h00000, lf};
    header = {fields, hec(fields, 51)};
    if (hec_bad) header[20] = !header[20];
    for (int i = 7; i >= 0; i--) body.push_back(header[8 * i +: 8]);
    foreach (data[k]) body.push_back(data[k]);
    while (body.size() % 4 != 0) body.push_back(8'h00);
  endtask

  // Pads with an idle frame (or zeros below 8 bytes), adds the trailer and cuts codewords.
  task automatic burst_end(int min_cw = 1, int uncorrectable_cw = -1, int trunc_cw = -1, bit bip_bad = 0);
    int ncw = (body.size() + 4 + 231) / 232;
    int fill;
    logic [31:0] bip = '0;
    bytes_t idle_data;
    if (ncw < min_cw) ncw = min_cw;
    fill = ncw * 232 - 4 - body.size();
    if (fill >= 8) begin
      idle_data = {};
      for (int i = 0; i < fill - 8; i++) idle_data.push_back(8'h00);
      xgem(16'hFFFF, idle_data);
    end else begin
      for (int i = 0; i < fill; i++) body.push_back(8'h00);
    end
    for (int i = 0; i < body.size(); i += 4) begin
      bip ^= {body[i], body[i + 1], body[i + 2], body[i + 3]};
    end
    if (bip_bad) bip = ~bip;
    for (int i = 3; i >= 0; i--) body.push_back(bip[8 * i +: 8]);

    info_of_burst[burst_count] = '{port: build_port, onu_id: build_onu, alloc_id: build_alloc,
                                   dbru: build_dbru, ncw: ncw};
    for (int c = 0; c < ncw; c++) begin
      codeword_t cw;
      cw.port = build_port;
      cw.first = (c == 0);
      cw.last = (c == ncw - 1) || (c == trunc_cw);
      cw.trunc = (c == trunc_cw);
      cw.uncorrectable = (c == uncorrectable_cw);
      cw.burst = burst_count;
      for (int w = 0; w < 29; w++) begin
        for (int b = 0; b < 8; b++) begin
          cw.words[w][63 - 8 * b -: 8] = (c == trunc_cw) ? 8'h00 : body[c * 232 + w * 8 + b];
        end
      end
      cw_queue.push_back(cw);
      if (c == trunc_cw) break;
    end
    burst_count++;
  endtask

  // Reorders the queued codewords so that the two ports take turns.
  task automatic interleave();
    codeword_t by_port[2][$];
    foreach (cw_queue[i]) by_port[cw_queue[i].port].push_back(cw_queue[i]);
    cw_queue = {};
    while (by_port[0].size() + by_port[1].size() > 0) begin
      for (int p = 0; p < 2; p++) begin
        if (by_port[p].size() > 0) cw_queue.push_back(by_port[p].pop_front());
      end
    end
  endtask

  // ---------------------------------------------------------------- expected results

  typedef struct {
    int port_id;
    bytes_t data;
  } frame_t;

  frame_t expected[2][$];
  int expected_reports[2][$];
  int expected_events[2][32];
  bit check_event[32];
  int event_count[2][32];
  int closed_count = 0;
  bit allow_loss = 0;
  int lost = 0;

  task automatic expect_frame(int port, int port_id, bytes_t data);
    expected[port].push_back('{port_id: port_id, data: data});
  endtask

  task automatic expect_event(int port, int index, int count = 1);
    expected_events[port][index] += count;
  endtask

  // ---------------------------------------------------------------- decoder model

  int gap_cycles = 0;

  task automatic run_codewords();
    int sent_info[int];
    for (int i = 0; i < cw_queue.size(); i++) begin
      codeword_t cw = cw_queue[i];
      // burst information well ahead of the burst
      if (cw.first) begin
        burst_info_t info = info_of_burst[cw.burst];
        @(posedge clk);
        bi_valid <= 1;
        bi_port <= 1'(info.port);
        bi_alloc_id <= 14'(info.alloc_id);
        bi_onu_id <= 10'(info.onu_id);
        bi_dbru <= info.dbru;
        bi_ncw <= 8'(info.ncw);
        @(posedge clk);
        bi_valid <= 0;
      end
      if (i == 0 || gap_cycles > 0) begin
        @(posedge clk);
        nx_valid <= 1;
        nx_port <= 1'(cw.port);
        @(posedge clk);
        nx_valid <= 0;
        repeat (4 + gap_cycles) @(posedge clk);
      end
      for (int w = 0; w < 29; w++) begin
        dw_valid <= 1;
        dw_port <= 1'(cw.port);
        dw_data <= cw.words[w];
        dw_index <= 5'(w);
        dw_burst_first <= cw.first;
        dw_burst_last <= cw.last;
        dw_trunc <= cw.trunc;
        // hint for the next codeword during the last words of this one
        nx_valid <= (w == 26) && (i + 1 < cw_queue.size()) && gap_cycles == 0;
        nx_port <= (i + 1 < cw_queue.size()) ? 1'(cw_queue[i + 1].port) : 1'b0;
        @(posedge clk);
      end
      dw_valid <= 0;
      nx_valid <= 0;
      cs_valid <= 1;
      cs_port <= 1'(cw.port);
      cs_uncorrectable <= cw.uncorrectable;
      @(posedge clk);
      cs_valid <= 0;
      @(posedge clk);
    end
    cw_queue = {};
  endtask

  // ---------------------------------------------------------------- page pool and buffer model

  int owner[PAGES];
  int free_list[$];
  int spares[2][$];
  int refill_due[2][$];
  int next_page[PAGES];
  byte unsigned memory[PAGES][256];
  bit written[PAGES][256];
  int now = 0;
  int refill_delay = 6;

  assign pg_avail = {spares[1].size() > 0, spares[0].size() > 0};
  assign pg_num0 = (spares[0].size() > 0) ? 6'(spares[0][0]) : 6'd0;
  assign pg_num1 = (spares[1].size() > 0) ? 6'(spares[1][0]) : 6'd0;

  task automatic release_page(int page, int port);
    if (owner[page] != port) fail($sformatf("page %0d returned by port %0d but owned by %0d", page, port, owner[page]));
    owner[page] = -1;
    free_list.push_back(page);
  endtask

  task automatic read_frame(int port, int first, int length, int port_id);
    bytes_t data;
    int page = first;
    frame_t want;
    for (int k = 0; k < length; k++) begin
      if (k > 0 && k % 256 == 0) page = next_page[page];
      if (!written[page][k % 256]) fail($sformatf("port %0d frame byte %0d never written", port, k));
      data.push_back(memory[page][k % 256]);
    end
    if (expected[port].size() == 0) begin
      fail($sformatf("unexpected CLOSE on port %0d, Port-ID %0h, %0d bytes", port, port_id, length));
    end else begin
      want = expected[port].pop_front();
      while (allow_loss && expected[port].size() > 0 && want.port_id != port_id) begin
        lost++;
        want = expected[port].pop_front();
      end
      if (want.port_id != port_id || want.data.size() != length) begin
        fail($sformatf("port %0d CLOSE Port-ID %0h %0d bytes, expected %0h %0d bytes", port, port_id, length,
                       want.port_id, want.data.size()));
      end else begin
        foreach (data[k]) begin
          if (data[k] != want.data[k]) begin
            fail($sformatf("port %0d Port-ID %0h byte %0d is %02h, expected %02h", port, port_id, k, data[k],
                           want.data[k]));
            break;
          end
        end
      end
    end
    closed_count++;
    page = first;
    for (int k = 0; k < (length + 255) / 256; k++) begin
      int following = next_page[page];
      release_page(page, port);
      page = following;
    end
  endtask

  localparam int QUEUE_DEPTH = 16;
  int queue_fill;
  int queue_peak = 0;
  int no_room_cycles = 0;
  int close_wait_cycles = 0;

  always @(posedge clk) begin
    int page;
    int following;
    int guard;
    int want;
    now++;
    if (rst_n) begin
      // page pool, with the round trip of the top
      for (int p = 0; p < 2; p++) begin
        if (pg_take[p]) begin
          if (spares[p].size() == 0) fail("page taken from an empty pool");
          else void'(spares[p].pop_front());
          refill_due[p].push_back(now + refill_delay);
        end
        while (refill_due[p].size() > 0 && refill_due[p][0] <= now && free_list.size() > 0) begin
          page = free_list.pop_front();
          void'(refill_due[p].pop_front());
          owner[page] = p;
          foreach (written[page][k]) written[page][k] = 0;
          next_page[page] = -1;
          spares[p].push_back(page);
        end
      end

      // buffer messages
      if (pm_valid) begin
        case (pm_op)
          BUF_OP_WRITE: begin
            if (owner[pm_page] != pm_port) fail($sformatf("WRITE to page %0d not owned by port %0d", pm_page, pm_port));
            if (pm_mask == 8'd0) fail("WRITE with an empty mask");
            for (int b = 0; b < 8; b++) begin
              if (pm_mask[7 - b]) begin
                memory[pm_page][pm_addr * 8 + b] = pm_data[63 - 8 * b -: 8];
                written[pm_page][pm_addr * 8 + b] = 1;
              end
            end
          end
          BUF_OP_LINK: begin
            if (owner[pm_page] != pm_port || owner[pm_data[5:0]] != pm_port) fail("LINK between pages not owned");
            next_page[pm_page] = int'(pm_data[5:0]);
          end
          BUF_OP_CLOSE: read_frame(pm_port, pm_page, int'(pm_data[10:0]), int'(pm_data[26:11]));
          BUF_OP_ABORT: begin
            page = pm_page;
            guard = 0;
            while (1) begin
              following = next_page[page];
              release_page(page, pm_port);
              if (page == int'(pm_data[5:0])) break;
              page = following;
              guard++;
              if (page < 0 || guard > 16) begin
                fail("ABORT chain does not reach its last page");
                break;
              end
            end
          end
        endcase
      end

      if (pd_valid) begin
        if (expected_reports[pd_port].size() == 0) fail("unexpected DBRu report");
        else begin
          want = expected_reports[pd_port].pop_front();
          if (want != int'(pd_report)) fail($sformatf("DBRu report %0h, expected %0h", pd_report, want));
        end
      end

      for (int e = 0; e < 32; e++) begin
        event_count[0][e] += ev_port0[e];
        event_count[1][e] += ev_port1[e];
      end

      // message queue fill, looked up inside the parser
      queue_fill = int'(dut.u_msgq.count) + $countones(dut.u_msgq.push_valid);
      if (queue_fill > QUEUE_DEPTH) fail($sformatf("%0d messages for a queue of %0d", queue_fill, QUEUE_DEPTH));
      if (queue_fill > queue_peak) queue_peak = queue_fill;
      if (!dut.message_room) no_room_cycles++;
      if (dut.close_valid && !dut.close_pop) close_wait_cycles++;
    end
  end

  // microsecond tick
  initial begin
    forever begin
      repeat (114) @(posedge clk);
      us_tick <= 1;
      @(posedge clk);
      us_tick <= 0;
    end
  end

  // ---------------------------------------------------------------- end of test

  task automatic wait_idle(int limit = 5000);
    int quiet = 0;
    for (int i = 0; i < limit && quiet < 20; i++) begin
      @(posedge clk);
      quiet = parser_idle ? quiet + 1 : 0;
    end
    if (quiet < 20) fail("parser never became idle");
  endtask

  task automatic finish_test();
    int pool = 0;
    wait_idle();
    repeat (20) @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      if (expected[p].size() != 0) fail($sformatf("port %0d: %0d expected frames never closed", p, expected[p].size()));
      if (expected_reports[p].size() != 0) fail($sformatf("port %0d: DBRu reports missing", p));
      pool += spares[p].size() + refill_due[p].size();
      for (int e = 0; e < 32; e++) begin
        if (check_event[e] && event_count[p][e] != expected_events[p][e]) begin
          fail($sformatf("port %0d event %0d counted %0d, expected %0d", p, e, event_count[p][e],
                         expected_events[p][e]));
        end
      end
    end
    if (free_list.size() + pool != PAGES) fail($sformatf("%0d pages lost", PAGES - free_list.size() - pool));
    $display("frames closed %0d, message queue peak %0d, no room for writes %0d cycles, closes held %0d cycles",
             closed_count, queue_peak, no_room_cycles, close_wait_cycles);
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < 32; e++) begin
        if (event_count[p][e] != 0) $display("port %0d event %0d: %0d", p, e, event_count[p][e]);
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------- tests

  task automatic test_small();
    burst_begin(0, .ploam(1), .dbru(1), .report(24'h012345));
    for (int i = 0; i < 12; i++) begin
      bytes_t d = payload(i, 30 + i * 7);
      xgem(16'h100 + i, d);
      expect_frame(0, 16'h100 + i, d);
    end
    burst_end();
    expected_reports[0].push_back(24'h012345);
    expect_event(0, EV_DBRU_OK);
    expect_event(0, EV_FRAMES_CLOSED, 12);
    burst_begin(1, .dbru(1), .report(24'h00ABCD));
    for (int i = 0; i < 30; i++) begin
      bytes_t d = payload(50 + i, 40 + (i % 5));
      xgem(16'h200 + i, d);
      expect_frame(1, 16'h200 + i, d);
    end
    burst_end();
    expected_reports[1].push_back(24'h00ABCD);
    expect_event(1, EV_DBRU_OK);
    expect_event(1, EV_FRAMES_CLOSED, 30);
    run_codewords();
  endtask

  // Frames of 1 to 16 bytes outrun the spare pages and the message queue. Every frame that closes must be
  // exact, and every other one must be counted.
  task automatic test_tiny();
    int total = 0;
    for (int p = 0; p < 2; p++) begin
      burst_begin(p);
      for (int i = 0; i < 60; i++) begin
        bytes_t d = payload(200 + i, 1 + (i * 5) % 16);
        xgem(16'hA00 + i, d);
        expect_frame(p, 16'hA00 + i, d);
        total++;
      end
      burst_end();
    end
    allow_loss = 1;
    check_event[EV_FRAMES_CLOSED] = 0;
    check_event[EV_FRAMES_NO_PAGE] = 0;
    check_event[EV_MSG_OVERFLOW] = 0;
    interleave();
    run_codewords();
    wait_idle();
    for (int p = 0; p < 2; p++) begin
      if (event_count[p][EV_FRAMES_CLOSED] + event_count[p][EV_FRAMES_NO_PAGE] + event_count[p][EV_MSG_OVERFLOW] != 60)
        fail($sformatf("port %0d: frames closed and counted lost do not add up", p));
      if (event_count[p][EV_FRAMES_CLOSED] < 30) fail($sformatf("port %0d: only %0d tiny frames closed", p,
                                                               event_count[p][EV_FRAMES_CLOSED]));
      lost += expected[p].size();
      expected[p] = {};
    end
    if (closed_count + lost != total) fail("tiny frames unaccounted");
  endtask

  // Frames of 1 to 8 bytes with a page supply faster than the top's, so that the ended-frame queue fills,
  // closes pile up in the message queue and MSG_OVERFLOW fires. Every frame that closes must be exact, every
  // page must come back, and every lost frame must be counted.
  task automatic test_flood();
    int total = 0;
    refill_delay = 1;
    for (int p = 0; p < 2; p++) begin
      refill_due[p].push_back(0);
      refill_due[p].push_back(0);
    end
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        burst_begin(p);
        for (int i = 0; i < 80; i++) begin
          int port_id = 16'hB00 + 256 * p + 128 * b + i;
          bytes_t d = payload(300 + i, 1 + (i * 3) % 8);
          xgem(port_id, d);
          expect_frame(p, port_id, d);
          total++;
        end
        burst_end();
      end
    end
    allow_loss = 1;
    check_event[EV_FRAMES_CLOSED] = 0;
    check_event[EV_FRAMES_NO_PAGE] = 0;
    check_event[EV_MSG_OVERFLOW] = 0;
    interleave();
    run_codewords();
    wait_idle();
    for (int p = 0; p < 2; p++) begin
      int counted = event_count[p][EV_FRAMES_CLOSED] + event_count[p][EV_FRAMES_NO_PAGE]
                  + event_count[p][EV_MSG_OVERFLOW];
      if (counted != 160) fail($sformatf("port %0d: %0d frames closed or counted lost, expected 160", p, counted));
      if (event_count[p][EV_MSG_OVERFLOW] == 0) fail($sformatf("port %0d: the message queue never filled", p));
      lost += expected[p].size();
      expected[p] = {};
    end
    if (closed_count + lost != total) fail("flooding frames unaccounted");
  endtask

  // Frames of 16 bytes back to back keep up with the line, so none is lost even with codewords two cycles apart.
  task automatic test_rate();
    refill_delay = 1;
    for (int p = 0; p < 2; p++) begin
      refill_due[p].push_back(0);
      refill_due[p].push_back(0);
    end
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        burst_begin(p);
        for (int i = 0; i < 48; i++) begin
          int port_id = 16'hC00 + 256 * p + 64 * b + i;
          bytes_t d = payload(400 + i, 16);
          xgem(port_id, d);
          expect_frame(p, port_id, d);
        end
        burst_end();
        expect_event(p, EV_FRAMES_CLOSED, 48);
      end
    end
    interleave();
    run_codewords();
  endtask

  // A codeword of 16-byte frames whose closes meet the writes of a long frame in the next codeword.
  task automatic test_mixed();
    refill_delay = 1;
    for (int p = 0; p < 2; p++) begin
      refill_due[p].push_back(0);
      refill_due[p].push_back(0);
    end
    for (int b = 0; b < 3; b++) begin
      for (int p = 0; p < 2; p++) begin
        burst_begin(p);
        for (int i = 0; i < 9; i++) begin
          int port_id = 16'hD00 + 256 * p + 64 * b + i;
          bytes_t d = payload(500 + i, 16 + 4 * (i % 2));
          xgem(port_id, d);
          expect_frame(p, port_id, d);
        end
        begin
          int port_id = 16'hD3F + 256 * p + 64 * b;
          bytes_t d = payload(600 + b, 1200 + 4 * b + p);
          xgem(port_id, d);
          expect_frame(p, port_id, d);
        end
        burst_end();
        expect_event(p, EV_FRAMES_CLOSED, 10);
      end
    end
    run_codewords();
  endtask

  // Held SDUs that all cross a page boundary (a link and two writes per 12-byte fragment) right when the
  // closes of a codeword of tiny frames are due, so that the closes have to wait for room.
  task automatic test_fill();
    bytes_t sdu[2][4];
    int total = 0;
    refill_delay = 1;
    for (int p = 0; p < 2; p++) begin
      refill_due[p].push_back(0);
      refill_due[p].push_back(0);
      for (int i = 0; i < 4; i++) sdu[p][i] = payload(700 + 4 * p + i, 254 + 4 + 20);
    end
    for (int p = 0; p < 2; p++) begin
      burst_begin(p);
      for (int i = 0; i < 4; i++) xgem(16'hE00 + 256 * p + i, sdu[p][i][0:253], .lf(0));
      burst_end();
    end
    for (int p = 0; p < 2; p++) begin
      burst_begin(p);
      for (int i = 0; i < 19; i++) begin
        int port_id = 16'hE10 + 256 * p + i;
        bytes_t d = payload(800 + i, 1 + i % 4);
        xgem(port_id, d);
        expect_frame(p, port_id, d);
        total++;
      end
      for (int i = 0; i < 4; i++) xgem(16'hE00 + 256 * p + i, sdu[p][i][254:257], .lf(0));
      burst_end();
    end
    for (int p = 0; p < 2; p++) begin
      burst_begin(p);
      for (int i = 0; i < 4; i++) begin
        xgem(16'hE00 + 256 * p + i, sdu[p][i][258:$]);
        expect_frame(p, 16'hE00 + 256 * p + i, sdu[p][i]);
        total++;
      end
      burst_end();
    end
    allow_loss = 1;
    check_event[EV_FRAMES_CLOSED] = 0;
    check_event[EV_FRAMES_NO_PAGE] = 0;
    check_event[EV_MSG_OVERFLOW] = 0;
    run_codewords();
    wait_idle();
    for (int p = 0; p < 2; p++) begin
      int counted = event_count[p][EV_FRAMES_CLOSED] + event_count[p][EV_FRAMES_NO_PAGE]
                  + event_count[p][EV_MSG_OVERFLOW];
      if (counted != 23) fail($sformatf("port %0d: %0d frames closed or counted lost, expected 23", p, counted));
      lost += expected[p].size();
      expected[p] = {};
    end
    if (gap_cycles == 0 && close_wait_cycles == 0) fail("closes never waited for the message queue");
    if (closed_count + lost != total) fail("frames unaccounted");
  endtask

  // No stream of real frames fills the queue up to the write limit, so the limit is forced for a few cycles
  // in the middle of a long frame. That frame must be aborted and counted, and the frames around it close.
  task automatic test_room();
    bytes_t d[3];
    for (int i = 0; i < 3; i++) d[i] = payload(900 + i, (i == 1) ? 700 : 60);
    burst_begin(0);
    for (int i = 0; i < 3; i++) xgem(16'hF00 + i, d[i]);
    burst_end();
    expect_frame(0, 16'hF00, d[0]);
    expect_frame(0, 16'hF02, d[2]);
    expect_event(0, EV_FRAMES_CLOSED, 2);
    expect_event(0, EV_MSG_OVERFLOW);
    fork
      run_codewords();
      begin
        repeat (60) @(posedge clk);
        force dut.message_room = 1'b0;
        repeat (3) @(posedge clk);
        release dut.message_room;
      end
    join
  endtask

  task automatic test_large();
    bytes_t d;
    burst_begin(0);
    for (int i = 0; i < 3; i++) begin
      d = payload(7 + i, 2000 - i);
      xgem(16'h300 + i, d);
      expect_frame(0, 16'h300 + i, d);
    end
    d = payload(11, 2001);
    xgem(16'h3FF, d);
    expect_event(0, EV_FRAMES_OVERSIZE);
    d = payload(12, 1500);
    xgem(16'h301, d);
    expect_frame(0, 16'h301, d);
    burst_end();
    expect_event(0, EV_FRAMES_CLOSED, 4);
    run_codewords();
  endtask

  task automatic test_pages();
    int lengths[8] = '{257, 264, 513, 520, 256, 255, 512, 1};
    burst_begin(1);
    foreach (lengths[i]) begin
      bytes_t d = payload(20 + i, lengths[i]);
      xgem(16'h400 + i, d);
      expect_frame(1, 16'h400 + i, d);
    end
    burst_end();
    expect_event(1, EV_FRAMES_CLOSED, 8);
    run_codewords();
  endtask

  task automatic test_fragments();
    bytes_t sdu[5];
    for (int i = 0; i < 5; i++) sdu[i] = payload(30 + i, 301 + 97 * i);
    // first parts of five SDUs, the fifth finds no entry
    burst_begin(0);
    for (int i = 0; i < 5; i++) xgem(16'h500 + i, sdu[i][0:100 + i], .lf(0));
    burst_end();
    // middle and last parts in two more bursts, one continuation unaligned on a word
    burst_begin(0);
    for (int i = 0; i < 4; i++) xgem(16'h500 + i, sdu[i][101 + i:200 + 2 * i], .lf(0));
    burst_end();
    burst_begin(0);
    for (int i = 3; i >= 0; i--) xgem(16'h500 + i, sdu[i][201 + 2 * i:$]);
    burst_end();
    for (int i = 3; i >= 0; i--) expect_frame(0, 16'h500 + i, sdu[i]);
    expect_event(0, EV_FRAG_DROPPED);
    expect_event(0, EV_FRAMES_CLOSED, 4);
    run_codewords();
    // the rest of the fifth SDU is dropped without a count, and the Port-ID is free again after it
    burst_begin(0);
    xgem(16'h504, sdu[4][105:$]);
    xgem(16'h504, sdu[4][0:20]);
    burst_end();
    expect_frame(0, 16'h504, sdu[4][0:20]);
    expect_event(0, EV_FRAMES_CLOSED);
    run_codewords();
  endtask

  task automatic test_timeout();
    bytes_t d = payload(40, 90);
    reasm_timeout <= 16'd3;
    burst_begin(1);
    xgem(16'h600, d[0:40], .lf(0));
    xgem(16'h601, d[0:10], .lf(0));
    burst_end();
    run_codewords();
    repeat (700) @(posedge clk);
    if (held_any != 2'b00) fail("held fragments survived the time-out");
    expect_event(1, EV_FRAG_TIMEOUT, 2);
    // after the time-out the last part is a frame of its own
    burst_begin(1);
    xgem(16'h600, d[41:$]);
    burst_end();
    expect_frame(1, 16'h600, d[41:$]);
    expect_event(1, EV_FRAMES_CLOSED);
    run_codewords();
  endtask

  task automatic test_errors();
    bytes_t d;
    // uncorrectable codeword holding a DBRu, a held fragment, a frame end and the start of another frame
    burst_begin(0, .dbru(1), .report(24'h000777));
    xgem(16'h730, payload(59, 32), .lf(0));
    xgem(16'h700, payload(60, 120));
    xgem(16'h701, payload(61, 150));
    d = payload(62, 100);
    xgem(16'h702, d);
    burst_end(.uncorrectable_cw(0));
    expect_event(0, EV_DBRU_DROPPED);
    expect_event(0, EV_FRAMES_ABORTED, 3);
    expect_frame(0, 16'h702, d);
    expect_event(0, EV_FRAMES_CLOSED);
    // the tail of the lost fragment is dropped, a later frame on its Port-ID is not
    burst_begin(0);
    xgem(16'h730, payload(58, 44));
    d = payload(57, 20);
    xgem(16'h730, d);
    expect_frame(0, 16'h730, d);
    d = payload(63, 40);
    xgem(16'h710, d);
    expect_frame(0, 16'h710, d);
    xgem(16'h711, payload(64, 40), .hec_bad(1));
    xgem(16'h712, payload(65, 40));
    burst_end();
    expect_event(0, EV_XGEM_HEC_ERR);
    expect_event(0, EV_FRAMES_CLOSED, 2);
    // burst header error and ONU-ID mismatch drop the burst
    burst_begin(1, .dbru(1), .report(24'h000001), .header_bad(1));
    xgem(16'h720, payload(66, 40));
    burst_end();
    expect_event(1, EV_BURST_HEC_ERR);
    burst_begin(1, .header_onu(9));
    xgem(16'h721, payload(67, 40));
    burst_end();
    expect_event(1, EV_ONU_MISMATCH);
    // DBRu CRC error, BIP error
    burst_begin(1, .dbru(1), .report(24'h000002), .dbru_bad(1));
    d = payload(68, 33);
    xgem(16'h722, d);
    burst_end(.bip_bad(1));
    expect_frame(1, 16'h722, d);
    expect_event(1, EV_DBRU_CRC_ERR);
    expect_event(1, EV_BIP_ERR);
    expect_event(1, EV_FRAMES_CLOSED);
    // truncated burst cuts the frame that runs into it
    burst_begin(1);
    d = payload(69, 50);
    xgem(16'h723, d);
    xgem(16'h724, payload(70, 600));
    burst_end(.trunc_cw(1));
    expect_frame(1, 16'h723, d);
    expect_event(1, EV_FRAMES_CLOSED);
    expect_event(1, EV_FRAMES_ABORTED);
    interleave();
    run_codewords();
  endtask

  task automatic test_alternate();
    bytes_t sdu[2][3];
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 3; i++) sdu[p][i] = payload(80 + 3 * p + i, 500 + 211 * i + 3 * p);
    end
    for (int p = 0; p < 2; p++) begin
      burst_begin(p, .dbru(1), .report(24'h10 + p));
      for (int i = 0; i < 3; i++) xgem(16'h800 + i, sdu[p][i][0:130 + i], .lf(0));
      burst_end(.min_cw(3));
      expected_reports[p].push_back(24'h10 + p);
      expect_event(p, EV_DBRU_OK);
    end
    for (int p = 0; p < 2; p++) begin
      burst_begin(p);
      for (int i = 0; i < 3; i++) begin
        xgem(16'h800 + i, sdu[p][i][131 + i:$]);
        expect_frame(p, 16'h800 + i, sdu[p][i]);
      end
      burst_end();
      expect_event(p, EV_FRAMES_CLOSED, 3);
    end
    interleave();
    run_codewords();
  endtask

  task automatic test_rx_down();
    burst_begin(0);
    xgem(16'h900, payload(90, 700), .lf(0));
    xgem(16'h901, payload(91, 70), .lf(0));
    burst_end();
    burst_begin(1);
    xgem(16'h902, payload(92, 300), .lf(0));
    burst_end();
    interleave();
    run_codewords();
    repeat (30) @(posedge clk);
    if (held_any != 2'b11 || parser_idle) fail("held fragments should keep the parser busy");
    rx_down <= 1;
    repeat (40) @(posedge clk);
    rx_down <= 0;
    expect_event(0, EV_FRAMES_ABORTED, 2);
    expect_event(1, EV_FRAMES_ABORTED, 1);
    // traffic after the reset
    burst_begin(0);
    begin
      bytes_t d = payload(93, 99);
      xgem(16'h900, d);
      expect_frame(0, 16'h900, d);
    end
    burst_end();
    expect_event(0, EV_FRAMES_CLOSED);
    run_codewords();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    string name;
    for (int p = 0; p < PAGES; p++) begin
      owner[p] = -1;
      next_page[p] = -1;
      free_list.push_back(p);
    end
    for (int p = 0; p < 2; p++) begin
      refill_due[p].push_back(0);
      refill_due[p].push_back(0);
    end
    foreach (check_event[e]) check_event[e] = 1;
    check_event[EV_IDLE_XGEM] = 0;
    if (!$value$plusargs("test=%s", name)) name = "small";
    if ($test$plusargs("gap")) gap_cycles = 3;
    repeat (5) @(posedge clk);
    rst_n <= 1;
    repeat (5) @(posedge clk);
    case (name)
      "small": test_small();
      "tiny": test_tiny();
      "flood": test_flood();
      "rate": test_rate();
      "mixed": test_mixed();
      "fill": test_fill();
      "room": test_room();
      "large": test_large();
      "pages": test_pages();
      "fragments": test_fragments();
      "timeout": test_timeout();
      "errors": test_errors();
      "alternate": test_alternate();
      "rx_down": test_rx_down();
      default: fail({"unknown test ", name});
    endcase
    finish_test();
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
