// Unit testbench of the register port and its crossing from reg_clk to core_clk
`timescale 1ns / 1ps

module tb_regs;

  localparam real CORE_PERIOD = 8.695;
  localparam real REG_PERIOD = 20.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = !reg_clk;

  logic core_rst_n;
  logic reg_rst_n_sync;

  usrx_rst_sync u_rst_core (.clk(core_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  usrx_rst_sync u_rst_reg (.clk(reg_clk), .rst_n_in(reg_rst_n), .test_mode(1'b0), .rst_n_out(reg_rst_n_sync));

  logic cpu_req = 1'b0;
  logic cpu_wr = 1'b0;
  logic [15:0] cpu_addr = '0;
  logic [31:0] cpu_wdata = '0;
  logic cpu_ack;
  logic [31:0] cpu_rdata;

  logic [3:0] soft_reset;
  logic [3:0] stop_enable;
  logic [5:0] page_quota;
  logic [3:0] grant_dropped = '0;
  logic grant_forwarded = 1'b0;
  logic [2:0] dbru_dropped = '0;
  logic frame_streamed = 1'b0;
  logic [3:0] frame_dropped = '0;
  logic [3:0] part_mask = '0;
  logic [3:0] part_ready = '1;
  logic [3:0] wake;
  logic [3:0] reg_req;
  logic reg_wr;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0] reg_ack = '0;
  logic [3:0][31:0] reg_rdata = '0;

  usrx_reg_port u_regs (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n_sync), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .cpu_req(cpu_req), .cpu_wr(cpu_wr), .cpu_addr(cpu_addr), .cpu_wdata(cpu_wdata), .cpu_ack(cpu_ack),
    .cpu_rdata(cpu_rdata),
    .soft_reset(soft_reset), .stop_enable(stop_enable), .page_quota(page_quota),
    .clock_status(12'hA5C), .free_pages({7'd61, 7'd64}),
    .grant_dropped(grant_dropped), .grant_forwarded(grant_forwarded), .dbru_dropped(dbru_dropped),
    .frame_streamed(frame_streamed), .frame_dropped(frame_dropped),
    .part_mask(part_mask), .part_ready(part_ready), .wake(wake),
    .reg_req(reg_req), .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // partition register files behind a clock that stops and restarts
  logic [31:0] part_regs [4][256];
  int ready_delay [4];
  int requests_seen [4];

  for (genvar p = 0; p < 4; p++) begin : g_part
    initial begin
      forever begin
        @(posedge core_clk);
        if (reg_req[p]) begin
          requests_seen[p]++;
          if (part_mask[p] || !part_ready[p]) begin
            fail($sformatf("request forwarded to partition %0d while masked or stopped", p));
          end
          repeat ($urandom_range(4, 1)) @(posedge core_clk);
          reg_ack[p] <= 1'b1;
          if (reg_wr) begin
            part_regs[p][reg_addr] = reg_wdata;
          end else begin
            reg_rdata[p] <= part_regs[p][reg_addr];
          end
          @(posedge core_clk);
          reg_ack[p] <= 1'b0;
          reg_rdata[p] <= 32'hDEAD_BEEF;
        end
      end
    end

    // a partition stops when nothing wakes it, and restarts some cycles after a wake
    initial begin
      forever begin
        @(posedge core_clk);
        if (wake[p] && !part_ready[p]) begin
          repeat (ready_delay[p]) @(posedge core_clk);
          part_ready[p] <= 1'b1;
        end else if (!wake[p] && part_ready[p] && $urandom_range(99) < 20) begin
          part_ready[p] <= 1'b0;
        end
      end
    end
  end

  // CPU access, four-phase
  bit cpu_abort = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    @(posedge reg_clk);
    cpu_req <= 1'b1;
    cpu_wr <= write;
    cpu_addr <= address;
    cpu_wdata <= data;
    @(posedge reg_clk);
    while (!cpu_ack && !cpu_abort) begin
      @(posedge reg_clk);
    end
    result = cpu_rdata;
    cpu_req <= 1'b0;
    @(posedge reg_clk);
    while (cpu_ack && !cpu_abort) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    access(1'b0, address, '0, result);
    if (result !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, result, address, value));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] result;
    access(1'b1, address, value, result);
  endtask

  task automatic pulse_events();
    @(posedge core_clk);
    grant_dropped <= 4'b0100;
    dbru_dropped <= 3'd3;
    frame_streamed <= 1'b1;
    grant_forwarded <= 1'b1;
    frame_dropped <= 4'b1010;
    @(posedge core_clk);
    grant_dropped <= '0;
    dbru_dropped <= '0;
    frame_streamed <= 1'b0;
    grant_forwarded <= 1'b0;
    frame_dropped <= '0;
  endtask

  // reg_rst_n at a given reg_clk cycle of a partition write, then a write and read in the first cycle after
  task automatic reset_in_access(input int offset);
    logic [31:0] result;
    logic [15:0] address;
    address = 16'h2000 + 16'(8'h40 + offset);
    ready_delay[1] = 6;
    fork
      begin
        access(1'b1, address, 32'h1111_0000 + 32'(offset), result);
      end
      begin
        repeat (offset) @(posedge reg_clk);
        cpu_abort = 1'b1;
        reg_rst_n <= 1'b0;
        @(posedge reg_clk);
        @(posedge reg_clk);
        cpu_req <= 1'b0;
        reg_rst_n <= 1'b1;
      end
    join
    cpu_abort = 1'b0;
    access(1'b1, address, 32'h2222_0000 + 32'(offset), result);
    expect_read(address, 32'h2222_0000 + 32'(offset), $sformatf("write after reg_rst_n at cycle %0d", offset));
    ready_delay[1] = 2;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      ready_delay[p] = 2 + p;
    end
    repeat (4) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (10) @(posedge reg_clk);

    // top registers
    expect_read(16'h0000, 32'h5553_5258, "ID");
    expect_read(16'h0004, 32'd24, "PAGE_QUOTA default");
    write(16'h0004, 32'd17);
    expect_read(16'h0004, 32'd17, "PAGE_QUOTA");
    if (page_quota != 6'd17) fail("page_quota output");
    write(16'h0001, 32'h0000_0005);
    write(16'h0002, 32'hFFFF_FFFA);
    expect_read(16'h0001, 32'h5, "SOFT_RESET");
    expect_read(16'h0002, 32'hA, "STOP_ENABLE");
    if (soft_reset != 4'h5 || stop_enable != 4'hA) fail("soft_reset or stop_enable output");
    expect_read(16'h0003, 32'hA5C, "CLOCK_STATUS");
    expect_read(16'h0005, 32'h003D_0040, "FREE_PAGES");
    write(16'h0001, 32'h0);
    write(16'h0002, 32'h0);

    // counters count, wrap nothing here, and clear on write
    repeat (5) pulse_events();
    expect_read(16'h000A, 32'd5, "GRANT_DROPPED_PAIR2");
    expect_read(16'h0008, 32'd0, "GRANT_DROPPED_PAIR0");
    expect_read(16'h000C, 32'd15, "DBRU_DROPPED");
    expect_read(16'h000D, 32'd5, "FRAMES_STREAMED");
    expect_read(16'h000E, 32'd5, "GRANTS_FORWARDED");
    expect_read(16'h0006, 32'd10, "FRAMES_DROPPED");
    write(16'h000A, 32'd0);
    write(16'h000C, 32'd0);
    expect_read(16'h000A, 32'd0, "GRANT_DROPPED_PAIR2 after clear");
    expect_read(16'h000C, 32'd0, "DBRU_DROPPED after clear");
    expect_read(16'h000D, 32'd5, "FRAMES_STREAMED kept");
    expect_read(16'h0007, 32'd0, "unused top index");

    // partitions, each behind a clock that may be stopped
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        for (int index = 0; index < 4; index++) begin
          write(16'((p + 1) << 12) | 16'(index * 17), 32'(p * 1000 + index + round * 7));
        end
      end
      repeat ($urandom_range(30)) @(posedge core_clk);
      for (int p = 0; p < 4; p++) begin
        for (int index = 0; index < 4; index++) begin
          expect_read(16'((p + 1) << 12) | 16'(index * 17), 32'(p * 1000 + index + round * 7), "partition register");
        end
      end
    end

    // a partition in reset is answered by the top
    part_mask[3] <= 1'b1;
    begin
      int seen_before;
      seen_before = requests_seen[3];
      expect_read(16'h4000 | 16'd17, 32'd0, "masked partition");
      write(16'h4000 | 16'd17, 32'h1234);
      if (requests_seen[3] != seen_before) fail("masked partition saw a request");
    end
    part_mask[3] <= 1'b0;
    expect_read(16'h4000 | 16'd17, 32'(3 * 1000 + 1 + 2 * 7), "partition after its reset ends");

    // unmapped spaces
    expect_read(16'h5000, 32'd0, "space 5");
    expect_read(16'hF0FF, 32'd0, "space 15");

    // reg_rst_n in every cycle of an access
    for (int offset = 0; offset < 24; offset++) begin
      reset_in_access(offset);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
