// RS(248,232) syndrome unit.
// Words of the two ports arrive interleaved, one 64-bit word a cycle, and each port keeps its own
// accumulator set, so a port change costs nothing. Every word is also written into the codeword
// buffer slot of its codeword. On the last word the 16 syndromes move to the port's holding
// register, which drains them with the codeword tags into the context memory, one word a grant.
// A cut codeword ends on a single zero word in place of its remaining padding, and we multiply its
// syndromes by the powers that the missing zero words would have added.
module usrx_syndrome
  import usrx_gf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // words from the scheduler
  input  logic sd_valid,
  input  logic sd_ready,
  input  logic sd_port,
  input  logic [63:0] sd_data,
  input  logic sd_cw_first,
  input  logic sd_cw_last,
  input  logic sd_burst_first,
  input  logic sd_burst_last,
  input  logic sd_trunc,

  // slot allocation
  input  logic [2:0] alloc_slot,
  output logic alloc_take,

  // codeword buffer port A
  output logic cw_wen,
  output logic [7:0] cw_addr,
  output logic [63:0] cw_wdata,

  // context memory writes
  output logic ctx_wr_req,
  output logic [7:0] ctx_wr_addr,
  output logic [31:0] ctx_wr_data,
  input  logic ctx_wr_grant,

  // syndromes stored, and the last word written of each codeword
  output logic done_valid,
  output logic [2:0] done_slot,
  output logic end_valid,
  output logic [2:0] end_slot,
  output logic [4:0] end_word,
  output logic end_wait,

  output logic busy
);

  localparam int HOLD_BITS = 160;

  logic accept;
  logic [2:0] port_slot [2];
  logic [4:0] port_word [2];
  logic [1:0] port_open;
  logic [2:0] word_slot;
  logic [4:0] word_index;

  logic in_valid;
  logic in_port;
  logic in_first;
  logic in_last;
  logic [3:0] in_tags;
  logic [63:0] in_data;

  logic [15:0][7:0] accumulator [2];
  logic [15:0][7:0] next_syndrome;
  logic [15:0][7:0] padded_syndrome;
  logic in_cut;
  logic [4:0] in_skip;
  logic in_defer;
  logic scale_valid;
  logic scale_port;
  logic [1:0] scale_skip;
  logic [15:0][7:0] scaled_syndrome;

  logic [HOLD_BITS-1:0] hold [2];
  logic [1:0] hold_valid;
  logic [2:0] hold_count [2];
  logic [2:0] hold_slot [2];
  logic drain_port;

  // slot and word position
  // A port's next last word waits until its holding register has drained, since short cut codewords can
  // end a few cycles apart.
  assign end_wait = sd_valid && sd_cw_last && (hold_valid[sd_port] || (scale_valid && scale_port == sd_port));
  assign accept = sd_valid && sd_ready;
  assign alloc_take = accept && sd_cw_first;
  assign word_slot = sd_cw_first ? alloc_slot : port_slot[sd_port];
  assign word_index = sd_cw_first ? 5'd0 : port_word[sd_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_slot[0] <= '0;
      port_slot[1] <= '0;
      port_word[0] <= '0;
      port_word[1] <= '0;
      port_open <= '0;
    end else if (accept) begin
      port_slot[sd_port] <= word_slot;
      port_word[sd_port] <= word_index + 5'd1;
      port_open[sd_port] <= !sd_cw_last;
    end
  end

  // input register, also the codeword buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_port <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_tags <= '0;
      in_cut <= 1'b0;
      in_skip <= '0;
      cw_addr <= '0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        in_port <= sd_port;
        in_first <= sd_cw_first;
        in_last <= sd_cw_last;
        in_tags <= {sd_port, sd_burst_first, sd_burst_last, sd_trunc};
        in_cut <= sd_cw_last && word_index != 5'd30;
        in_skip <= 5'd31 - word_index;
        cw_addr <= {word_slot, word_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      in_data <= sd_data;
  end

  assign cw_wen = in_valid;
  assign cw_wdata = in_data;

  // Horner step over eight bytes, byte 0 the highest power
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      next_syndrome[j] = in_first ? 8'd0 : gf_mul(accumulator[in_port][j], gf_alpha(8 * j));
      for (int k = 0; k < 8; k++)
        next_syndrome[j] = next_syndrome[j] ^ gf_mul(in_data[63 - 8 * k -: 8], gf_alpha(j * (7 - k)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (in_valid && !in_last && in_port == 1'(p))
        accumulator[p] <= next_syndrome;
    end
  end

  // Cut codeword: 1 to 30 zero words, one power of two a stage. The three low stages act on the way into
  // the holding register and the two high ones in the next cycle, to keep either path short.
  assign in_defer = in_cut && (in_skip[4:3] != 2'd0);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      padded_syndrome[j] = accumulator[in_port][j];
      for (int b = 0; b < 3; b++)
        if (in_skip[b])
          padded_syndrome[j] = gf_mul(padded_syndrome[j], gf_alpha(8 * j * (1 << b)));
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      scaled_syndrome[j] = hold[scale_port][HOLD_BITS - 1 - 8 * j -: 8];
      for (int b = 0; b < 2; b++)
        if (scale_skip[b])
          scaled_syndrome[j] = gf_mul(scaled_syndrome[j], gf_alpha(8 * j * (8 << b)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_port <= 1'b0;
      scale_skip <= '0;
    end else begin
      scale_valid <= in_valid && in_last && in_defer;
      if (in_valid && in_last) begin
        scale_port <= in_port;
        scale_skip <= in_skip[4:3];
      end
    end
  end

  // holding registers, drained S0 first and the tag word last
  assign drain_port = !hold_valid[0];
  assign ctx_wr_req = |hold_valid;
  assign ctx_wr_addr = {hold_slot[drain_port], 2'b00, hold_count[drain_port]};
  assign ctx_wr_data = hold[drain_port][HOLD_BITS-1 -: 32];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (in_valid && in_last && in_port == 1'(p)) begin
        for (int j = 0; j < 16; j++)
          hold[p][HOLD_BITS - 1 - 8 * j -: 8] <= in_cut ? padded_syndrome[j] : next_syndrome[j];
        hold[p][31:0] <= {28'd0, in_tags};
      end else if (scale_valid && scale_port == 1'(p)) begin
        for (int j = 0; j < 16; j++)
          hold[p][HOLD_BITS - 1 - 8 * j -: 8] <= scaled_syndrome[j];
      end else if (ctx_wr_grant && drain_port == 1'(p))
        hold[p] <= {hold[p][HOLD_BITS-33:0], 32'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_count[0] <= '0;
      hold_count[1] <= '0;
      hold_slot[0] <= '0;
      hold_slot[1] <= '0;
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      done_valid <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (in_valid && in_last && in_port == 1'(p)) begin
          hold_valid[p] <= !in_defer;
          hold_count[p] <= '0;
          hold_slot[p] <= cw_addr[7:5];
        end else if (scale_valid && scale_port == 1'(p)) begin
          hold_valid[p] <= 1'b1;
        end else if (ctx_wr_grant && drain_port == 1'(p)) begin
          hold_count[p] <= hold_count[p] + 3'd1;
          if (hold_count[p] == 3'd4) begin
            hold_valid[p] <= 1'b0;
            done_valid <= 1'b1;
            done_slot <= hold_slot[p];
          end
        end
      end
    end
  end

  assign end_valid = in_valid && in_last;
  assign end_slot = cw_addr[7:5];
  assign end_word = cw_addr[4:0];

  assign busy = in_valid || (|port_open) || (|hold_valid) || scale_valid || done_valid;

  // A port's result must be drained before its next codeword ends.
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && in_last) begin
      assert (!hold_valid[in_port] && !(scale_valid && scale_port == in_port));
    end
  end

endmodule
