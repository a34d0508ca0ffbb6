// Receive FIFO from rx_clk to pclk, 64 words of {first, last, data}.
// Gray pointers cross through two-flop synchronizers plus one more register, so that the peer-down clear,
// which crosses in two flops, always arrives no later than a pointer jump caused by the peer's reset.
// Each side clears its pointer to zero while the peer is down and, when its own reset ends, adopts the
// peer's pointer, so the two agree even if one clock was stopped through the other side's reset.
// Lost bursts are counted on the write side and the count crosses in Gray code, so that every burst lost
// while pclk is stopped is counted once after the restart.
module usrx_rx_fifo (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_clear,
  input  logic wr_valid,
  input  logic [65:0] wr_data,
  input  logic count_rst_n,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_clear,
  output logic rd_valid,
  output logic [65:0] rd_data,
  input  logic rd_pop,
  output logic rd_overflow
);

  // Depth: words wait while the scheduler pairs a burst, while the other port of the pair has the decoder's
  // input or while a codeword's first word waits for a decoder slot. Cut and short bursts on both ports can
  // bring codewords faster than the decoder's 42 cycles at width 6, and then up to 37 words wait
  // (tests/cases/cut_chain_pair), which 32 words did not cover.
  localparam int ADDR_BITS = 6;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic [65:0] storage [DEPTH];
  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_gray;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side: read pointer view
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_gray_seen;

  usrx_sync2 #(.WIDTH(ADDR_BITS + 1)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // write side: start-up, full, drop
  logic [1:0] wr_start;
  logic wr_ready;
  logic full;
  logic dropping;
  logic wr_accept;
  logic overflow_event;

  assign wr_ready = (wr_start == 2'd3);
  assign full = (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});
  assign wr_accept = wr_valid && wr_ready && !wr_clear && !full && !(dropping && !wr_data[65]);
  assign overflow_event = wr_valid && wr_ready && !wr_clear && full && (wr_data[65] || !dropping);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_start <= '0;
      wr_ptr <= '0;
      wr_gray <= '0;
      dropping <= 1'b1;
    end else if (!wr_ready) begin
      wr_start <= wr_start + 2'd1;
      if (wr_start == 2'd2) begin
        wr_ptr <= from_gray(rd_gray_sync);
        wr_gray <= rd_gray_sync;
      end
    end else if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      dropping <= 1'b1;
    end else if (wr_valid) begin
      if (wr_accept) begin
        wr_ptr <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
        dropping <= 1'b0;
      end else if (full) begin
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read side: write pointer view
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] wr_gray_seen;

  usrx_sync2 #(.WIDTH(ADDR_BITS + 1)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
    end
  end

  // read side: start-up, pop
  logic [1:0] rd_start;
  logic rd_ready;

  assign rd_ready = (rd_start == 2'd3);
  assign rd_valid = rd_ready && !rd_clear && (rd_gray != wr_gray_seen);
  assign rd_data = storage[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_start <= '0;
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (!rd_ready) begin
      rd_start <= rd_start + 2'd1;
      if (rd_start == 2'd2) begin
        rd_ptr <= from_gray(wr_gray_sync);
        rd_gray <= wr_gray_sync;
      end
    end else if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  // lost bursts, write side
  // The count is as wide as the FIFO_OVERFLOW counter, so the counter stays exact however long pclk is
  // stopped. Only rst_n clears it, because an rx reset must not lose what a stopped pclk has not taken.
  localparam int COUNT_BITS = 16;

  function automatic logic [COUNT_BITS-1:0] gray_next(input logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] binary;
    binary[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [COUNT_BITS-1:0] overflow_gray;

  always_ff @(posedge wr_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      overflow_gray <= '0;
    end else if (overflow_event) begin
      overflow_gray <= gray_next(overflow_gray);
    end
  end

  // lost bursts, read side
  // A read side leaving reset adopts the count, so neither side's reset is counted.
  logic [COUNT_BITS-1:0] overflow_sync;
  logic [COUNT_BITS-1:0] overflow_taken;

  usrx_sync2 #(.WIDTH(COUNT_BITS)) u_sync_overflow (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(overflow_gray),
    .q(overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_taken <= '0;
      rd_overflow <= 1'b0;
    end else if (!rd_ready) begin
      if (rd_start == 2'd2) begin
        overflow_taken <= overflow_sync;
      end
    end else begin
      rd_overflow <= (overflow_sync != overflow_taken);
      if (overflow_sync != overflow_taken) begin
        overflow_taken <= gray_next(overflow_taken);
      end
    end
  end

endmodule
