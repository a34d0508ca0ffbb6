// Unit testbench of the partition register slave
`timescale 1ns / 1ps

module tb_regs;

  import usrx_pkg::*;

  localparam real PERIOD = 8.695;
  localparam int CYCLES = 300000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic req = 1'b0;
  logic wr = 1'b0;
  logic [7:0] addr = '0;
  logic [15:0] wdata = '0;
  logic ack;
  logic [31:0] rdata;
  logic [31:0] ev_port0 = '0;
  logic [31:0] ev_port1 = '0;
  logic cs_valid = 1'b0;
  logic cs_port = 1'b0;
  logic cs_uncorrectable = 1'b0;
  logic [3:0] cs_nerr = '0;
  logic idle = 1'b0;
  logic rx_down = 1'b0;
  logic [1:0] held_any = '0;
  logic [15:0] reasm_timeout;
  logic [15:0] burst_idle_timeout;

  usrx_part_regs dut (.*);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20) begin
      $display("tb_regs ERROR at %0t: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------- reference model

  logic [31:0] model [2][EV_COUNT];
  logic [15:0] model_reasm = 16'd250;
  logic [15:0] model_idle_timeout = 16'd64;
  logic [31:0] expected_rdata[$];
  int since_clear [2][EV_COUNT];
  bit wrapped [2][EV_COUNT];
  int reads = 0;
  int writes = 0;

  function automatic bit wide(int e);
    return e == EV_BURST_PAIRED || e == EV_CW_DECODED || e == EV_SYMBOLS_CORRECTED || e == EV_DBRU_OK
        || e == EV_FRAMES_CLOSED;
  endfunction

  function automatic logic [31:0] read_model(logic [7:0] address);
    int p = (address[7:5] == 3'b001) ? 0 : (address[7:5] == 3'b010) ? 1 : -1;
    if (p >= 0 && int'(address[4:0]) < EV_COUNT) return model[p][address[4:0]];
    case (address)
      8'h00: return {16'h5054, 8'd0, 8'd6};
      8'h01: return {16'd0, model_reasm};
      8'h02: return {16'd0, model_idle_timeout};
      8'h03: return {28'd0, held_any, rx_down, idle};
      default: return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (reasm_timeout !== model_reasm || burst_idle_timeout !== model_idle_timeout) begin
        fail("configuration output differs");
      end

      // access, seen before this cycle's events
      if (req) begin
        expected_rdata.push_back(read_model(addr));
        if (wr && addr == 8'h01) model_reasm = wdata;
        if (wr && addr == 8'h02) model_idle_timeout = wdata;
      end

      // events, a clearing write keeps the event of its own cycle
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < EV_COUNT; e++) begin
          logic [31:0] increment;
          bit clear;
          clear = req && wr && addr == 8'(32 + 32 * p + e);
          if (e == EV_SYMBOLS_CORRECTED) begin
            increment = (cs_valid && !cs_uncorrectable && int'(cs_port) == p) ? 32'(cs_nerr) : 0;
          end else begin
            increment = 32'((p == 0) ? ev_port0[e] : ev_port1[e]);
          end
          model[p][e] = (clear ? 32'd0 : model[p][e]) + increment;
          since_clear[p][e] = (clear ? 0 : since_clear[p][e]) + int'(increment);
          if (!wide(e) && since_clear[p][e] > 65535) wrapped[p][e] = 1'b1;
          if (!wide(e)) model[p][e][31:16] = '0;
        end
      end

      if (ack) begin
        if (expected_rdata.size() == 0) begin
          fail("acknowledge without a request");
        end else begin
          logic [31:0] want;
          want = expected_rdata.pop_front();
          if (rdata !== want) fail($sformatf("read returned %08h, expected %08h", rdata, want));
        end
      end
    end
  end

  // ---------------------------------------------------------------- stimulus

  // Event density per counter, so that some counters see an event nearly every cycle.
  int density [2][32];

  function automatic logic [7:0] pick_address();
    int choice = $urandom_range(0, 99);
    if (choice < 40) return 8'(32 + $urandom_range(0, EV_COUNT - 1));
    if (choice < 80) return 8'(64 + $urandom_range(0, EV_COUNT - 1));
    if (choice < 90) return 8'($urandom_range(0, 3));
    return 8'($urandom_range(0, 255));
  endfunction

  initial begin
    int gap = 0;
    int status_gap = 0;
    int wrapped_count = 0;
    foreach (density[p, e]) density[p][e] = (e % 3 == 0) ? 100 : $urandom_range(0, 100);
    foreach (model[p, e]) model[p][e] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int e = 0; e < 32; e++) begin
        ev_port0[e] = $urandom_range(0, 99) < density[0][e];
        ev_port1[e] = $urandom_range(0, 99) < density[1][e];
      end

      // codeword status at most once per 31 cycles
      cs_valid = 1'b0;
      if (status_gap > 0) begin
        status_gap--;
      end else if ($urandom_range(0, 3) == 0) begin
        cs_valid = 1'b1;
        cs_port = 1'($urandom_range(0, 1));
        cs_uncorrectable = ($urandom_range(0, 7) == 0);
        cs_nerr = 4'($urandom_range(0, 8));
        status_gap = 30;
      end

      idle = 1'($urandom_range(0, 1));
      rx_down = 1'($urandom_range(0, 1));
      held_any = 2'($urandom_range(0, 3));

      // one access at a time, at most one cycle in three, mostly as fast as that
      req = 1'b0;
      if (gap > 0) begin
        gap--;
      end else if (cycle > 1000 && $urandom_range(0, 3) != 0) begin
        req = 1'b1;
        addr = pick_address();
        wr = (cycle > CYCLES / 2) && ($urandom_range(0, 9) == 0);
        wdata = 16'($urandom);
        gap = 2 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 20) : 0);
        if (wr) writes++;
        else reads++;
      end
    end
    @(negedge clk);
    req = 1'b0;
    ev_port0 = '0;
    ev_port1 = '0;
    cs_valid = 1'b0;
    repeat (5) @(negedge clk);

    // final read of every counter
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < EV_COUNT; e++) begin
        req = 1'b1;
        wr = 1'b0;
        addr = 8'(32 + 32 * p + e);
        @(negedge clk);
        req = 1'b0;
        repeat (3) @(negedge clk);
        if (wrapped[p][e]) wrapped_count++;
      end
    end
    repeat (5) @(negedge clk);
    if (expected_rdata.size() != 0) fail("requests without an acknowledge");
    if (wrapped_count == 0) fail("no 16-bit counter wrapped");
    $display("tb_regs reads %0d, writes %0d, 16-bit counters wrapped %0d", reads, writes, wrapped_count);
    if (errors == 0) $display("tb_regs PASS");
    else $display("tb_regs FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
