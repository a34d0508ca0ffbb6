// Top-level self-checking testbench of the upstream receiver
`timescale 1ns/1ps

module usrx_tb;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SOFT_RESET = 16'h0001;
  localparam logic [15:0] REG_STOP_ENABLE = 16'h0002;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0003;
  localparam logic [15:0] REG_PAGE_QUOTA = 16'h0004;
  localparam logic [15:0] REG_FREE_PAGES = 16'h0005;
  localparam logic [15:0] REG_GRANTS_FORWARDED = 16'h000E;
  localparam logic [31:0] TOP_ID = 32'h5553_5258;
  localparam logic [31:0] FREE_PAGES_IDLE = 32'h0038_0038;
  localparam logic [7:0] PART_ID = 8'h00;
  localparam logic [7:0] PART_REASM_TIMEOUT = 8'h01;
  localparam logic [7:0] PART_BURST_IDLE_TIMEOUT = 8'h02;
  localparam logic [7:0] PART_STATUS = 8'h03;
  localparam int EV_BURST_PAIRED = 0;
  localparam int EV_BURST_NO_GRANT = 1;
  localparam int EV_GRANT_STALE = 2;
  localparam int EV_BURST_TRUNCATED = 4;
  localparam int EV_CW_DECODED = 5;
  localparam int EV_CW_CORRECTED = 6;
  localparam int EV_CW_UNCORRECTABLE = 7;
  localparam int EV_SYMBOLS_CORRECTED = 8;
  localparam int EV_FRAMES_ABORTED = 16;
  localparam int EV_FIFO_OVERFLOW = 21;

  // minimum reset lengths
  localparam real RST_CORE_NS = 38.6;
  localparam real RST_RX_NS = 70.0;
  localparam real RST_REG_NS = 330.0;
  localparam int ACK_LIMIT = 64;
  localparam int GRANT_STALL_LIMIT = 16;

  // receive FIFO
  // RX_FIFO_WORDS must match the depth of usrx_rx_fifo, because the runs that count FIFO_OVERFLOW size
  // their bursts from it. OVERFLOW_WORDS SerDes data words make 12 FIFO words more than an empty FIFO holds.
  localparam int RX_FIFO_WORDS = 64;
  localparam int OVERFLOW_WORDS = 2 * (RX_FIFO_WORDS + 12);

  // case files
  localparam int LINE_MAX = 32768;
  localparam int FRAME_MAX = 8192;
  localparam int GRANT_MAX = 8192;
  localparam int REPORT_MAX = 4096;
  localparam int REG_MAX = 1024;
  localparam int EVENT_MAX = 256;

  // event kinds
  localparam int RX_STOP = 1;
  localparam int PCLK_STOP = 2;
  localparam int RST = 3;
  localparam int SOFT_RST = 4;
  localparam int RX_RST = 5;
  localparam int REG_RST = 6;
  localparam int ALL_RST = 7;

  // clocks
  real core_period = 8.695;
  real reg_period = 20.0;
  real rx_period [4] = '{12.86, 12.86, 12.86, 12.86};
  real rx_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  bit rx_running [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit clocks_on = 1'b0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #3.1;
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // A stopped rx_clk holds its level, so a stop can fall in either phase.
  for (genvar pair = 0; pair < 4; pair++) begin : g_rx_clock
    initial begin
      wait (clocks_on);
      #(rx_phase[pair]);
      forever begin
        #(rx_period[pair] / 2.0);
        if (!rx_running[pair])
          wait (rx_running[pair]);
        rx_clk[pair] = ~rx_clk[pair];
      end
    end
  end

  // dut
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;

  // A reset can fall on a clock edge, and the asynchronous clear it starts may
  // then land after a check in the same time step. Outputs are therefore judged
  // under a reset only from the first edge after the one it fell on.
  realtime rst_fall_time = 0.0;
  realtime reg_rst_fall_time = 0.0;

  function automatic bit core_reset_settled();
    return !rst_n && $realtime > rst_fall_time;
  endfunction

  function automatic bit reg_reset_settled();
    return !reg_rst_n && $realtime > reg_rst_fall_time;
  endfunction

  logic [31:0] serdes_word [8] = '{default: 32'h0};
  logic [7:0] serdes_strobe = 8'b0;

  logic grant_valid = 1'b0;
  logic [63:0] grant_data = '0;
  logic grant_ready;

  logic dbru_valid;
  logic [2:0] dbru_port;
  logic [13:0] dbru_alloc_id;
  logic [23:0] dbru_report;
  logic dbru_ready = 1'b0;

  logic frame_valid;
  logic [255:0] frame_data;
  logic [15:0] frame_xgem_id;
  logic [2:0] frame_port;
  logic frame_sof;
  logic frame_eof;
  logic [5:0] frame_bytes;
  logic frame_ready = 1'b0;

  logic cpu_req = 1'b0;
  logic cpu_wr = 1'b0;
  logic [15:0] cpu_addr = '0;
  logic [31:0] cpu_wdata = '0;
  logic cpu_ack;
  logic [31:0] cpu_rdata;

  logic [19:0] scan_out;

  usrx_top dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .rx_rst_n        (rx_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'b0),
    .scan_out        (scan_out),
    .serdes_word_0   (serdes_word[0]),
    .serdes_strobe_0 (serdes_strobe[0]),
    .serdes_word_1   (serdes_word[1]),
    .serdes_strobe_1 (serdes_strobe[1]),
    .serdes_word_2   (serdes_word[2]),
    .serdes_strobe_2 (serdes_strobe[2]),
    .serdes_word_3   (serdes_word[3]),
    .serdes_strobe_3 (serdes_strobe[3]),
    .serdes_word_4   (serdes_word[4]),
    .serdes_strobe_4 (serdes_strobe[4]),
    .serdes_word_5   (serdes_word[5]),
    .serdes_strobe_5 (serdes_strobe[5]),
    .serdes_word_6   (serdes_word[6]),
    .serdes_strobe_6 (serdes_strobe[6]),
    .serdes_word_7   (serdes_word[7]),
    .serdes_strobe_7 (serdes_strobe[7]),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .grant_ready     (grant_ready),
    .dbru_valid      (dbru_valid),
    .dbru_port       (dbru_port),
    .dbru_alloc_id   (dbru_alloc_id),
    .dbru_report     (dbru_report),
    .dbru_ready      (dbru_ready),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_xgem_id   (frame_xgem_id),
    .frame_port      (frame_port),
    .frame_sof       (frame_sof),
    .frame_eof       (frame_eof),
    .frame_bytes     (frame_bytes),
    .frame_ready     (frame_ready),
    .cpu_req         (cpu_req),
    .cpu_wr          (cpu_wr),
    .cpu_addr        (cpu_addr),
    .cpu_wdata       (cpu_wdata),
    .cpu_ack         (cpu_ack),
    .cpu_rdata       (cpu_rdata)
  );

  // results
  string test_name = "workload";
  int errors = 0;
  int frames_matched = 0;
  int frames_skipped = 0;
  int reports_matched = 0;
  int reports_skipped = 0;
  int register_checks = 0;
  bit judging = 1'b0;
  real watchdog_ns = 400000.0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 400)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, what);
  endfunction

  task automatic finish_run();
    $display("bench %s: %0d bursts driven (%0d cut by a stop), %0d grants taken, %0d frames streamed",
             test_name, bursts_driven, bursts_cut, grants_taken, frames_seen);
    $display("bench %s: %0d frames and %0d reports matched, %0d frames and %0d reports may-lose and missing, %0d register checks",
             test_name, frames_matched, reports_matched, frames_skipped, reports_skipped, register_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // case storage
  string case_name;
  logic [31:0] case_info [0:15];
  logic [95:0] grant_mem [0:GRANT_MAX-1];
  logic [31:0] line_mem [0:8*LINE_MAX-1];
  logic [255:0] frame_mem [0:8*FRAME_MAX-1];
  logic [63:0] report_mem [0:REPORT_MAX-1];
  logic [127:0] reg_mem [0:REG_MAX-1];
  logic [95:0] event_mem [0:EVENT_MAX-1];

  int grant_count;
  int report_count;
  int reg_count;
  int event_count;
  int stimulus_end;
  int drain_limit;
  int burst_cycle [int];

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "case.hex"}, case_info);
    $readmemh({folder, "grants.hex"}, grant_mem);
    $readmemh({folder, "dbru.hex"}, report_mem);
    $readmemh({folder, "regs.hex"}, reg_mem);
    $readmemh({folder, "events.hex"}, event_mem);
    for (int port = 0; port < 8; port++) begin
      $readmemh($sformatf("%sline%0d.hex", folder, port), line_mem, port * LINE_MAX);
      $readmemh($sformatf("%sframes%0d.hex", folder, port), frame_mem, port * FRAME_MAX);
    end
    if (case_info[0] != 32'd1)
      fail($sformatf("case %s: format version %0d", name, case_info[0]));
    grant_count = int'(grant_mem[0][31:0]);
    report_count = int'(report_mem[0][31:0]);
    reg_count = int'(reg_mem[0][31:0]);
    event_count = int'(event_mem[0][31:0]);
    stimulus_end = int'(case_info[1]);
    drain_limit = int'(case_info[2]);

    // burst start cycles by id, for reports
    burst_cycle.delete();
    for (int port = 0; port < 8; port++) begin
      int address = port * LINE_MAX + 1;
      for (int burst = 0; burst < int'(line_mem[port * LINE_MAX]); burst++) begin
        burst_cycle[int'(line_mem[address + 2][15:0])] = int'(line_mem[address]);
        address += int'(line_mem[address + 1]) + 3;
      end
    end
  endtask

  // clock setup from the case
  task automatic set_clocks();
    core_period = real'(case_info[3]) / 1000.0;
    for (int pair = 0; pair < 4; pair++) begin
      rx_period[pair] = real'(case_info[4 + pair]) / 1000.0;
      rx_phase[pair] = real'($urandom_range(9999)) / 10000.0 * rx_period[pair];
    end
  endtask

  // case time
  int case_cycle = 0;
  bit case_running = 1'b0;
  int cut_cycle = 32'h7FFF_FFFF;
  int event_mask = 8'hFE;

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (case_running)
      case_cycle <= case_cycle + 1;
  end

  // core_clk edges to a fraction of a cycle, the same whichever side of an edge it is read from
  int core_rises = 0;
  realtime core_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_rises++;
    core_rise_time = $realtime;
  end

  function automatic real core_position();
    return real'(core_rises) + ($realtime - core_rise_time) / core_period;
  endfunction

  // events applied in this run
  function automatic bit event_applied(int index);
    logic [95:0] record;
    record = event_mem[index];
    return event_mask[record[31:24]] && int'(record[95:64]) <= cut_cycle;
  endfunction

  function automatic bit rx_stopped_window(int pair, int cycle);
    for (int index = 1; index <= event_count; index++) begin
      logic [95:0] record;
      record = event_mem[index];
      if (event_applied(index) && record[31:24] == RX_STOP && record[23:16] == pair &&
          cycle >= int'(record[95:64]) && cycle <= int'(record[63:32]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // expected frames and reports
  int frame_queue [8][$];
  int report_queue [8][$];

  task automatic load_expectations();
    for (int port = 0; port < 8; port++) begin
      int address;
      int count;
      frame_queue[port].delete();
      report_queue[port].delete();
      address = port * FRAME_MAX;
      count = int'(frame_mem[address][31:0]);
      address++;
      for (int frame = 0; frame < count; frame++) begin
        logic [255:0] header;
        header = frame_mem[address];
        if (header[255:224] != 32'h4652_4D48 || header[34:32] != port[2:0]) begin
          fail($sformatf("case %s: frames%0d.hex misaligned at frame %0d", case_name, port, frame));
          break;
        end
        if (int'(header[127:96]) <= cut_cycle)
          frame_queue[port].push_back(address);
        address += 1 + (int'(header[15:0]) + 31) / 32;
      end
    end
    for (int index = 1; index <= report_count; index++) begin
      logic [63:0] record;
      int burst;
      record = report_mem[index];
      burst = int'(record[39:24]);
      if (!burst_cycle.exists(burst) || burst_cycle[burst] <= cut_cycle)
        report_queue[record[58:56]].push_back(index);
    end
  endtask

  // grant driver
  int grant_next = 1;
  int grants_taken = 0;
  bit grant_early = 1'b0;

  bit grant_withdraw = 1'b0;
  logic [63:0] direct_queue [$];
  logic [63:0] direct_grant = '0;
  int direct_taken_cycle = 0;

  // Transfers are seen at the rising edge and inputs change at the falling edge.
  bit grant_taken = 1'b0;

  always @(posedge core_clk)
    if (grant_valid && grant_ready) begin
      grant_taken = 1'b1;
      grants_taken++;
      if (grant_data === direct_grant)
        direct_taken_cycle = cycle;
    end

  always @(negedge core_clk) begin
    bit presenting;
    presenting = grant_valid && !grant_taken;
    if (grant_taken)
      grant_valid <= 1'b0;
    grant_taken = 1'b0;
    if (judging && core_reset_settled() && grant_ready)
      fail("grant_ready while rst_n is asserted");
    if (grant_withdraw) begin
      presenting = 1'b0;
      grant_valid <= 1'b0;
      grant_withdraw = 1'b0;
    end
    if (!presenting && direct_queue.size() > 0) begin
      direct_grant = direct_queue.pop_front();
      grant_valid <= 1'b1;
      grant_data <= direct_grant;
    end else if (!presenting && case_running && grant_next <= grant_count) begin
      logic [95:0] record;
      record = grant_mem[grant_next];
      if (int'(record[95:64]) > cut_cycle) begin
        grant_next = grant_count + 1;
      end else if (case_cycle >= int'(record[95:64]) ||
                   (grant_early && !record[63] && int'(record[95:64]) - case_cycle <= 24)) begin
        grant_valid <= 1'b1;
        grant_data <= record[63:0];
        grant_next++;
        grant_early = 1'b0;
      end
    end
  end

  // grant_ready stalls outside reset
  int core_up_cycles = 0;
  int grant_stall = 0;

  always @(posedge core_clk) begin
    core_up_cycles <= rst_n ? core_up_cycles + 1 : 0;
    if (!rst_n || grant_ready || core_up_cycles < 4)
      grant_stall <= 0;
    else
      grant_stall <= grant_stall + 1;
    if (judging && grant_stall == GRANT_STALL_LIMIT + 1)
      fail($sformatf("grant_ready low for more than %0d cycles", GRANT_STALL_LIMIT));
  end

  function automatic int next_mark_cycle();
    for (int index = grant_next; index <= grant_count; index++)
      if (!grant_mem[index][63])
        return int'(grant_mem[index][95:64]);
    return 32'h7FFF_FFFF;
  endfunction

  // serdes lanes
  int lane_next [8];
  int lane_left [8] = '{default: 0};
  int lane_word [8];
  int lane_remain [8] = '{default: 0};
  real lane_edge [8];
  bit lane_now [8] = '{default: 1'b0};
  int bursts_driven = 0;
  int bursts_cut = 0;

  // codewords whose last word is on the line
  // The delimiter ends by word 6 of a burst (at most four preamble words, then 32
  // bits at any offset), so codeword k is counted once word 6 + 62 (k + 1) is
  // driven, or at the last word of the burst.
  localparam int DELIMITER_END = 6;
  int lane_first [8];
  int lane_codewords [8] = '{default: 0};
  int lane_arrived [8] = '{default: 0};
  int codewords_driven [8] = '{default: 0};

  function automatic void count_arrival(int port);
    while (lane_arrived[port] < lane_codewords[port] &&
           (lane_remain[port] == 0 || lane_word[port] - lane_first[port] >= DELIMITER_END + 62 * (lane_arrived[port] + 1))) begin
      lane_arrived[port]++;
      codewords_driven[port]++;
    end
  endfunction

  for (genvar port = 0; port < 8; port++) begin : g_lane
    always @(negedge rx_clk[port / 2]) begin
      if (lane_remain[port] > 0 && $realtime - lane_edge[port] > 1.5 * rx_period[port / 2]) begin
        lane_remain[port] = 0;
        bursts_cut++;
      end
      lane_edge[port] = $realtime;
      if (lane_remain[port] > 0) begin
        serdes_word[port] <= line_mem[lane_word[port]];
        serdes_strobe[port] <= 1'b1;
        lane_word[port]++;
        lane_remain[port]--;
        count_arrival(port);
      end else begin
        serdes_word[port] <= 32'h0;
        serdes_strobe[port] <= 1'b0;
        if ((case_running || lane_now[port]) && lane_left[port] > 0) begin
          int start;
          int words;
          start = int'(line_mem[lane_next[port]]);
          words = int'(line_mem[lane_next[port] + 1]);
          if (start > cut_cycle) begin
            lane_left[port] = 0;
          end else if (case_cycle >= start || lane_now[port]) begin
            lane_now[port] = 1'b0;
            if (!rx_stopped_window(port / 2, start)) begin
              lane_word[port] = lane_next[port] + 3;
              lane_first[port] = lane_word[port];
              lane_codewords[port] = int'(line_mem[lane_next[port] + 2][23:16]);
              lane_arrived[port] = 0;
              lane_remain[port] = words;
              serdes_word[port] <= line_mem[lane_word[port]];
              serdes_strobe[port] <= 1'b1;
              lane_word[port]++;
              lane_remain[port]--;
              bursts_driven++;
            end
            lane_next[port] += words + 3;
            lane_left[port]--;
          end
        end
      end
    end
  end

  // frame stream collector
  byte unsigned assembly [8][$];
  bit assembly_open [8] = '{default: 1'b0};
  logic [15:0] assembly_xgem [8];
  int frame_ready_percent = 100;
  int dbru_ready_percent = 100;
  bit frame_hold = 1'b0;
  int frames_seen = 0;
  int stream_port = -1;

  function automatic bit frame_equal(int port, int address);
    logic [255:0] header;
    header = frame_mem[address];
    if (header[31:16] != assembly_xgem[port] || int'(header[15:0]) != assembly[port].size())
      return 1'b0;
    for (int index = 0; index < assembly[port].size(); index++) begin
      logic [255:0] line;
      line = frame_mem[address + 1 + index / 32];
      if (line[255 - 8 * (index % 32) -: 8] != assembly[port][index])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string frame_difference(int port, int address);
    logic [255:0] header;
    header = frame_mem[address];
    if (header[31:16] != assembly_xgem[port] || int'(header[15:0]) != assembly[port].size())
      return $sformatf("Port-ID %h length %0d, expected %h length %0d", assembly_xgem[port],
                       assembly[port].size(), header[31:16], header[15:0]);
    for (int index = 0; index < assembly[port].size(); index++) begin
      logic [255:0] line;
      line = frame_mem[address + 1 + index / 32];
      if (line[255 - 8 * (index % 32) -: 8] != assembly[port][index])
        return $sformatf("Port-ID %h length %0d, byte %0d is %h, expected %h", assembly_xgem[port],
                         assembly[port].size(), index, assembly[port][index], line[255 - 8 * (index % 32) -: 8]);
    end
    return "no difference";
  endfunction

  // A must-arrive frame differs. If the frame matches one a little further on,
  // the ones before it are reported lost and the port stays aligned.
  function automatic void frame_mismatch(int port, int address);
    logic [255:0] header;
    header = frame_mem[address];
    for (int ahead = 0; ahead < 16 && ahead < frame_queue[port].size(); ahead++)
      if (frame_equal(port, frame_queue[port][ahead])) begin
        fail($sformatf("port %0d frame %0d (Port-ID %h, length %0d, burst at case cycle %0d) lost, %0d more before frame %0d",
                       port, header[95:64], header[31:16], header[15:0], header[127:96], ahead,
                       frame_mem[frame_queue[port][ahead]][95:64]));
        for (int index = 0; index <= ahead; index++)
          void'(frame_queue[port].pop_front());
        frames_matched++;
        return;
      end
    fail($sformatf("port %0d frame %0d (burst at case cycle %0d): %s", port, header[95:64],
                   header[127:96], frame_difference(port, address)));
  endfunction

  function automatic void frame_arrived(int port);
    frames_seen++;
    while (frame_queue[port].size() > 0) begin
      int address;
      logic [255:0] header;
      address = frame_queue[port][0];
      header = frame_mem[address];
      void'(frame_queue[port].pop_front());
      if (frame_equal(port, address)) begin
        frames_matched++;
        return;
      end
      if (!header[40]) begin
        frame_mismatch(port, address);
        return;
      end
      frames_skipped++;
    end
    fail($sformatf("port %0d: unexpected frame, Port-ID %h length %0d", port, assembly_xgem[port],
                   assembly[port].size()));
  endfunction

  always @(negedge core_clk) begin
    if (judging && core_reset_settled() && (frame_valid || dbru_valid))
      fail("frame_valid or dbru_valid while rst_n is asserted");
    frame_ready <= !frame_hold && ($urandom_range(99) < frame_ready_percent);
    dbru_ready <= $urandom_range(99) < dbru_ready_percent;
  end

  always @(posedge core_clk) begin
    if (judging && rst_n && frame_valid && frame_ready) begin
      int port;
      port = int'(frame_port);
      if (stream_port >= 0 && stream_port != port)
        fail($sformatf("port %0d line inside a frame of port %0d", port, stream_port));
      if (frame_sof) begin
        if (assembly_open[port])
          fail($sformatf("port %0d: frame start inside an open frame", port));
        assembly[port].delete();
        assembly_open[port] = 1'b1;
        assembly_xgem[port] = frame_xgem_id;
      end
      if (!assembly_open[port]) begin
        fail($sformatf("port %0d: frame line without a frame start", port));
      end else begin
        if (frame_xgem_id != assembly_xgem[port])
          fail($sformatf("port %0d: Port-ID changes inside a frame", port));
        if (frame_bytes == 6'd0 || frame_bytes > 6'd32 || (!frame_eof && frame_bytes != 6'd32))
          fail($sformatf("port %0d: frame_bytes %0d on a line with eof %0d", port, frame_bytes, frame_eof));
        for (int index = 0; index < int'(frame_bytes) && index < 32; index++)
          assembly[port].push_back(frame_data[255 - 8 * index -: 8]);
        if (assembly[port].size() > 2000)
          fail($sformatf("port %0d: frame longer than 2000 bytes", port));
        stream_port = port;
        if (frame_eof) begin
          assembly_open[port] = 1'b0;
          stream_port = -1;
          frame_arrived(port);
        end
      end
    end
    if (judging && rst_n && dbru_valid && dbru_ready)
      report_arrived(int'(dbru_port), dbru_alloc_id, dbru_report);
  end

  // DBRu scoreboard

  function automatic void report_arrived(int port, logic [13:0] alloc_id, logic [23:0] report);
    while (report_queue[port].size() > 0) begin
      logic [63:0] record;
      record = report_mem[report_queue[port][0]];
      void'(report_queue[port].pop_front());
      if (record[53:40] == alloc_id && record[23:0] == report) begin
        reports_matched++;
        return;
      end
      if (!record[60]) begin
        fail($sformatf("port %0d report Alloc-ID %h BufOcc %h, expected %h %h (burst %0d)", port,
                       alloc_id, report, record[53:40], record[23:0], record[39:24]));
        return;
      end
      reports_skipped++;
    end
    fail($sformatf("port %0d: unexpected report, Alloc-ID %h BufOcc %h", port, alloc_id, report));
  endfunction

  // A frame cut by rst_n is never completed, so its lines are dropped.
  task automatic drop_open_frames();
    for (int port = 0; port < 8; port++)
      assembly_open[port] = 1'b0;
    stream_port = -1;
  endtask

  // register port
  bit cpu_busy = 1'b0;
  int access_cycles = 0;
  bit access_cut = 1'b0;
  logic [3:0] stop_enable = 4'h0;
  logic [3:0] soft_reset = 4'h0;
  real request_cycle = 0.0;

  // The two control registers are written from their shadows when the request
  // rises, so that concurrent events never write back a stale bit.
  task automatic cpu_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int count;
    int limit;
    while (cpu_busy || !reg_rst_n)
      @(negedge reg_clk);
    cpu_busy = 1'b1;
    done = 1'b0;
    access_cut = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    if (write && address == REG_STOP_ENABLE)
      data = {28'h0, stop_enable};
    if (write && address == REG_SOFT_RESET)
      data = {28'h0, soft_reset};
    cpu_wr <= write;
    cpu_addr <= address;
    cpu_wdata <= data;
    cpu_req <= 1'b1;
    request_cycle = core_position();
    count = 0;
    limit = ACK_LIMIT;
    do begin
      @(negedge reg_clk);
      count++;
      if (!rst_n)
        limit = count + ACK_LIMIT;
    end while (!cpu_ack && reg_rst_n && count < limit);
    access_cycles = count;
    if (!reg_rst_n) begin
      cpu_req <= 1'b0;
      access_cut = 1'b1;
      cpu_busy = 1'b0;
      return;
    end
    if (!cpu_ack) begin
      fail($sformatf("no cpu_ack for %s of %h", write ? "write" : "read", address));
      cpu_req <= 1'b0;
      cpu_busy = 1'b0;
      return;
    end
    read_data = cpu_rdata;
    cpu_req <= 1'b0;
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
    end while (cpu_ack && reg_rst_n && count < ACK_LIMIT);
    if (cpu_ack)
      fail($sformatf("cpu_ack stays high after %h", address));
    access_cycles += count;
    access_cut = !reg_rst_n;
    done = reg_rst_n;
    cpu_busy = 1'b0;
  endtask

  // An access cut by reg_rst_n is issued again, as the CPU would.
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    repeat (4) begin
      cpu_access(1'b1, address, data, unused, done);
      if (!access_cut)
        break;
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    repeat (4) begin
      cpu_access(1'b0, address, '0, data, done);
      if (!access_cut)
        break;
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    register_checks++;
    if ((data & mask) != value)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  function automatic logic [15:0] part_address(int part, int index);
    return {4'(part + 1), 4'h0, 8'(index)};
  endfunction

  function automatic logic [15:0] counter_address(int port, int event_index);
    return part_address(port / 2, 'h20 + 'h20 * (port % 2) + event_index);
  endfunction

  // register records of the case
  task automatic reg_record(int index);
    logic [127:0] record;
    record = reg_mem[index];
    case (int'(record[95:88]))
      1: reg_write(record[79:64], record[31:0]);
      2: reg_expect(record[79:64], record[63:32], record[31:0]);
      3: begin
        logic [31:0] data;
        reg_read(record[79:64], data);
        register_checks++;
        if ((data & record[63:32]) == 0)
          fail($sformatf("register %h reads %h, expected nonzero under mask %h", record[79:64], data, record[63:32]));
      end
      4: begin
        logic [31:0] data;
        reg_read(record[79:64], data);
        register_checks++;
        if (data < record[63:32] || data > record[31:0])
          fail($sformatf("register %h reads %0d, expected %0d to %0d", record[79:64], data, record[63:32], record[31:0]));
      end
      default: fail($sformatf("regs.hex record %0d: op %0d", index, record[95:88]));
    endcase
  endtask

  task automatic setup_registers();
    for (int index = 1; index <= reg_count; index++)
      if (reg_mem[index][127:96] == 32'd0)
        reg_record(index);
  endtask

  task automatic timed_registers();
    for (int index = 1; index <= reg_count; index++) begin
      int due;
      due = int'(reg_mem[index][127:96]);
      if (reg_mem[index][127:96] != 32'd0 && reg_mem[index][127:96] != 32'hFFFF_FFFF && due <= cut_cycle) begin
        wait (case_cycle >= due);
        reg_record(index);
      end
    end
  endtask

  task automatic final_registers();
    for (int index = 1; index <= reg_count; index++)
      if (reg_mem[index][127:96] == 32'hFFFF_FFFF)
        reg_record(index);
  endtask

  // resets
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic pulse_rst_core(int hold_until = 0);
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    drop_open_frames();
    #(RST_CORE_NS);
    while (case_running && case_cycle < hold_until)
      @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_rx(int pair);
    rx_rst_n[pair] = 1'b0;
    #(RST_RX_NS);
    rx_rst_n[pair] = 1'b1;
  endtask

  task automatic pulse_rst_reg();
    reg_rst_fall_time = $realtime;
    reg_rst_n = 1'b0;
    #(RST_REG_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_rst_all();
    fork
      pulse_rst_core();
      pulse_rst_reg();
      pulse_rst_rx(0);
      pulse_rst_rx(1);
      pulse_rst_rx(2);
      pulse_rst_rx(3);
    join
  endtask

  // register port under reg_rst_n
  always @(negedge reg_clk)
    if (judging && reg_reset_settled() && cpu_ack)
      fail("cpu_ack while reg_rst_n is asserted");

  // start-up
  // Every reset falls twice before the clocks start, so that the asynchronous
  // clears act on the random start state of a gate simulation ahead of the
  // first edge. A reset that is low from time 0 has no edge and clears nothing.
  // A partition's reset is rst_n combined with its soft reset from a top
  // register, and one that starts at 1 holds that reset low from time 0. The
  // first fall clears the register, the second reaches the partition.
  task automatic power_up();
    logic [31:0] data;
    repeat (2) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      rx_rst_n = 4'hF;
      #1.0;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      rx_rst_n = 4'b0;
      #1.0;
    end
    clocks_on = 1'b1;
    #(RST_REG_NS + 20.0);
    rx_rst_n = 4'hF;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_core(8);
    judging = 1'b1;
    reg_expect(REG_ID, 32'hFFFF_FFFF, TOP_ID);
    for (int part = 0; part < 4; part++)
      reg_expect(part_address(part, PART_ID), 32'hFFFF_0000, 32'h5054_0000);
    reg_read(part_address(0, PART_ID), data);
    $display("bench: CHIEN_WIDTH %0d", data[7:0]);
  endtask

  // play one case from its cycle 0, up to the cut
  task automatic start_case();
    load_expectations();
    setup_registers();
    grant_next = 1;
    for (int port = 0; port < 8; port++) begin
      lane_next[port] = port * LINE_MAX + 1;
      lane_left[port] = int'(line_mem[port * LINE_MAX]);
      lane_remain[port] = 0;
    end
    @(negedge core_clk);
    case_cycle = 0;
    case_running = 1'b1;
  endtask

  function automatic bit expectations_met();
    for (int port = 0; port < 8; port++) begin
      foreach (frame_queue[port][index])
        if (!frame_mem[frame_queue[port][index]][40])
          return 1'b0;
      foreach (report_queue[port][index])
        if (!report_mem[report_queue[port][index]][60])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain_case();
    int last;
    last = stimulus_end < cut_cycle ? stimulus_end : cut_cycle;
    wait (case_cycle >= last);
    while ((!expectations_met() || stream_port >= 0) && case_cycle < last + drain_limit)
      wait_core(64);
    wait_core(200);

    // A may-lose frame can still be on its way out, so the stream is let finish it.
    while (stream_port >= 0 && case_cycle < last + drain_limit)
      wait_core(16);
    for (int port = 0; port < 8; port++) begin
      foreach (frame_queue[port][index]) begin
        logic [255:0] header;
        header = frame_mem[frame_queue[port][index]];
        if (header[40])
          frames_skipped++;
        else
          fail($sformatf("port %0d frame %0d (Port-ID %h, length %0d, burst at case cycle %0d) never came",
                         port, header[95:64], header[31:16], header[15:0], header[127:96]));
      end
      foreach (report_queue[port][index]) begin
        logic [63:0] record;
        record = report_mem[report_queue[port][index]];
        if (record[60])
          reports_skipped++;
        else
          fail($sformatf("port %0d report Alloc-ID %h (burst %0d) never came", port, record[53:40], record[39:24]));
      end
      frame_queue[port].delete();
      report_queue[port].delete();
      if (assembly_open[port])
        fail($sformatf("port %0d: frame left open", port));
    end
    case_running = 1'b0;
  endtask

  // events of the case
  task automatic wait_case(int target);
    while (case_cycle < target)
      @(negedge core_clk);
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] data;
    fork
      reg_expect(REG_ID, 32'hFFFF_FFFF, TOP_ID);
      grant_early = 1'b1;
    join
    reg_read(part_address(0, PART_ID), data);
    if (data != 32'h0 && data[31:16] != 16'h5054)
      fail($sformatf("partition 0 ID reads %h just after rst_n", data));
  endtask

  task automatic rx_stop_event(int pair, int start, int stop, int delay);
    int restart;
    #($urandom_range(12000) / 1000.0);
    rx_running[pair] = 1'b0;
    wait_case(start + delay);
    rx_rst_n[pair] = 1'b0;
    restart = stop - 80 > case_cycle ? stop - 80 : case_cycle;
    wait_case(restart);
    rx_running[pair] = 1'b1;
    wait_case(stop);
    @(negedge rx_clk[pair]);
    rx_rst_n[pair] = 1'b1;
  endtask

  task automatic pclk_stop_event(int part, int stop);
    logic [31:0] data;
    bit stopped;
    stop_enable[part] = 1'b1;
    reg_write(REG_STOP_ENABLE, 32'h0);
    stopped = 1'b0;
    while (case_cycle < stop - 60) begin
      reg_read(REG_CLOCK_STATUS, data);
      if (!data[part])
        stopped = 1'b1;
      wait_core(40);
    end
    if (!stopped)
      fail($sformatf("pclk%0d never stopped in its window", part));
    wait_case(stop);
    stop_enable[part] = 1'b0;
    reg_write(REG_STOP_ENABLE, 32'h0);
  endtask

  // rst_n is held until just before the next mark, so that the mark meets the
  // first cycles after the reset. The model sends no grant in between.
  task automatic core_reset_event(int start, int stop);
    int release_cycle;
    release_cycle = next_mark_cycle() - 10;
    if (release_cycle > stop + 500)
      release_cycle = stop;
    #($urandom_range(8000) / 1000.0);
    grant_withdraw = 1'b1;
    stop_enable = 4'h0;
    soft_reset = 4'h0;
    pulse_rst_core(release_cycle);
    first_access_after_core_reset();
    setup_registers();
  endtask

  // Hold a frame of the partition half streamed while its soft reset asserts,
  // so that the reset meets a frame in the output path.
  task automatic soft_reset_event(int part, int stop);
    logic [31:0] data;
    int count;
    while (case_cycle < stop - 200 && !assembly_open[2 * part] && !assembly_open[2 * part + 1])
      @(negedge core_clk);
    frame_hold = 1'b1;
    soft_reset[part] = 1'b1;
    reg_write(REG_SOFT_RESET, 32'h0);
    wait_core(16);
    frame_hold = 1'b0;
    reg_expect(REG_CLOCK_STATUS, 32'h100 << part, 32'h100 << part);
    wait_case(stop);
    soft_reset[part] = 1'b0;
    reg_write(REG_SOFT_RESET, 32'h0);
    reg_read(part_address(part, PART_ID), data);
    if (data != 32'h0 && data[31:16] != 16'h5054)
      fail($sformatf("partition %0d ID reads %h just after its soft reset", part, data));
    count = 0;
    do begin
      reg_read(REG_CLOCK_STATUS, data);
      count++;
    end while (data[8 + part] && count < 20);
    if (data[8 + part])
      fail($sformatf("partition %0d stays in reset after SOFT_RESET is cleared", part));
    reg_expect(part_address(part, PART_ID), 32'hFFFF_0000, 32'h5054_0000);
    for (int index = 1; index <= reg_count; index++)
      if (reg_mem[index][127:96] == 32'd0 && reg_mem[index][79:76] == 4'(part + 1))
        reg_record(index);
  endtask

  task automatic rx_reset_event(int pair);
    #($urandom_range(12000) / 1000.0);
    pulse_rst_rx(pair);
    reg_expect(part_address(pair, PART_STATUS), 32'h2, 32'h0);
  endtask

  task automatic reg_reset_event();
    #($urandom_range(20000) / 1000.0);
    pulse_rst_reg();
    reg_expect(REG_ID, 32'hFFFF_FFFF, TOP_ID);
  endtask

  task automatic all_reset_event();
    #($urandom_range(20000) / 1000.0);
    grant_withdraw = 1'b1;
    stop_enable = 4'h0;
    soft_reset = 4'h0;
    pulse_rst_all();
    first_access_after_core_reset();
    setup_registers();
  endtask

  task automatic apply_event(int index);
    logic [95:0] record;
    int start;
    int stop;
    int target;
    record = event_mem[index];
    start = int'(record[95:64]);
    stop = int'(record[63:32]);
    target = int'(record[23:16]);
    wait_case(start);
    $display("bench: event %0d kind %0d target %0d, case cycles %0d to %0d", index, record[31:24], target, start, stop);
    case (int'(record[31:24]))
      RX_STOP: rx_stop_event(target, start, stop, int'(record[15:0]));
      PCLK_STOP: pclk_stop_event(target, stop);
      RST: core_reset_event(start, stop);
      SOFT_RST: soft_reset_event(target, stop);
      RX_RST: rx_reset_event(target);
      REG_RST: reg_reset_event();
      ALL_RST: all_reset_event();
      default: fail($sformatf("events.hex record %0d: kind %0d", index, record[31:24]));
    endcase
  endtask

  task automatic start_events();
    for (int index = 1; index <= event_count; index++)
      if (event_applied(index))
        fork
          automatic int event_index = index;
          apply_event(event_index);
        join_none
  endtask

  task automatic run_case(string name, int mask, int cut);
    load_case(name);
    event_mask = mask;
    cut_cycle = cut;
    start_case();
    start_events();
    fork
      timed_registers();
    join_none
    drain_case();
  endtask

  // Held fragments left by a cut case are timed out first, so that every page is back.
  task automatic check_free_pages();
    for (int part = 0; part < 4; part++)
      reg_write(part_address(part, PART_REASM_TIMEOUT), 32'd1);
    wait_core(400);
    reg_expect(REG_FREE_PAGES, 32'h007F_007F, FREE_PAGES_IDLE);
  endtask

  // reg_rst_n in each cycle of a register access
  task automatic reg_reset_sweep();
    logic [31:0] quota;
    logic [31:0] timeout [4];
    int length;
    reg_read(REG_PAGE_QUOTA, quota);
    for (int part = 0; part < 4; part++)
      reg_read(part_address(part, PART_REASM_TIMEOUT), timeout[part]);
    length = access_cycles;
    for (int offset = 0; offset <= length + 1; offset++) begin
      logic [15:0] address;
      logic [31:0] mask;
      logic [31:0] value;
      logic [31:0] data;
      bit done;
      if (offset % 2 == 0) begin
        address = REG_PAGE_QUOTA;
        mask = 32'h3F;
        value = 32'(32 + offset % 16);
      end else begin
        address = part_address(offset / 2 % 4, PART_REASM_TIMEOUT);
        mask = 32'hFFFF;
        value = timeout[offset / 2 % 4] + 32'(offset);
      end
      fork
        cpu_access(1'b1, address, value, data, done);
        begin
          @(posedge cpu_req);
          repeat (offset)
            @(negedge reg_clk);
          #($urandom_range(19000) / 1000.0);
          pulse_rst_reg();
        end
      join
      value = value + 1;
      reg_write(address, value);
      reg_expect(address, mask, value);
    end
    reg_write(REG_PAGE_QUOTA, quota);
    for (int part = 0; part < 4; part++)
      reg_write(part_address(part, PART_REASM_TIMEOUT), timeout[part]);
  endtask

  // rst_n in each cycle of a register access
  task automatic core_reset_sweep();
    int length;
    length = access_cycles;
    for (int offset = 0; offset <= length + 1; offset++) begin
      logic [15:0] address;
      logic [31:0] data;
      bit done;
      address = offset % 2 == 0 ? REG_ID : part_address(offset / 2 % 4, PART_ID);
      fork
        cpu_access(1'b0, address, '0, data, done);
        begin
          @(posedge cpu_req);
          repeat (offset)
            @(negedge reg_clk);
          #($urandom_range(19000) / 1000.0);
          pulse_rst_core();
        end
      join
      register_checks++;
      if (!done)
        fail($sformatf("read of %h lost across rst_n %0d reg_clk cycles into it", address, offset));
      else if (address == REG_ID && data != TOP_ID)
        fail($sformatf("ID reads %h across rst_n %0d reg_clk cycles into the read", data, offset));
      else if (address != REG_ID && data != 32'h0 && data[31:16] != 16'h5054)
        fail($sformatf("partition ID %h reads %h across rst_n %0d reg_clk cycles into the read", address, data, offset));
      reg_expect(REG_ID, 32'hFFFF_FFFF, TOP_ID);
    end
  endtask

  // rx_rst_n and rst_n in each cycle of a burst crossing into pclk
  task automatic crossing_reset_sweep();
    for (int offset = 0; offset < 24; offset++) begin
      int pair;
      int port;
      pair = offset % 4;
      port = 2 * pair + (offset / 4) % 2;
      lane_remain[port] = 0;
      lane_next[port] = port * LINE_MAX + 1;
      lane_left[port] = 1;
      lane_now[port] = 1'b1;
      wait (lane_remain[port] > 0);
      if (offset < 12) begin
        repeat (offset)
          @(negedge rx_clk[pair]);
        pulse_rst_rx(pair);
      end else begin
        repeat (offset - 12)
          @(negedge core_clk);
        pulse_rst_core();
      end
      wait_core(40);
      lane_remain[port] = 0;
    end
    wait_core(400);
  endtask

  // grants and register accesses racing a stop request
  int race_mark_cycle;
  int race_grants [8] = '{default: 0};

  // a frame mark from the bench, with the cycle in which it was taken
  task automatic send_mark();
    direct_taken_cycle = -1;
    direct_queue.push_back(64'h0);
    wait (direct_taken_cycle >= 0);
    race_mark_cycle = direct_taken_cycle;
  endtask

  function automatic logic [63:0] race_grant(int port, int codewords = 1);
    int elapsed;
    int start;
    bit frame_bit;
    elapsed = cycle - race_mark_cycle;
    frame_bit = 1'((elapsed / 14375) % 2);
    start = elapsed % 14375 + 150;
    if (start >= 14375) begin
      start -= 14375;
      frame_bit = ~frame_bit;
    end
    return {1'b1, frame_bit, 3'(port), 14'(start), 14'h0100 + 14'(port), 8'(codewords), 1'b0, 10'(port + 1), 12'h5A5};
  endfunction

  task automatic wait_clocks(logic [3:0] running);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      reg_read(REG_CLOCK_STATUS, data);
      count++;
    end while (data[3:0] != running && count < 40);
    if (data[3:0] != running)
      fail($sformatf("CLOCK_STATUS %h, expected pclk running %b", data, running));
  endtask

  task automatic stop_race_run();
    logic [31:0] forwarded;
    send_mark();
    reg_read(REG_GRANTS_FORWARDED, forwarded);

    // grant sweep: partition p takes offset base + p from the request
    for (int base = -4; base <= 12; base += 4) begin
      real request_time;
      stop_enable = 4'h0;
      reg_write(REG_STOP_ENABLE, 32'h0);
      wait_clocks(4'hF);
      @(negedge reg_clk);
      request_time = $realtime + 2.0 * reg_period;
      stop_enable = 4'hF;
      fork
        begin
          @(negedge reg_clk);
          reg_write(REG_STOP_ENABLE, 32'h0);
        end
        for (int part = 0; part < 4; part++) begin
          while ($realtime < request_time + real'(base + part) * core_period - core_period / 2.0)
            @(posedge core_clk);
          direct_queue.push_back(race_grant(2 * part));
          race_grants[2 * part]++;
        end
      join
      wait (direct_queue.size() == 0 && !grant_valid);
      wait_core(450);
      wait_clocks(4'h0);
    end

    // register sweep: a partition access 0 to 11 reg cycles after the stop request
    for (int delay = 0; delay < 12; delay++) begin
      int part;
      part = delay % 4;
      stop_enable = 4'h0;
      reg_write(REG_STOP_ENABLE, 32'h0);
      wait_clocks(4'hF);
      stop_enable[part] = 1'b1;
      reg_write(REG_STOP_ENABLE, 32'h0);
      repeat (delay)
        @(negedge reg_clk);
      reg_expect(part_address(part, PART_ID), 32'hFFFF_0000, 32'h5054_0000);
      wait_clocks(~(4'b1 << part));
    end

    // every raced grant went through and then timed out
    for (int port = 0; port < 8; port++) begin
      reg_expect(counter_address(port, EV_GRANT_STALE), 32'hFFFF_FFFF, 32'(race_grants[port]));
      reg_write(counter_address(port, EV_GRANT_STALE), 32'h0);
    end
    reg_expect(REG_GRANTS_FORWARDED, 32'hFFFF_FFFF, forwarded + 32'd20);
    reg_write(REG_GRANTS_FORWARDED, 32'h0);
  endtask

  // rx_clk 0 stopped after each word around the end of a burst's first codeword
  localparam logic [31:0] DELIMITER = 32'hB2C5_0FA1;
  localparam int BOUNDARY_STEPS = 12;

  function automatic int delimiter_word(int address);
    for (int word = 0; word < 8; word++)
      for (int offset = 0; offset < 32; offset++) begin
        logic [63:0] window;
        window = {line_mem[address + 3 + word], line_mem[address + 4 + word]};
        if (window[63 - offset -: 32] == DELIMITER)
          return word;
      end
    return 0;
  endfunction

  // An ungranted burst of the bench's own, written behind the case's bursts of the port. It takes
  // data_words + 8 entries, so the space left holds a burst of OVERFLOW_WORDS.
  localparam int OWN_BURST = LINE_MAX - OVERFLOW_WORDS - 8;

  task automatic own_burst(int port, int data_words);
    int address;
    address = port * LINE_MAX + OWN_BURST;
    line_mem[address] = 32'd0;
    line_mem[address + 1] = 32'(data_words + 5);
    line_mem[address + 2] = 32'd0;
    line_mem[address + 3] = 32'hAAAA_AAAA;
    line_mem[address + 4] = 32'hAAAA_AAAA;
    line_mem[address + 5] = DELIMITER;
    for (int word = 0; word < data_words; word++)
      line_mem[address + 6 + word] = $urandom();
    line_mem[address + 6 + data_words] = 32'h0;
    line_mem[address + 7 + data_words] = 32'h0;
    lane_remain[port] = 0;
    lane_next[port] = address;
    lane_left[port] = 1;
    lane_now[port] = 1'b1;
  endtask

  task automatic wait_lanes(logic [7:0] ports);
    for (int port = 0; port < 8; port++)
      if (ports[port])
        wait (lane_left[port] == 0 && lane_remain[port] == 0);
  endtask

  // a case burst of port 0 short enough for a sweep
  function automatic int short_burst();
    int address;
    address = 1;
    for (int burst = 0; burst < int'(line_mem[0]); burst++) begin
      if (int'(line_mem[address + 1]) > 2 * 62 + 8)
        break;
      address += int'(line_mem[address + 1]) + 3;
    end
    return address;
  endfunction

  // Both ports of pair 0 carry the same burst under grants of three codewords. Whichever word the
  // clock stops after, the idle time-out must close each burst as truncated exactly once, also when
  // the last word through the FIFO ends a codeword. The grants do not match the burst's scrambler,
  // so the parser drops what it decodes and no frame or report comes out.
  task automatic boundary_stop_sweep();
    int address;
    int first;
    logic [31:0] paired [2];
    logic [31:0] truncated [2];

    address = short_burst();
    first = delimiter_word(address);
    event_mask = 0;
    reg_write(part_address(0, PART_BURST_IDLE_TIMEOUT), 32'd16);
    for (int port = 0; port < 2; port++) begin
      reg_read(counter_address(port, EV_BURST_PAIRED), paired[port]);
      reg_read(counter_address(port, EV_BURST_TRUNCATED), truncated[port]);
    end
    send_mark();

    for (int step = 0; step < BOUNDARY_STEPS; step++) begin
      int due;
      due = cycle + 150;
      direct_queue.push_back(race_grant(0, 3));
      direct_queue.push_back(race_grant(1, 3));
      while (cycle < due + 4)
        @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        lane_remain[port] = 0;
        lane_next[port] = address;
        lane_left[port] = 1;
        lane_now[port] = 1'b1;
      end
      wait (lane_remain[0] > 0);
      repeat (first + 62 + step)
        @(negedge rx_clk[0]);
      rx_running[0] = 1'b0;

      // restart once the bursts have timed out, and grant again 2 us later
      wait_core(60);
      rx_rst_n[0] = 1'b0;
      wait_core(20);
      rx_running[0] = 1'b1;
      wait_core(40);
      @(negedge rx_clk[0]);
      rx_rst_n[0] = 1'b1;
      wait_core(240);
    end

    for (int port = 0; port < 2; port++) begin
      reg_expect(counter_address(port, EV_BURST_PAIRED), 32'hFFFF_FFFF, paired[port] + BOUNDARY_STEPS);
      reg_expect(counter_address(port, EV_BURST_TRUNCATED), 32'hFFFF_FFFF, truncated[port] + BOUNDARY_STEPS);
    end
    reg_write(part_address(0, PART_BURST_IDLE_TIMEOUT), 32'd64);
  endtask

  // Every burst that comes while its pclk is stopped overfills the receive FIFO and counts one
  // FIFO_OVERFLOW, and one BURST_NO_GRANT after the restart. Enough rounds carry the 16-bit counters
  // past their six low bits.
  localparam int OVERFLOW_ROUNDS = 66;

  task automatic overflow_sweep();
    logic [31:0] overflow [8];
    logic [31:0] ungranted [8];
    event_mask = 0;
    for (int port = 0; port < 8; port++) begin
      reg_read(counter_address(port, EV_FIFO_OVERFLOW), overflow[port]);
      reg_read(counter_address(port, EV_BURST_NO_GRANT), ungranted[port]);
    end

    for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
      stop_enable = 4'hF;
      reg_write(REG_STOP_ENABLE, 32'h0);
      wait_clocks(4'h0);
      for (int port = 0; port < 8; port++)
        own_burst(port, OVERFLOW_WORDS);
      wait_lanes(8'hFF);
      stop_enable = 4'h0;
      reg_write(REG_STOP_ENABLE, 32'h0);
    end
    wait_clocks(4'hF);
    wait_core(200);

    for (int port = 0; port < 8; port++) begin
      reg_expect(counter_address(port, EV_FIFO_OVERFLOW), 32'hFFFF_FFFF, (overflow[port] + OVERFLOW_ROUNDS) & 32'hFFFF);
      reg_expect(counter_address(port, EV_BURST_NO_GRANT), 32'hFFFF_FFFF, (ungranted[port] + OVERFLOW_ROUNDS) & 32'hFFFF);
    end
  endtask

  // Partition 0 is soft reset while rx_clk 0 is stopped, and its pclk is stopped before rx_rst_n 0
  // falls, so that each side of the receive FIFOs sees the other's reset only through the pointer it
  // adopts. A short ungranted burst beforehand leaves stale words in the FIFOs. The granted burst after
  // the restart must pair, once, with nothing else counted.
  task automatic stopped_reset_sweep();
    int address;
    int codewords;
    address = short_burst();
    codewords = int'(line_mem[address + 2][23:16]);
    event_mask = 0;
    send_mark();

    for (int round = 0; round < 2; round++) begin
      logic [31:0] data;
      int count;
      int due;
      own_burst(0, 3 + round);
      own_burst(1, 3 + round);
      wait_lanes(8'h03);
      wait_core(100);
      @(negedge rx_clk[0]);
      rx_running[0] = 1'b0;

      soft_reset[0] = 1'b1;
      reg_write(REG_SOFT_RESET, 32'h0);
      wait_core(16);
      soft_reset[0] = 1'b0;
      reg_write(REG_SOFT_RESET, 32'h0);
      count = 0;
      do begin
        reg_read(REG_CLOCK_STATUS, data);
        count++;
      end while (data[8] && count < 20);

      stop_enable[0] = 1'b1;
      reg_write(REG_STOP_ENABLE, 32'h0);
      wait_clocks(4'b1110);
      rx_rst_n[0] = 1'b0;
      wait_core(20);
      rx_running[0] = 1'b1;
      wait_core(40);
      @(negedge rx_clk[0]);
      rx_rst_n[0] = 1'b1;

      // grant 2 us after the restart request
      wait_core(240);
      due = cycle + 150;
      direct_queue.push_back(race_grant(0, codewords));
      direct_queue.push_back(race_grant(1, codewords));
      while (cycle < due + 4)
        @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        lane_remain[port] = 0;
        lane_next[port] = address;
        lane_left[port] = 1;
        lane_now[port] = 1'b1;
      end
      wait_lanes(8'h03);
      wait_core(300);
      stop_enable[0] = 1'b0;
      reg_write(REG_STOP_ENABLE, 32'h0);

      for (int port = 0; port < 2; port++) begin
        reg_expect(counter_address(port, EV_BURST_PAIRED), 32'hFFFF_FFFF, 32'd1);
        reg_expect(counter_address(port, EV_BURST_NO_GRANT), 32'hFFFF_FFFF, 32'd0);
        reg_expect(counter_address(port, EV_BURST_TRUNCATED), 32'hFFFF_FFFF, 32'd0);
      end
    end
  endtask

  // An rx reset of an idle pair has no frame to abort.
  task automatic idle_rx_reset_sweep();
    for (int pair = 0; pair < 4; pair++) begin
      logic [31:0] aborted [2];
      for (int side = 0; side < 2; side++)
        reg_read(counter_address(2 * pair + side, EV_FRAMES_ABORTED), aborted[side]);
      pulse_rst_rx(pair);
      wait_core(40);
      for (int side = 0; side < 2; side++)
        reg_expect(counter_address(2 * pair + side, EV_FRAMES_ABORTED), 32'hFFFF_FFFF, aborted[side]);
    end
    reg_expect(REG_FREE_PAGES, 32'h007F_007F, FREE_PAGES_IDLE);
  endtask

  // Upstream scrambler, x^58 + x^39 + 1, for the bench's own bursts
  task automatic scramble(inout logic [57:0] state, output logic [31:0] key);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      key[bit_index] = state[57];
      state = {state[56:0], state[57] ^ state[38]};
    end
  endtask

  // One port's SYMBOLS_CORRECTED is carried past 16 bits by bursts of all-zero codewords with eight
  // byte errors each. The grants name another ONU, so the parser drops the bursts after decoding.
  // The lane runs at twice the line rate with its neighbour idle, which the decoder still keeps up with.
  localparam int SYMBOL_BURSTS = 65;
  localparam int SYMBOL_CODEWORDS = 128;
  localparam int SYMBOL_BUFFER = LINE_MAX + 16384;
  localparam real SYMBOL_RX_PERIOD = 6.3;

  task automatic symbol_count_run();
    real saved_period;
    event_mask = 0;
    watchdog_ns += 4.0e6;
    saved_period = rx_period[0];
    rx_period[0] = SYMBOL_RX_PERIOD;
    reg_write(counter_address(0, EV_SYMBOLS_CORRECTED), 32'h0);

    // the other pairs powered down and their partitions stopped, to keep the run short
    for (int pair = 1; pair < 4; pair++) begin
      rx_rst_n[pair] = 1'b0;
      rx_running[pair] = 1'b0;
    end
    stop_enable = 4'b1110;
    reg_write(REG_STOP_ENABLE, 32'h0);
    wait_clocks(4'b0001);
    send_mark();

    for (int burst = 0; burst < SYMBOL_BURSTS; burst++) begin
      logic [63:0] grant;
      logic [57:0] state;
      int address;
      int due;
      due = cycle + 150;
      grant = race_grant(0, SYMBOL_CODEWORDS);
      state = {grant[21:12], grant[44:31], grant[58:45], 8'h5A, grant[11:0]};
      address = SYMBOL_BUFFER;
      line_mem[address] = 32'd0;
      line_mem[address + 1] = 32'(SYMBOL_CODEWORDS * 62 + 5);
      line_mem[address + 2] = 32'(SYMBOL_CODEWORDS) << 16;
      line_mem[address + 3] = 32'hAAAA_AAAA;
      line_mem[address + 4] = 32'hAAAA_AAAA;
      line_mem[address + 5] = DELIMITER;
      address += 6;
      for (int codeword = 0; codeword < SYMBOL_CODEWORDS; codeword++)
        for (int word = 0; word < 62; word++) begin
          logic [31:0] key;
          logic [31:0] error;
          scramble(state, key);
          error = (word % 8 == 3) ? 32'h0000_5A00 : 32'h0;
          line_mem[address] = key ^ error;
          address++;
        end
      line_mem[address] = 32'h0;
      line_mem[address + 1] = 32'h0;

      direct_queue.push_back(grant);
      while (cycle < due + 4)
        @(negedge core_clk);
      lane_remain[0] = 0;
      lane_next[0] = SYMBOL_BUFFER;
      lane_left[0] = 1;
      lane_now[0] = 1'b1;
      wait_lanes(8'h01);
    end
    wait_core(400);
    rx_period[0] = saved_period;
    reg_expect(counter_address(0, EV_SYMBOLS_CORRECTED), 32'hFFFF_FFFF, 32'(8 * SYMBOL_BURSTS * SYMBOL_CODEWORDS));

    for (int pair = 1; pair < 4; pair++)
      rx_running[pair] = 1'b1;
    wait_core(20);
    rx_rst_n[3:1] = 3'b111;
    stop_enable = 4'h0;
    reg_write(REG_STOP_ENABLE, 32'h0);
  endtask

  // decode throughput with the input saturated
  localparam int SAMPLE_MAX = 1024;
  real sample_cycle [8][SAMPLE_MAX];
  int sample_value [8][SAMPLE_MAX];
  int sample_total [8] = '{default: 0};

  // Window in which every pair's input runs, from its first burst to its last codeword
  task automatic saturation_window(output int first, output int last);
    first = 32'h7FFF_FFFF;
    last = 32'h7FFF_FFFF;
    for (int port = 0; port < 8; port++) begin
      int address;
      int bursts;
      int end_cycle;
      address = port * LINE_MAX + 1;
      bursts = int'(line_mem[port * LINE_MAX]);
      end_cycle = 0;
      for (int burst = 0; burst < bursts; burst++) begin
        int start;
        int words;
        start = int'(line_mem[address]);
        words = int'(line_mem[address + 1]);
        if (burst == 0 && start < first)
          first = start;
        end_cycle = start + int'(real'(words) * rx_period[port / 2] / core_period);
        address += words + 3;
      end
      if (end_cycle < last)
        last = end_cycle;
    end
  endtask

  // Bounds on the period of one port's CW_DECODED increments over the window.
  // A read sees the counter a fixed delay after its request, give or take the
  // one core cycle of the crossing, so every two reads bound the period. With
  // about a hundred reads the bounds close to a few hundredths of a cycle. They
  // cross when the period was not constant, for example when the decoder waited
  // for input.
  task automatic port_period(int port, output real low, output real high);
    low = 0.0;
    high = 1.0e9;
    for (int first = 0; first < sample_total[port]; first++)
      for (int second = first + 1; second < sample_total[port]; second++) begin
        real span;
        int count;
        span = sample_cycle[port][second] - sample_cycle[port][first];
        count = sample_value[port][second] - sample_value[port][first];
        if (count >= 2 && (span + 1.0) / real'(count - 1) < high)
          high = (span + 1.0) / real'(count - 1);
        if ((span - 1.0) / real'(count + 1) > low)
          low = (span - 1.0) / real'(count + 1);
      end
  endtask

  // The counters of all eight ports are read in turn through the window. The
  // decoder is saturated when its codewords come out at a constant period that
  // is longer than the input's, and the case ends before the decoder's slots
  // fill, so nothing is lost. Both ports of a partition together give its rate,
  // and the figure is the mean over the four partitions.
  task automatic measure_codeword_cycles();
    int first;
    int last;
    int driven [4][2];
    real driven_cycle [4][2];
    real figure;
    saturation_window(first, last);
    first += 600;
    last -= 100;
    wait_case(first);
    while (case_cycle < last) begin
      for (int part = 0; part < 4; part++) begin
        logic [31:0] decoded [2];
        driven[part][1] = codewords_driven[2 * part] + codewords_driven[2 * part + 1];
        driven_cycle[part][1] = core_position();
        if (sample_total[2 * part] == 0) begin
          driven[part][0] = driven[part][1];
          driven_cycle[part][0] = driven_cycle[part][1];
        end
        for (int side = 0; side < 2; side++) begin
          int port;
          port = 2 * part + side;
          reg_read(counter_address(port, EV_CW_DECODED), decoded[side]);
          if (sample_total[port] < SAMPLE_MAX) begin
            sample_cycle[port][sample_total[port]] = request_cycle;
            sample_value[port][sample_total[port]] = int'(decoded[side]);
            sample_total[port]++;
          end
        end
      end
    end

    figure = 0.0;
    for (int part = 0; part < 4; part++) begin
      real low [2];
      real high [2];
      real rate;
      real rate_low;
      real rate_high;
      real input_cycles;
      rate = 0.0;
      rate_low = 0.0;
      rate_high = 0.0;
      for (int side = 0; side < 2; side++) begin
        int port;
        port = 2 * part + side;
        port_period(port, low[side], high[side]);
        if (sample_total[port] < 2 || sample_value[port][sample_total[port] - 1] == sample_value[port][0]) begin
          fail($sformatf("port %0d decoded no codeword in the window", port));
          low[side] = 1.0;
          high[side] = 1.0;
        end else if (low[side] > high[side]) begin
          fail($sformatf("port %0d decodes at no constant period (bounds %0.3f and %0.3f cycles), so the decoder waited or stalled",
                         port, low[side], high[side]));
          low[side] = (sample_cycle[port][sample_total[port] - 1] - sample_cycle[port][0]) /
                      real'(sample_value[port][sample_total[port] - 1] - sample_value[port][0]);
          high[side] = low[side];
        end
        rate += 2.0 / (low[side] + high[side]);
        rate_low += 1.0 / high[side];
        rate_high += 1.0 / low[side];
      end
      input_cycles = 1.0e9;
      if (driven[part][1] - driven[part][0] >= 2)
        input_cycles = (driven_cycle[part][1] - driven_cycle[part][0]) / real'(driven[part][1] - driven[part][0] - 1);
      $display("bench: partition %0d decodes a codeword every %0.3f cycles (%0.3f to %0.3f) from %0d reads a port, input one every %0.3f",
               part, 1.0 / rate, 1.0 / rate_high, 1.0 / rate_low, sample_total[2 * part], input_cycles);
      if (input_cycles >= 1.0 / rate)
        fail($sformatf("partition %0d input is no faster than its decoder, so the decoder is not saturated", part));
      figure += 0.25 / rate;
    end
    if (case_info[8][0])
      $display("FIGURE codeword_cycles %0.2f", figure);
  endtask

  // cut points around the events of a run
  function automatic int cut_after(int mask, int margin);
    int last;
    last = -1;
    for (int index = 1; index <= event_count; index++)
      if (mask[event_mem[index][31:24]] && int'(event_mem[index][63:32]) > last)
        last = int'(event_mem[index][63:32]);
    if (last < 0 || last + margin >= stimulus_end)
      return 32'h7FFF_FFFF;
    return last + margin;
  endfunction

  function automatic int cut_before(int mask);
    int first;
    first = stimulus_end / 2;
    for (int index = 1; index <= event_count; index++)
      if (mask[event_mem[index][31:24]] && int'(event_mem[index][95:64]) - 600 < first)
        first = int'(event_mem[index][95:64]) - 600;
    return first;
  endfunction

  function automatic int event_end(int kind);
    for (int index = 1; index <= event_count; index++)
      if (event_mem[index][31:24] == kind)
        return int'(event_mem[index][63:32]);
    return stimulus_end / 8;
  endfunction

  task automatic prepare(string name);
    load_case(name);
    set_clocks();
    power_up();
  endtask

  task automatic finish_case();
    if (cut_cycle == 32'h7FFF_FFFF)
      final_registers();
  endtask

  // a grant whose time lies lead cycles ahead
  function automatic logic [63:0] lead_grant(int port, int lead);
    int elapsed;
    bit frame_bit;
    elapsed = cycle - race_mark_cycle + lead;
    frame_bit = 1'((elapsed / 14375) % 2);
    return {1'b1, frame_bit, 3'(port), 14'(elapsed % 14375), 14'h0100 + 14'(port), 8'd1, 1'b0,
            10'(port + 1), 12'h5A5};
  endfunction

  task automatic send_grant(logic [63:0] grant, output int taken);
    direct_taken_cycle = -1;
    direct_queue.push_back(grant);
    wait (direct_taken_cycle >= 0);
    taken = direct_taken_cycle;
  endtask

  // A grant forwarded to a stopped partition restarts it and stays queued until a burst pairs with it or
  // its window passes, so pclk must keep running and stop_ack stay low until then.
  localparam int QUEUED_LEAD = 400;
  localparam int FORWARD_CYCLES = 20;

  task automatic queued_grant_stop_check();
    logic [31:0] stale [8];
    event_mask = 0;
    send_mark();
    for (int port = 0; port < 8; port++)
      reg_read(counter_address(port, EV_GRANT_STALE), stale[port]);
    stop_enable = 4'hF;
    reg_write(REG_STOP_ENABLE, 32'h0);

    for (int port = 0; port < 8; port++) begin
      int part;
      int taken;
      part = port / 2;
      wait_clocks(4'h0);
      send_grant(lead_grant(port, QUEUED_LEAD), taken);
      // the restart takes up to 16 cycles before the top forwards the grant, and stop_ack may read high
      // until then
      while (cycle < taken + FORWARD_CYCLES)
        @(negedge core_clk);
      while (cycle < taken + QUEUED_LEAD + 150) begin
        logic [31:0] status;
        reg_read(REG_CLOCK_STATUS, status);
        if (!status[part] || status[4 + part]) begin
          fail($sformatf("port %0d grant queued for %0d cycles: CLOCK_STATUS %h shows pclk%0d %s and stop_ack %0d",
                         port, cycle - taken, status, part, status[part] ? "running" : "stopped", status[4 + part]));
          break;
        end
      end
      while (cycle < taken + QUEUED_LEAD + 300)
        @(negedge core_clk);
      wait_clocks(4'h0);
      reg_expect(counter_address(port, EV_GRANT_STALE), 32'hFFFF_FFFF, stale[port] + 32'd1);
    end
    stop_enable = 4'h0;
    reg_write(REG_STOP_ENABLE, 32'h0);
  endtask

  // rx_rst_n pulses of the case, each falling 1.5 ns after the falling edge of core_clk in its cycle and
  // as long as its parameter gives in tenths of a nanosecond
  task automatic apply_rx_pulses();
    for (int index = 1; index <= event_count; index++) begin
      logic [95:0] record;
      record = event_mem[index];
      if (record[31:24] == RX_RST) begin
        wait_case(int'(record[95:64]));
        fork
          automatic int pair = int'(record[23:16]);
          automatic real length = real'(record[15:0]) / 10.0;
          begin
            #1.5;
            rx_rst_n[pair] = 1'b0;
            #(length);
            rx_rst_n[pair] = 1'b1;
          end
        join_none
      end
    end
  endtask

  // Each held fragment ends exactly once, by its time-out or by the pair's reset.
  localparam int EV_FRAG_TIMEOUT = 19;

  task automatic fragment_end_check();
    for (int port = 0; port < 8; port++) begin
      logic [31:0] timed_out;
      logic [31:0] aborted;
      int bursts;
      bursts = int'(line_mem[port * LINE_MAX]);
      reg_read(counter_address(port, EV_FRAG_TIMEOUT), timed_out);
      reg_read(counter_address(port, EV_FRAMES_ABORTED), aborted);
      register_checks++;
      if (int'(timed_out) + int'(aborted) != bursts)
        fail($sformatf("port %0d: %0d fragments held, FRAG_TIMEOUT %0d and FRAMES_ABORTED %0d", port, bursts,
                       timed_out, aborted));
    end
  endtask

  // Every rx_clk at exactly twice the core period as the simulator rounds it, so that each burst of a case
  // whose start cycles share their parity meets the same clock phase.
  task automatic lock_rx_phase();
    realtime first;
    real period;
    @(posedge core_clk);
    first = $realtime;
    repeat (100)
      @(posedge core_clk);
    period = real'($rtoi(($realtime - first) * 10.0 + 0.5)) / 1000.0;
    for (int pair = 0; pair < 4; pair++)
      rx_period[pair] = 2.0 * period;
    wait_core(4);
  endtask

  // A burst of random words at the start of the port's line memory, with the delimiter at a bit offset.
  // It is driven from the next falling edge of rx_clk.
  task automatic plain_burst(int port, int offset, int data_words);
    bit stream [$];
    int address;
    int words;
    for (int index = 0; index < 64 + offset; index++)
      stream.push_back(index % 2 == 0);
    for (int index = 31; index >= 0; index--)
      stream.push_back(DELIMITER[index]);
    repeat (32 * data_words)
      stream.push_back(1'($urandom));
    while (stream.size() % 32 != 0)
      stream.push_back(stream.size() % 2 == 0);
    repeat (64)
      stream.push_back(stream.size() % 2 == 0);

    words = stream.size() / 32;
    address = port * LINE_MAX + 1;
    line_mem[address] = 32'd0;
    line_mem[address + 1] = 32'(words);
    line_mem[address + 2] = 32'(data_words / 62) << 16;
    for (int word = 0; word < words; word++)
      for (int index = 0; index < 32; index++)
        line_mem[address + 3 + word][31 - index] = stream[32 * word + index];
    lane_remain[port] = 0;
    lane_next[port] = address;
    lane_left[port] = 1;
    lane_now[port] = 1'b1;
  endtask

  // An ungranted burst whose delimiter reaches the pins 0 to 3 rx_clk cycles before rst_n falls, the rest
  // of the burst following the reset. After rst_n every counter of the pair and of the top reads 0.
  localparam int TOP_COUNTERS [7] = '{'h06, 'h08, 'h09, 'h0A, 'h0B, 'h0C, 'h0D};

  task automatic reset_burst_start_run();
    for (int trial = 0; trial < 16; trial++) begin
      int port;
      int pair;
      int delay;
      real length;
      port = (trial + 3 * (trial / 8)) % 8;
      pair = port / 2;
      delay = trial % 4;
      length = (trial / 4) % 2 ? 60.0 : RST_CORE_NS;
      plain_burst(port, 0, 124);
      wait (lane_remain[port] > 0 && lane_word[port] == lane_first[port] + 3);
      @(posedge rx_clk[pair]);
      repeat (delay)
        @(posedge rx_clk[pair]);
      #1.0;
      rst_fall_time = $realtime;
      rst_n = 1'b0;
      drop_open_frames();
      #(length);
      rst_n = 1'b1;
      wait_lanes(8'(1 << port));
      wait_core(60);

      for (int side = 0; side < 2; side++)
        for (int index = 0; index < 25; index++) begin
          logic [31:0] count;
          reg_read(counter_address(2 * pair + side, index), count);
          register_checks++;
          if (count != 0)
            fail($sformatf("port %0d counter %0d reads %0d after rst_n of %0.1f ns fell %0d rx_clk cycles after the delimiter of a burst on port %0d",
                           2 * pair + side, index, count, length, delay, port));
        end
      foreach (TOP_COUNTERS[index])
        reg_expect(16'(TOP_COUNTERS[index]), 32'hFFFF_FFFF, 32'h0);
    end
  endtask

  // FIFO_OVERFLOW counts each ungranted burst that meets a stopped pclk and a full FIFO, and an rx reset
  // changes no counter. Partition p takes p + 1 bursts on local port 0 in one stop, 900 cycles apart, the
  // first of which fills the FIFO. Each pair is then reset with its clocks running, and at last with pclk
  // stopped after a burst on local port 1.
  task automatic overflow_count_run();
    logic [31:0] overflow [8];

    stop_enable = 4'hF;
    reg_write(REG_STOP_ENABLE, 32'h0);
    wait_clocks(4'h0);
    for (int round = 0; round < 4; round++) begin
      int start;
      start = cycle;
      for (int part = round; part < 4; part++)
        plain_burst(2 * part, 0, OVERFLOW_WORDS);
      while (cycle < start + 900)
        @(negedge core_clk);
    end
    stop_enable = 4'h0;
    reg_write(REG_STOP_ENABLE, 32'h0);
    wait_clocks(4'hF);
    wait_core(100);
    for (int port = 0; port < 8; port++) begin
      overflow[port] = port % 2 ? 32'h0 : 32'(port / 2 + 1);
      reg_expect(counter_address(port, EV_FIFO_OVERFLOW), 32'hFFFF_FFFF, overflow[port]);
    end

    for (int pair = 0; pair < 4; pair++) begin
      pulse_rst_rx(pair);
      wait_core(60);
      for (int side = 0; side < 2; side++)
        reg_expect(counter_address(2 * pair + side, EV_FIFO_OVERFLOW), 32'hFFFF_FFFF, overflow[2 * pair + side]);
    end

    stop_enable = 4'hF;
    reg_write(REG_STOP_ENABLE, 32'h0);
    wait_clocks(4'h0);
    for (int part = 0; part < 4; part++)
      plain_burst(2 * part + 1, 0, OVERFLOW_WORDS);
    wait_lanes(8'hAA);
    wait_core(100);
    for (int pair = 0; pair < 4; pair++)
      pulse_rst_rx(pair);
    wait_core(60);
    stop_enable = 4'h0;
    reg_write(REG_STOP_ENABLE, 32'h0);
    wait_clocks(4'hF);
    wait_core(100);
    for (int port = 0; port < 8; port++)
      reg_expect(counter_address(port, EV_FIFO_OVERFLOW), 32'hFFFF_FFFF, overflow[port] + 32'(port % 2));
  endtask

  // watchdog
  initial begin
    wait (clocks_on);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail("watchdog expired");
    finish_run();
  end

  // counter names by index
  localparam int EVENT_COUNT = 25;
  string event_name [EVENT_COUNT] = '{
    "BURST_PAIRED", "BURST_NO_GRANT", "GRANT_STALE", "GRANT_OVERFLOW", "BURST_TRUNCATED", "CW_DECODED",
    "CW_CORRECTED", "CW_UNCORRECTABLE", "SYMBOLS_CORRECTED", "BURST_HEC_ERR", "XGEM_HEC_ERR", "BIP_ERR",
    "DBRU_OK", "DBRU_CRC_ERR", "DBRU_DROPPED", "FRAMES_CLOSED", "FRAMES_ABORTED", "FRAMES_OVERSIZE",
    "FRAG_DROPPED", "FRAG_TIMEOUT", "FRAMES_NO_PAGE", "FIFO_OVERFLOW", "IDLE_XGEM", "ONU_MISMATCH",
    "MSG_OVERFLOW"};

  // final checks of a case, with counters and free pages by name
  task automatic named_final_registers(string what);
    for (int index = 1; index <= reg_count; index++) begin
      logic [127:0] record;
      logic [15:0] address;
      logic [31:0] data;
      int part;
      int offset;
      record = reg_mem[index];
      address = record[79:64];
      part = int'(address[15:12]) - 1;
      offset = int'(address[7:0]) - 'h20;
      if (record[127:96] != 32'hFFFF_FFFF)
        continue;
      if (record[95:88] == 8'd2 && part >= 0 && part < 4 && offset >= 0 && offset < 2 * 'h20 &&
          offset % 'h20 < EVENT_COUNT) begin
        reg_read(address, data);
        register_checks++;
        if ((data & record[63:32]) != record[31:0])
          fail($sformatf("port %0d %s reads %0d, expected %0d %s", 2 * part + offset / 'h20,
                         event_name[offset % 'h20], data, record[31:0], what));
      end else if (record[95:88] == 8'd2 && address == REG_FREE_PAGES) begin
        reg_read(address, data);
        register_checks++;
        if ((data & record[63:32]) != record[31:0])
          fail($sformatf("FREE_PAGES reads %0d in group 0 and %0d in group 1, expected %0d each %s",
                         data[6:0], data[22:16], record[6:0], what));
      end else begin
        reg_record(index);
      end
    end
  endtask

  // Cut codewords with byte errors. Every port takes bursts of one all-zero codeword, cut 1 to 28 words
  // of 64 bits in and carrying 1 to 8 byte errors in the words it keeps. The zero padding completes each
  // one to the zero codeword, so each must be corrected and counted like a whole codeword. The grants
  // name another ONU, and the parser drops a truncated codeword anyway.
  localparam int CUT_ROUNDS = 12;
  localparam int CUT_COUNTERS [5] = '{EV_BURST_TRUNCATED, EV_CW_DECODED, EV_CW_CORRECTED, EV_CW_UNCORRECTABLE,
                                      EV_SYMBOLS_CORRECTED};

  task automatic cut_error_run();
    logic [31:0] earlier [8][5];
    int added [8][5];
    event_mask = 0;
    for (int port = 0; port < 8; port++)
      foreach (CUT_COUNTERS[index]) begin
        reg_read(counter_address(port, CUT_COUNTERS[index]), earlier[port][index]);
        added[port][index] = 0;
      end
    send_mark();

    for (int round = 0; round < CUT_ROUNDS; round++) begin
      int due;
      due = cycle + 150;
      for (int port = 0; port < 8; port++) begin
        logic [63:0] grant;
        logic [57:0] state;
        logic [7:0] plain [8 * 28];
        int kept;
        int count;
        int address;

        // byte errors at distinct places in the kept words
        kept = 1 + (7 * round + 3 * port) % 28;
        count = 1 + (round + port) % 8;
        foreach (plain[index])
          plain[index] = 8'h00;
        for (int error = 0; error < count; error++) begin
          int place;
          do
            place = $urandom_range(8 * kept - 1);
          while (plain[place] != 8'h00);
          plain[place] = 8'($urandom_range(255, 1));
        end

        grant = race_grant(port, 1);
        state = {grant[21:12], grant[44:31], grant[58:45], 8'h5A, grant[11:0]};
        address = port * LINE_MAX + OWN_BURST;
        line_mem[address] = 32'd0;
        line_mem[address + 1] = 32'(3 + 2 * kept);
        line_mem[address + 2] = 32'd0;
        line_mem[address + 3] = 32'hAAAA_AAAA;
        line_mem[address + 4] = 32'hAAAA_AAAA;
        line_mem[address + 5] = DELIMITER;
        for (int word = 0; word < 2 * kept; word++) begin
          logic [31:0] key;
          scramble(state, key);
          line_mem[address + 6 + word] = key ^ {plain[4 * word], plain[4 * word + 1], plain[4 * word + 2],
                                                plain[4 * word + 3]};
        end
        direct_queue.push_back(grant);
        added[port][0]++;
        added[port][1]++;
        added[port][2]++;
        added[port][4] += count;
      end

      while (cycle < due + 4)
        @(negedge core_clk);
      for (int port = 0; port < 8; port++) begin
        lane_remain[port] = 0;
        lane_next[port] = port * LINE_MAX + OWN_BURST;
        lane_left[port] = 1;
        lane_now[port] = 1'b1;
      end
      wait_lanes(8'hFF);
    end
    wait_core(400);

    for (int port = 0; port < 8; port++)
      foreach (CUT_COUNTERS[index]) begin
        logic [31:0] expected;
        logic [31:0] data;
        expected = earlier[port][index] + 32'(added[port][index]);
        if (CUT_COUNTERS[index] != EV_CW_DECODED && CUT_COUNTERS[index] != EV_SYMBOLS_CORRECTED)
          expected = expected & 32'hFFFF;
        reg_read(counter_address(port, CUT_COUNTERS[index]), data);
        register_checks++;
        if (data != expected)
          fail($sformatf("port %0d %s reads %0d, expected %0d after %0d bursts cut inside a codeword with byte errors",
                         port, event_name[CUT_COUNTERS[index]], data, expected, CUT_ROUNDS));
      end
  endtask

  // strobe-low runs of fewer than 8 words between bursts
  int strobe_low [8] = '{default: 8};
  int gap_count [8][8];

  initial
    foreach (gap_count[port, gap])
      gap_count[port][gap] = 0;

  for (genvar port = 0; port < 8; port++) begin : g_strobe_gap
    always @(posedge rx_clk[port / 2]) begin
      if (!serdes_strobe[port]) begin
        strobe_low[port]++;
      end else begin
        if (strobe_low[port] < 8)
          gap_count[port][strobe_low[port]]++;
        strobe_low[port] = 0;
      end
    end
  end

  task automatic report_gaps();
    for (int port = 0; port < 8; port++)
      for (int gap = 1; gap < 8; gap++)
        if (gap_count[port][gap] > 0) begin
          $display("bench: port %0d strobe low for %0d words before %0d bursts", port, gap, gap_count[port][gap]);
          if (gap < 4)
            fail($sformatf("port %0d: the bench drove a gap of %0d words between bursts", port, gap));
        end
  endtask

  // run dispatch
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bench: run %s", test_name);

    // design review rows and the runs that cover them (9, 10, 12 and 18 lie outside the bench)
    //   1 line writes collide               saturation, workload
    //   2 stream starves on small frames    workload (no frame may be lost)
    //   3 contexts and pages run out        fragments, workload
    //   4 descrambler preset per burst      every run, errors (wrong seed)
    //   5 grants slip against bursts        stop_restart, reset_core, errors (spurious strobe)
    //   6 partition reset leaves state      reset_soft, reset_rx (FREE_PAGES back to 56)
    //   7 pclk stops on a stale idle        stop_race, stop_restart
    //   8, 17 cross-domain resets           reset_all, reset_rx
    //   11, 13 swap stalls, width 6         saturation (codeword_cycles)
    //   14 syndrome results overwritten     errors, workload
    //   15 reg_rst_n in mid-access          reset_reg
    //   16 uncorrectable frame end          errors
    //   19 soft reset half-cleared writes   reset_soft (reset in mid-frame at line rate)
    //   20 held fragments, pclk stopped     stop_race (fragments with stops enabled)
    //   21 grants before their frame mark   frame_marks, workload
    //   22 partition reset while streaming  reset_soft (frame held half streamed)
    //   23 one spare page                   fragments (257 to 520-byte frames back to back)
    case (test_name)
      "page_tail": begin
        prepare("page_tail");
        run_case("page_tail", 8'hFE, 32'h7FFF_FFFF);
        named_final_registers("after frames aborted in the word that takes their last page");
      end
      "cut_follow": begin
        prepare("cut_follow");
        run_case("cut_follow", 8'hFE, 32'h7FFF_FFFF);
        report_gaps();
        named_final_registers("after bursts cut in their last codeword, each followed after 4 or 5 words by a burst");
      end
      "cut_chain": begin
        prepare("cut_chain");
        run_case("cut_chain", 8'hFE, 32'h7FFF_FFFF);
        report_gaps();
        named_final_registers("after a cut burst, four or six short bursts and a whole burst on one port of a pair");
      end
      "cut_chain_pair": begin
        prepare("cut_chain_pair");
        run_case("cut_chain_pair", 8'hFE, 32'h7FFF_FFFF);
        report_gaps();
        named_final_registers("after a cut burst, one or two short bursts and a whole burst on both ports of a pair");
      end
      "info_queue": begin
        prepare("info_queue");
        run_case("info_queue", 8'hFE, 32'h7FFF_FFFF);
        report_gaps();
        named_final_registers("after a cut burst, two or three short bursts and a whole burst on one port of a pair");
      end
      "boundary_end": begin
        prepare("boundary_end");
        run_case("boundary_end", 8'hFE, 32'h7FFF_FFFF);
        named_final_registers("after bursts ending exactly at a codeword boundary");
      end
      "split_header": begin
        prepare("split_header");
        run_case("split_header", 8'hFE, 32'h7FFF_FFFF);
        named_final_registers("after frames whose header starts in an uncorrectable codeword");
      end
      "hec_trailer": begin
        prepare("hec_trailer");
        run_case("hec_trailer", 8'hFE, 32'h7FFF_FFFF);
        named_final_registers("after bursts with an XGEM HEC error and a good or wrong BIP");
      end
      "workload": begin
        prepare("workload");
        frame_ready_percent = 95;
        dbru_ready_percent = 70;
        run_case("workload", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
      end
      "saturation": begin
        prepare("saturate");
        fork
          run_case("saturate", 8'hFE, 32'h7FFF_FFFF);
          measure_codeword_cycles();
        join
        finish_case();
        symbol_count_run();
      end
      "reset_core": begin
        prepare("resets");
        frame_ready_percent = 90;
        run_case("resets", 1 << RST, 32'h7FFF_FFFF);
        finish_case();
      end
      "reset_soft": begin
        prepare("resets");
        frame_ready_percent = 90;
        run_case("resets", 1 << SOFT_RST, cut_after(1 << SOFT_RST, 1500));
        check_free_pages();
      end
      "reset_rx": begin
        prepare("resets");
        frame_ready_percent = 90;
        run_case("resets", 1 << RX_RST, cut_after(1 << RX_RST, 1500));
        check_free_pages();
        idle_rx_reset_sweep();
      end
      "reset_reg": begin
        prepare("resets");
        fork
          run_case("resets", 1 << REG_RST, cut_after(1 << REG_RST, 3500));
          begin
            wait_case(event_end(REG_RST) + 100);
            reg_reset_sweep();
          end
        join
        finish_case();
      end
      "reset_all": begin
        prepare("resets_all");
        run_case("resets_all", 1 << ALL_RST, 32'h7FFF_FFFF);
        finish_case();
        core_reset_sweep();
        crossing_reset_sweep();
        run_case("resets_all", 0, cut_before(1 << ALL_RST));
      end
      "stop_restart": begin
        prepare("stop_restart");
        dbru_ready_percent = 80;
        run_case("stop_restart", (1 << RX_STOP) | (1 << PCLK_STOP), 32'h7FFF_FFFF);
        finish_case();
        boundary_stop_sweep();
        stopped_reset_sweep();
      end
      "stop_race": begin
        prepare("fragments");
        stop_race_run();
        stop_enable = 4'hF;
        reg_write(REG_STOP_ENABLE, 32'h0);
        run_case("fragments", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
        overflow_sweep();
      end
      "errors": begin
        prepare("errors");
        frame_ready_percent = 85;
        dbru_ready_percent = 50;
        run_case("errors", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
        cut_error_run();
      end
      "fragments": begin
        prepare("fragments");
        frame_ready_percent = 85;
        run_case("fragments", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
      end
      "frame_marks": begin
        prepare("frame_mark");
        frame_ready_percent = 90;
        run_case("frame_mark", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
      end
      "stop_grant": begin
        prepare("stop_grant");
        stop_enable = 4'hF;
        reg_write(REG_STOP_ENABLE, 32'h0);
        run_case("stop_grant", 8'hFE, 32'h7FFF_FFFF);
        finish_case();
        queued_grant_stop_check();
      end
      "rx_reset_short": begin
        prepare("rx_reset_short");
        fork
          run_case("rx_reset_short", 0, 32'h7FFF_FFFF);
          apply_rx_pulses();
        join
        finish_case();
      end
      "rx_reset_timeout": begin
        watchdog_ns += 200000.0;
        prepare("rx_reset_timeout");
        fork
          run_case("rx_reset_timeout", 0, 32'h7FFF_FFFF);
          apply_rx_pulses();
        join
        finish_case();
        fragment_end_check();
      end
      "pair_window_edge": begin
        watchdog_ns += 200000.0;
        prepare("pair_window");
        lock_rx_phase();
        run_case("pair_window", 0, 32'h7FFF_FFFF);
        finish_case();
      end
      "reset_burst_start": begin
        power_up();
        reset_burst_start_run();
      end
      "overflow_count": begin
        power_up();
        overflow_count_run();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
