// Unit testbench of the burst buffer and streamer, with message sources standing in for the partitions
`timescale 1ns / 1ps

module tb_bbuf;

  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // buffer side
  logic [5:0] quota = 6'd24;
  logic [3:0] buf_valid = '0;
  logic [3:0][1:0] buf_op;
  logic [3:0] buf_port;
  logic [3:0][5:0] buf_page;
  logic [3:0][4:0] buf_addr;
  logic [3:0][7:0] buf_mask;
  logic [3:0][63:0] buf_data;
  logic [3:0][1:0] page_req = '0;
  logic [3:0] part_open = '1;
  logic [3:0] page_valid;
  logic [3:0] page_port;
  logic [3:0][5:0] page_num;
  logic [3:0] part_flush = '0;
  logic [3:0] part_quiet;
  logic [3:0] scan_req = '0;
  logic [3:0] scan_done;

  logic [1:0] oq_valid;
  logic [1:0][34:0] oq_desc;
  logic [1:0] oq_pop;
  logic [5:0] next_rd_page;
  logic [1:0][5:0] next_rd_data;
  logic [7:0] rd_valid;
  logic [7:0][8:0] rd_addr;
  logic [7:0] rd_grant;
  logic [7:0] rd_return;
  logic [7:0][63:0] rd_data;
  logic [1:0] ret_valid;
  logic [5:0] ret_page;
  logic [1:0][6:0] free_count;
  logic [1:0][1:0] frame_dropped;

  logic frame_valid;
  logic [255:0] frame_data;
  logic [15:0] frame_xgem_id;
  logic [2:0] frame_port;
  logic frame_sof;
  logic frame_eof;
  logic [5:0] frame_bytes;
  logic frame_ready = 1'b1;
  logic frame_done;

  usrx_burst_buffer u_bbuf (
    .clk(clk), .rst_n(rst_n), .quota(quota),
    .buf_valid(buf_valid), .buf_op(buf_op), .buf_port(buf_port), .buf_page(buf_page), .buf_addr(buf_addr),
    .buf_mask(buf_mask), .buf_data(buf_data), .page_req(page_req),
    .part_open(part_open), .page_valid(page_valid), .page_port(page_port), .page_num(page_num),
    .part_flush(part_flush), .part_quiet(part_quiet), .scan_req(scan_req), .scan_done(scan_done),
    .oq_valid(oq_valid), .oq_desc(oq_desc), .oq_pop(oq_pop),
    .next_rd_page(next_rd_page), .next_rd_data(next_rd_data),
    .rd_valid(rd_valid), .rd_addr(rd_addr), .rd_grant(rd_grant), .rd_return(rd_return), .rd_data(rd_data),
    .ret_valid(ret_valid), .ret_page(ret_page), .free_count(free_count), .frame_dropped(frame_dropped)
  );

  usrx_streamer u_stream (
    .clk(clk), .rst_n(rst_n),
    .oq_valid(oq_valid), .oq_desc(oq_desc), .oq_pop(oq_pop),
    .next_rd_page(next_rd_page), .next_rd_data(next_rd_data),
    .rd_valid(rd_valid), .rd_addr(rd_addr), .rd_grant(rd_grant), .rd_return(rd_return), .rd_data(rd_data),
    .ret_valid(ret_valid), .ret_page(ret_page),
    .frame_valid(frame_valid), .frame_data(frame_data), .frame_xgem_id(frame_xgem_id), .frame_port(frame_port),
    .frame_sof(frame_sof), .frame_eof(frame_eof), .frame_bytes(frame_bytes), .frame_ready(frame_ready),
    .frame_done(frame_done)
  );

  // bench state
  int errors = 0;
  longint cycle = 0;
  int seed = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [7:0] pattern(input int tag, input int index);
    return 8'((tag * 131) ^ (index * 7) ^ (index >> 8));
  endfunction

  // expected frames per global port, in CLOSE order
  typedef struct {
    int tag;
    int length;
    int xgem;
    longint closed_at;
    int part;
  } frame_t;

  frame_t expected [8][$];
  longint reset_at [4][$];

  // a frame closed shortly before its partition's reset may be lost with the reset
  function automatic bit at_risk(input frame_t frame);
    foreach (reset_at[frame.part][k]) begin
      if (frame.closed_at > reset_at[frame.part][k] - 200 && frame.closed_at <= reset_at[frame.part][k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction
  int frames_seen = 0;
  int frames_closed = 0;
  int frames_aborted = 0;
  int frames_skipped = 0;
  int frames_missing = 0;
  int drops_seen = 0;
  bit drops_allowed = 1'b0;
  longint lines_out = 0;

  // page supply per local port of each partition
  int spare [4][2][$];
  int outstanding [4][2];
  bit source_on [4];
  bit source_busy [4];
  int idle_percent = 0;
  int max_length = 300;
  int min_length = 1;
  int abort_percent = 0;

  typedef struct {
    logic [1:0] op;
    logic port;
    logic [5:0] page;
    logic [4:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
  } message_t;

  message_t outbox [4][$];
  int next_tag = 1;
  int epoch [4];
  bit quota_mode = 1'b0;

  // page requests: spare plus outstanding kept at two per port
  always @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int port = 0; port < 2; port++) begin
        if (page_valid[part] && page_port[part] == port[0]) begin
          spare[part][port].push_back(int'(page_num[part]));
          outstanding[part][port]--;
        end
      end
    end
    for (int part = 0; part < 4; part++) begin
      for (int port = 0; port < 2; port++) begin
        if (quota_mode && part == 0) begin
          continue;
        end
        if ((source_on[part] || source_busy[part]) && !part_flush[part] && spare[part][port].size() + outstanding[part][port] < 2) begin
          page_req[part][port] <= 1'b1;
          outstanding[part][port]++;
        end else begin
          page_req[part][port] <= 1'b0;
        end
      end
    end
  end

  // message drivers, one message a cycle at most
  always @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      buf_valid[part] <= 1'b0;
      if (!part_flush[part] && outbox[part].size() != 0 && $urandom_range(99) >= idle_percent) begin
        message_t message;
        message = outbox[part].pop_front();
        buf_valid[part] <= 1'b1;
        buf_op[part] <= message.op;
        buf_port[part] <= message.port;
        buf_page[part] <= message.page;
        buf_addr[part] <= message.addr;
        buf_mask[part] <= message.mask;
        buf_data[part] <= message.data;
        if (message.op == 2'd2) begin
          frame_t frame;
          frame.tag = int'(message.data[63:32]);
          frame.length = int'(message.data[10:0]);
          frame.xgem = int'(message.data[26:11]);
          frame.closed_at = cycle;
          frame.part = part;
          expected[2 * part + int'(message.port)].push_back(frame);
          frames_closed++;
        end
      end
    end
  end

  task automatic take_page(input int part, input int port, output int page);
    while (spare[part][port].size() == 0 || part_flush[part]) begin
      @(posedge clk);
    end
    page = spare[part][port].pop_front();
  endtask

  // one frame into the outbox, a word at a time so that the outbox stays short
  task automatic send_frame(input int part, input int port, input int length, input bit abort_it);
    int tag;
    int first_page;
    int page;
    int xgem;
    int words;
    int start_epoch;
    message_t message;
    tag = next_tag++;
    xgem = (tag * 37) & 16'hFFFF;
    words = (length + 7) / 8;
    start_epoch = epoch[part];
    take_page(part, port, first_page);
    page = first_page;
    for (int word = 0; word < words; word++) begin
      if (word != 0 && word % 32 == 0) begin
        int next;
        take_page(part, port, next);
        if (epoch[part] != start_epoch) begin
          return;
        end
        message = '{op: 2'd1, port: port[0], page: 6'(page), addr: '0, mask: '0, data: 64'(next)};
        outbox[part].push_back(message);
        page = next;
      end
      message.op = 2'd0;
      message.port = port[0];
      message.page = 6'(page);
      message.addr = {3'((word % 32) / 4), 2'(word % 4)};
      for (int b = 0; b < 8; b++) begin
        message.mask[7 - b] = (8 * word + b < length);
        message.data[63 - 8 * b -: 8] = (8 * word + b < length) ? pattern(tag, 8 * word + b) : 8'h00;
      end
      outbox[part].push_back(message);
      while (outbox[part].size() > 4) begin
        @(posedge clk);
      end
      if (epoch[part] != start_epoch) begin
        return;
      end
    end
    if (abort_it) begin
      message = '{op: 2'd3, port: port[0], page: 6'(first_page), addr: '0, mask: '0, data: 64'(page)};
      frames_aborted++;
    end else begin
      message = '{op: 2'd2, port: port[0], page: 6'(first_page), addr: '0, mask: '0,
                  data: {32'(tag), 5'd0, 16'(xgem), 11'(length)}};
    end
    outbox[part].push_back(message);
  endtask

  // several open chains per port, then all their aborts back to back, as at an rx reset
  task automatic abort_burst(input int part, input int chains);
    int first [$];
    int last [$];
    int ports [$];
    message_t message;
    for (int chain = 0; chain < chains; chain++) begin
      int port;
      int page;
      int length;
      port = chain % 2;
      length = $urandom_range(700, 200);
      take_page(part, port, page);
      first.push_back(page);
      ports.push_back(port);
      for (int word = 0; word < (length + 7) / 8; word++) begin
        if (word != 0 && word % 32 == 0) begin
          int next;
          take_page(part, port, next);
          message = '{op: 2'd1, port: port[0], page: 6'(page), addr: '0, mask: '0, data: 64'(next)};
          outbox[part].push_back(message);
          page = next;
        end
        message = '{op: 2'd0, port: port[0], page: 6'(page), addr: {3'((word % 32) / 4), 2'(word % 4)},
                    mask: 8'hFF, data: 64'(word)};
        outbox[part].push_back(message);
        while (outbox[part].size() > 4) begin
          @(posedge clk);
        end
      end
      last.push_back(page);
    end
    for (int chain = 0; chain < chains; chain++) begin
      message = '{op: 2'd3, port: ports[chain][0], page: 6'(first[chain]), addr: '0, mask: '0,
                  data: 64'(last[chain])};
      outbox[part].push_back(message);
      frames_aborted++;
    end
  endtask

  task automatic source(input int part);
    while (source_on[part]) begin
      int port;
      int length;
      port = $urandom_range(1);
      length = $urandom_range(max_length, min_length);
      source_busy[part] = 1'b1;
      send_frame(part, port, length, $urandom_range(99) < abort_percent);
      source_busy[part] = 1'b0;
      if (part_flush[part]) begin
        while (part_flush[part]) begin
          @(posedge clk);
        end
      end
    end
  endtask

  // frame checker
  int line_index [8];
  frame_t current [8];
  bit in_frame [8];

  always @(posedge clk) begin
    drops_seen += $countones(frame_dropped);
    if (rst_n && frame_valid && frame_ready) begin
      int port;
      lines_out++;
      port = int'(frame_port);
      if (frame_sof) begin
        bit found;
        found = 1'b0;
        if (in_frame[port]) begin
          fail($sformatf("port %0d: new frame before the end of the last", port));
        end
        while (!found && expected[port].size() != 0) begin
          frame_t head;
          head = expected[port].pop_front();
          if (head.xgem == int'(frame_xgem_id)) begin
            found = 1'b1;
            current[port] = head;
          end else if (at_risk(head)) begin
            frames_skipped++;
          end else if (drops_allowed) begin
            frames_missing++;
          end else begin
            fail($sformatf("port %0d: frame with tag %0d missing", port, head.tag));
          end
        end
        if (!found) begin
          fail($sformatf("port %0d: unexpected frame, Port-ID %0h", port, frame_xgem_id));
        end
        in_frame[port] = found;
        line_index[port] = 0;
      end
      if (in_frame[port]) begin
        int remaining;
        remaining = current[port].length - 32 * line_index[port];
        if (int'(frame_xgem_id) != current[port].xgem) begin
          fail($sformatf("port %0d: Port-ID changed inside a frame", port));
        end
        if (frame_bytes != 6'(remaining > 32 ? 32 : remaining) || frame_eof != (remaining <= 32)) begin
          fail($sformatf("port %0d: line %0d has %0d bytes, eof %0d, expected %0d left",
                         port, line_index[port], frame_bytes, frame_eof, remaining));
        end
        for (int b = 0; b < 32 && b < remaining; b++) begin
          if (frame_data[255 - 8 * b -: 8] != pattern(current[port].tag, 32 * line_index[port] + b)) begin
            fail($sformatf("port %0d: tag %0d byte %0d is %0h, expected %0h", port, current[port].tag,
                           32 * line_index[port] + b, frame_data[255 - 8 * b -: 8],
                           pattern(current[port].tag, 32 * line_index[port] + b)));
            break;
          end
        end
        line_index[port]++;
        if (frame_eof) begin
          in_frame[port] = 1'b0;
          frames_seen++;
        end
      end
    end
  end

  // random back-pressure
  int ready_percent = 100;

  always @(posedge clk) begin
    frame_ready <= ($urandom_range(99) < ready_percent);
  end

  // partition reset as the clock and reset control runs it
  task automatic reset_partition(input int part);
    part_flush[part] <= 1'b1;
    part_open[part] <= 1'b0;
    reset_at[part].push_back(cycle);
    @(posedge clk);
    @(posedge clk);
    while (!part_quiet[part]) begin
      @(posedge clk);
    end
    scan_req[part] <= 1'b1;
    @(posedge clk);
    while (!scan_done[part]) begin
      @(posedge clk);
    end
    scan_req[part] <= 1'b0;
    epoch[part]++;
    outbox[part].delete();
    for (int port = 0; port < 2; port++) begin
      spare[part][port].delete();
      outstanding[part][port] = 0;
    end
    repeat (4) @(posedge clk);
    part_flush[part] <= 1'b0;
    part_open[part] <= 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (waited < limit && quiet < 100) begin
      @(posedge clk);
      waited++;
      if (frame_valid || oq_valid != 2'b00 || outbox[0].size() != 0 || outbox[1].size() != 0
          || outbox[2].size() != 0 || outbox[3].size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < 100) begin
      fail("the buffer did not drain");
    end
  endtask

  task automatic check_all_pages_back(input string when);
    if ($test$plusargs("trace")) begin
      $display("%s: cycle %0d free %0d %0d quiet %b oq %b", when, cycle, free_count[0], free_count[1], part_quiet, oq_valid);
      for (int port = 0; port < 8; port++) begin
        foreach (expected[port][k]) begin
          $display("  port %0d tag %0d closed at %0d", port, expected[port][k].tag, expected[port][k].closed_at);
        end
      end
    end
    for (int part = 0; part < 4; part++) begin
      reset_partition(part);
    end
    repeat (80) @(posedge clk);
    if (free_count[0] != 7'd64 || free_count[1] != 7'd64) begin
      fail($sformatf("%s: free pages %0d and %0d, expected 64 each", when, free_count[0], free_count[1]));
    end
    for (int port = 0; port < 8; port++) begin
      while (expected[port].size() != 0) begin
        frame_t head;
        head = expected[port].pop_front();
        if (at_risk(head)) begin
          frames_skipped++;
        end else if (drops_allowed) begin
          frames_missing++;
        end else begin
          fail($sformatf("%s: port %0d frame tag %0d never streamed", when, port, head.tag));
        end
      end
    end
  endtask

  task automatic run_sources(input int cycles);
    for (int part = 0; part < 4; part++) begin
      source_on[part] = 1'b1;
    end
    repeat (cycles) @(posedge clk);
    stop_sources();
  endtask

  task automatic stop_sources();
    for (int part = 0; part < 4; part++) begin
      source_on[part] = 1'b0;
    end
    while (source_busy[0] || source_busy[1] || source_busy[2] || source_busy[3]) begin
      @(posedge clk);
    end
  endtask

  // one process per partition, running while its source is on
  for (genvar part = 0; part < 4; part++) begin : g_source
    initial begin
      forever begin
        @(posedge clk);
        if (source_on[part]) begin
          source(part);
        end
      end
    end
  end

  // quota: a port that keeps asking gets no more than its quota
  task automatic quota_test();
    int granted;
    quota <= 6'd3;
    quota_mode = 1'b1;
    granted = 0;
    for (int step = 0; step < 40; step++) begin
      page_req[0] <= 2'b01;
      @(posedge clk);
      if (page_valid[0] && page_port[0] == 1'b0) begin
        granted++;
      end
    end
    page_req[0] <= 2'b00;
    quota_mode = 1'b0;
    repeat (6) @(posedge clk);
    if (granted != 3) begin
      fail($sformatf("quota 3 gave %0d pages", granted));
    end
    if (free_count[0] != 7'd61) begin
      fail($sformatf("free pages %0d after three grants", free_count[0]));
    end
    quota <= 6'd24;
    reset_partition(0);
    repeat (4) @(posedge clk);
    if (free_count[0] != 7'd64) begin
      fail($sformatf("free pages %0d after the reset return", free_count[0]));
    end
    $display("quota: %0d pages granted at quota 3, all back after the reset", granted);
  endtask

  // small frames near line rate must all pass
  task automatic small_frames();
    longint start_cycle;
    longint start_lines;
    min_length = 60;
    max_length = 110;
    abort_percent = 5;
    idle_percent = 25;
    ready_percent = 100;
    start_cycle = cycle;
    start_lines = lines_out;
    run_sources(4000);
    $display("small frames: %0d lines in %0d cycles", lines_out - start_lines, cycle - start_cycle);
    wait_drained(20000);
    if (drops_seen != 0) begin
      fail($sformatf("%0d frames dropped below line rate", drops_seen));
    end
    $display("small frames: %0d closed, %0d aborted, %0d streamed", frames_closed, frames_aborted, frames_seen);
  endtask

  // overload with back-pressure: every missing frame is a counted drop
  task automatic overload();
    int missing_before;
    int skipped_before;
    int drops_before;
    missing_before = frames_missing;
    skipped_before = frames_skipped;
    drops_before = drops_seen;
    drops_allowed = 1'b1;
    idle_percent = 0;
    ready_percent = 70;
    run_sources(3000);
    wait_drained(20000);
    check_all_pages_back("after the overload");
    drops_allowed = 1'b0;
    if (drops_seen - drops_before < frames_missing - missing_before
        || drops_seen - drops_before > frames_missing - missing_before + frames_skipped - skipped_before) begin
      fail($sformatf("overload: %0d frames missing and %0d lost at resets, but %0d drops counted",
                     frames_missing - missing_before, frames_skipped - skipped_before, drops_seen - drops_before));
    end
    $display("overload: %0d frames dropped and counted", drops_seen - drops_before);
  endtask

  // partition reset while its frames are queued and streaming
  task automatic resets_in_streaming();
    int missing_before;
    int drops_before;
    int skipped_before;
    missing_before = frames_missing;
    skipped_before = frames_skipped;
    drops_before = drops_seen;
    drops_allowed = 1'b1;
    min_length = 40;
    max_length = 900;
    idle_percent = 10;
    abort_percent = 5;
    ready_percent = 100;
    for (int part = 0; part < 4; part++) begin
      source_on[part] = 1'b1;
    end
    repeat (600) @(posedge clk);
    ready_percent = 5;
    repeat (300) @(posedge clk);
    reset_partition(1);
    repeat (200) @(posedge clk);
    ready_percent = 60;
    repeat (300) @(posedge clk);
    reset_partition(2);
    repeat (1500) @(posedge clk);
    stop_sources();
    ready_percent = 100;
    wait_drained(40000);
    check_all_pages_back("after the resets in streaming");
    drops_allowed = 1'b0;
    // a dropped frame closed just before a reset cannot be told from one lost with the reset
    if (drops_seen - drops_before < frames_missing - missing_before
        || drops_seen - drops_before > frames_missing - missing_before + frames_skipped - skipped_before) begin
      fail($sformatf("resets: %0d frames missing and %0d lost at resets, but %0d drops counted",
                     frames_missing - missing_before, frames_skipped - skipped_before, drops_seen - drops_before));
    end
    $display("resets: %0d closed, %0d streamed, %0d lost at resets, %0d dropped in all",
             frames_closed, frames_seen, frames_skipped, drops_seen);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    quota_test();

    // all four partitions in phase, no idle cycles, long frames
    min_length = 2000;
    max_length = 2000;
    idle_percent = 0;
    run_sources(3000);
    wait_drained(20000);
    $display("in phase: %0d frames closed, %0d streamed", frames_closed, frames_seen);

    small_frames();
    overload();

    // mixed lengths with idle cycles
    min_length = 1;
    max_length = 2000;
    idle_percent = 30;
    ready_percent = 70;
    run_sources(6000);
    wait_drained(40000);
    $display("mixed: %0d closed, %0d aborted, %0d streamed", frames_closed, frames_aborted, frames_seen);
    check_all_pages_back("after the mixed run");

    resets_in_streaming();

    // eight chains of each partition aborted back to back
    quota <= 6'd48;
    for (int part = 0; part < 4; part++) begin
      source_busy[part] = 1'b1;
    end
    fork
      abort_burst(0, 8);
      abort_burst(1, 8);
      abort_burst(2, 8);
      abort_burst(3, 8);
    join
    for (int part = 0; part < 4; part++) begin
      source_busy[part] = 1'b0;
    end
    wait_drained(2000);
    check_all_pages_back("after the abort bursts");
    quota <= 6'd24;

    if (frames_seen < 100) begin
      fail("too few frames streamed");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle % 5000 == 0 && $test$plusargs("trace")) begin
      $display("cycle %0d: closed %0d seen %0d free %0d %0d outbox %0d %0d %0d %0d oq %b spare %0d/%0d quiet %b",
               cycle, frames_closed, frames_seen, free_count[0], free_count[1], outbox[0].size(), outbox[1].size(),
               outbox[2].size(), outbox[3].size(), oq_valid, spare[0][0].size(), outstanding[0][0], part_quiet);
    end
  end

  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
