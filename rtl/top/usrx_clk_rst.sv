// Clock and reset control: reset synchronizers, pclk stop gates, stop handshake, soft reset sequence.
// A stop is requested while STOP_ENABLE allows it and nothing waits for the partition; the gate closes
// once stop_ack is seen. A waiting grant or register access reopens the gate and drops the request, and
// the partition counts as ready again only after stop_ack has fallen. A soft reset first masks the
// partition's outputs at the top and returns its pages, then holds soft_rst, and keeps the mask until
// the partition is well out of reset.
module usrx_clk_rst (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic [3:0] rx_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic reg_rst_n_sync,
  output logic [3:0] pair_down,
  output logic pclk0,
  output logic pclk1,
  output logic pclk2,
  output logic pclk3,

  input  logic [3:0] soft_reset,
  input  logic [3:0] stop_enable,
  input  logic [3:0] wake,
  input  logic [3:0] stop_ack,
  input  logic [3:0] part_quiet,
  input  logic [3:0] scan_done,

  output logic [3:0] stop_req,
  output logic [3:0] soft_rst,
  output logic [3:0] part_mask,
  output logic [3:0] part_hold,
  output logic [3:0] part_ready,
  output logic [3:0] scan_req,
  output logic [3:0] clock_on
);

  localparam int HOLD_CYCLES = 8;
  localparam int RELEASE_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    SEQ_NORMAL,
    SEQ_MASK,
    SEQ_SCAN,
    SEQ_HOLD,
    SEQ_RELEASE
  } seq_state_t;

  typedef enum logic [1:0] {
    STOP_RUN,
    STOP_REQ,
    STOP_OFF,
    STOP_SETTLE
  } stop_state_t;

  // reset synchronizers
  usrx_rst_sync u_rst_core (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  usrx_rst_sync u_rst_reg (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n_sync)
  );

  logic [3:0] rx_up;

  usrx_sync2 #(.WIDTH(4)) u_sync_rx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_rst_n),
    .q(rx_up)
  );

  assign pair_down = ~rx_up;

  // stop gates
  logic [3:0] gate_enable;

  usrx_clkgate u_gate0 (
    .clk(core_clk),
    .enable(gate_enable[0]),
    .test_enable(test_mode),
    .gclk(pclk0)
  );

  usrx_clkgate u_gate1 (
    .clk(core_clk),
    .enable(gate_enable[1]),
    .test_enable(test_mode),
    .gclk(pclk1)
  );

  usrx_clkgate u_gate2 (
    .clk(core_clk),
    .enable(gate_enable[2]),
    .test_enable(test_mode),
    .gclk(pclk2)
  );

  usrx_clkgate u_gate3 (
    .clk(core_clk),
    .enable(gate_enable[3]),
    .test_enable(test_mode),
    .gclk(pclk3)
  );

  assign clock_on = gate_enable;

  // soft reset sequence
  seq_state_t seq_state [4];
  logic [4:0] seq_count [4];
  logic [3:0] soft_rst_q;
  logic [3:0] seq_normal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      seq_normal[i] = (seq_state[i] == SEQ_NORMAL);
      part_mask[i] = !seq_normal[i];
      part_hold[i] = (seq_state[i] == SEQ_MASK) || (seq_state[i] == SEQ_SCAN) || (seq_state[i] == SEQ_HOLD);
      scan_req[i] = (seq_state[i] == SEQ_SCAN);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        seq_state[i] <= SEQ_RELEASE;
        seq_count[i] <= '0;
      end
      soft_rst_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        case (seq_state[i])
          SEQ_NORMAL: begin
            if (soft_reset[i]) begin
              seq_state[i] <= SEQ_MASK;
            end
          end
          SEQ_MASK: begin
            if (part_quiet[i]) begin
              seq_state[i] <= SEQ_SCAN;
            end
          end
          SEQ_SCAN: begin
            if (scan_done[i]) begin
              seq_state[i] <= SEQ_HOLD;
              seq_count[i] <= '0;
            end
          end
          SEQ_HOLD: begin
            if (seq_count[i] != 5'(HOLD_CYCLES)) begin
              seq_count[i] <= seq_count[i] + 5'd1;
            end else if (!soft_reset[i]) begin
              seq_state[i] <= SEQ_RELEASE;
              seq_count[i] <= '0;
            end
          end
          SEQ_RELEASE: begin
            if (seq_count[i] != 5'(RELEASE_CYCLES)) begin
              seq_count[i] <= seq_count[i] + 5'd1;
            end else if (gate_enable[i]) begin
              seq_state[i] <= SEQ_NORMAL;
            end
          end
          default: begin
            seq_state[i] <= SEQ_RELEASE;
          end
        endcase
        soft_rst_q[i] <= (seq_state[i] == SEQ_HOLD);
      end
    end
  end

  // Scan shift must never reset a partition from chain data, so soft_rst is held off in test mode.
  assign soft_rst = soft_rst_q & {4{!test_mode}};

  // stop handshake
  stop_state_t stop_state [4];
  logic [2:0] settle_count [4];
  logic [3:0] keep_running;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_running[i] = wake[i] || !stop_enable[i] || !seq_normal[i];
      part_ready[i] = seq_normal[i] && (stop_state[i] == STOP_RUN);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stop_state[i] <= STOP_RUN;
        settle_count[i] <= '0;
      end
      stop_req <= '0;
      gate_enable <= '1;
    end else begin
      for (int i = 0; i < 4; i++) begin
        case (stop_state[i])
          STOP_RUN: begin
            if (!keep_running[i]) begin
              stop_state[i] <= STOP_REQ;
              stop_req[i] <= 1'b1;
            end
          end
          STOP_REQ: begin
            if (keep_running[i]) begin
              stop_state[i] <= STOP_SETTLE;
              stop_req[i] <= 1'b0;
              settle_count[i] <= '0;
            end else if (stop_ack[i]) begin
              stop_state[i] <= STOP_OFF;
              gate_enable[i] <= 1'b0;
            end
          end
          STOP_OFF: begin
            if (keep_running[i]) begin
              stop_state[i] <= STOP_SETTLE;
              stop_req[i] <= 1'b0;
              gate_enable[i] <= 1'b1;
              settle_count[i] <= '0;
            end
          end
          STOP_SETTLE: begin
            // stop_ack seen low right after the request falls may be stale, so wait a few cycles first
            if (settle_count[i] != 3'(SETTLE_CYCLES)) begin
              settle_count[i] <= settle_count[i] + 3'd1;
            end else if (!stop_ack[i]) begin
              stop_state[i] <= STOP_RUN;
            end
          end
          default: begin
            stop_state[i] <= STOP_SETTLE;
          end
        endcase
      end
    end
  end

endmodule
