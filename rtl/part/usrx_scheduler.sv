// Burst scheduler: pairs each burst with its grant, descrambles it and feeds both ports' words to the decoder.
// A burst is stamped when its first word reaches the head of its port's receive FIFO and is paired with the
// head grant if it falls in that grant's time window. A paired burst delivers exactly its granted number of
// codewords of 31 words, the two ports alternating word by word. A burst that ends early, or stays silent for
// BURST_IDLE_TIMEOUT cycles, is completed with zero words to the end of its codeword and marked truncated. One
// that ends on a codeword boundary keeps that codeword whole and only marks it as its end. The padding goes
// to the decoder as one zero word marked last, which the decoder completes to the whole codeword.
module usrx_scheduler
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx_down,
  input  logic [14:0] up_time,
  input  logic [15:0] burst_idle_timeout,

  // grants
  // The top has already routed the grant by its pair, so the upper port bits are not read.
  input  logic gq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] gq_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // receive FIFOs
  input  logic [1:0] fifo_valid,
  input  logic [65:0] fifo_data0,
  input  logic [65:0] fifo_data1,
  output logic [1:0] fifo_pop,

  // decoder
  output logic sd_valid,
  input  logic sd_ready,
  output logic sd_port,
  output logic [63:0] sd_data,
  output logic sd_cw_first,
  output logic sd_cw_last,
  output logic sd_burst_first,
  output logic sd_burst_last,
  output logic sd_trunc,

  // burst information for the parser
  output logic bi_valid,
  output logic bi_port,
  output logic [13:0] bi_alloc_id,
  output logic [9:0] bi_onu_id,
  output logic bi_dbru,
  output logic [7:0] bi_ncw,

  output logic sched_idle,
  output logic [31:0] ev_port0,
  output logic [31:0] ev_port1
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [15:0] FRAME = 16'(FRAME_CYCLES);
  localparam logic [15:0] PERIOD = 16'(2 * FRAME_CYCLES);
  localparam logic [15:0] WINDOW = 16'(PAIR_WINDOW);

  typedef enum logic [1:0] {
    BURST_IDLE,
    BURST_OPEN,
    BURST_PAD,
    BURST_DROP
  } burst_state_t;

  typedef struct packed {
    logic frame_bit;
    logic [13:0] start;
    logic [13:0] alloc_id;
    logic [7:0] ncw;
    logic dbru;
    logic [9:0] onu_id;
    logic [11:0] seed;
  } grant_t;

  // linear upstream time
  logic [14:0] now_linear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_linear <= '0;
    end else if (up_time[14]) begin
      now_linear <= {1'b0, up_time[13:0]} + 15'(FRAME_CYCLES);
    end else begin
      now_linear <= {1'b0, up_time[13:0]};
    end
  end

  grant_t grant_in;

  assign grant_in.frame_bit = gq_data[62];
  assign grant_in.start = gq_data[58:45];
  assign grant_in.alloc_id = gq_data[44:31];
  assign grant_in.ncw = gq_data[30:23];
  assign grant_in.dbru = gq_data[22];
  assign grant_in.onu_id = gq_data[21:12];
  assign grant_in.seed = gq_data[11:0];

  // shared output state
  logic turn;
  logic last_port;
  logic out_ready;
  logic [1:0] want;
  logic [1:0] emit;
  logic [1:0] pair_now;

  assign out_ready = !sd_valid || sd_ready;

  // per-port state
  logic [65:0] fifo_head [2];
  logic [1:0] pend_valid;
  logic [1:0] pend_first;
  logic [1:0] pend_last;
  logic [63:0] pend_data [2];
  logic [63:0] clear_data [2];
  grant_t head [2];
  logic [3:0] queue_count [2];
  logic [4:0] word_index [2];
  logic [7:0] cw_index [2];
  logic [1:0] out_pad;
  logic [1:0] out_end;
  logic [1:0] out_trunc;
  logic [31:0] events [2];

  assign fifo_head[0] = fifo_data0;
  assign fifo_head[1] = fifo_data1;

  for (genvar p = 0; p < 2; p++) begin : g_port

    // grant queue
    grant_t entries [QUEUE_DEPTH];
    logic [2:0] queue_wr;
    logic [2:0] queue_rd;
    logic push;
    logic pop;
    logic overflow;

    assign push = gq_valid && gq_data[63] && (gq_data[59] == 1'(p)) && !rx_down && (queue_count[p] != 4'(QUEUE_DEPTH));
    assign overflow = gq_valid && gq_data[63] && (gq_data[59] == 1'(p)) && !rx_down && (queue_count[p] == 4'(QUEUE_DEPTH));
    assign head[p] = entries[queue_rd];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_wr <= '0;
        queue_rd <= '0;
        queue_count[p] <= '0;
      end else if (rx_down) begin
        queue_rd <= queue_wr;
        queue_count[p] <= '0;
      end else begin
        if (push) begin
          queue_wr <= queue_wr + 3'd1;
        end
        if (pop) begin
          queue_rd <= queue_rd + 3'd1;
        end
        queue_count[p] <= queue_count[p] + 4'(push) - 4'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entries[queue_wr] <= grant_in;
      end
    end

    // pairing window of the head grant
    logic [14:0] head_linear;
    logic [15:0] distance;
    logic [1:0] head_age;
    logic head_ready;
    logic in_window;
    logic early;
    logic stale;
    logic [14:0] stamp;
    logic [14:0] time_ref;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_linear <= '0;
        distance <= '0;
        head_age <= '0;
        stamp <= '0;
      end else begin
        head_linear <= head[p].frame_bit ? ({1'b0, head[p].start} + 15'(FRAME_CYCLES)) : {1'b0, head[p].start};
        distance <= {1'b0, time_ref} - {1'b0, head_linear};
        stamp <= time_ref;
        if (pop || rx_down || (push && queue_count[p] == '0)) begin
          head_age <= '0;
        end else if (head_age != 2'd2) begin
          head_age <= head_age + 2'd1;
        end
      end
    end

    // A negative distance wraps by one period of two frames.
    assign in_window = distance[15] ? ($signed(distance) < $signed(WINDOW - PERIOD)) : (distance < WINDOW);
    assign early = distance[15] ? ($signed(distance) >= $signed(-FRAME)) : (distance >= FRAME);
    assign head_ready = (head_age == 2'd2) && (queue_count[p] != '0);
    assign stale = head_ready && !in_window && !early;

    // burst state
    burst_state_t state;
    logic [7:0] cw_final;
    logic [15:0] silent;
    logic timeout;
    logic pend_data_word;
    logic pend_burst_start;
    logic kept_end;
    logic boundary_wait;
    logic boundary_end;
    logic word_end;
    logic fill;
    logic consume;
    logic no_grant;
    logic stray;
    logic drop_done;
    logic cut;

    assign timeout = (silent >= burst_idle_timeout);
    assign pend_data_word = pend_valid[p] && !pend_first[p];
    assign pend_burst_start = pend_valid[p] && pend_first[p];
    assign kept_end = (cw_index[p] == cw_final) && (word_index[p] == 5'd30);

    // Word 30 waits for the next word so that a burst ending on a codeword boundary is marked on that word.
    assign boundary_wait = (word_index[p] == 5'd30) && !kept_end && !pend_last[p];
    assign boundary_end = boundary_wait && (fifo_valid[p] ? fifo_head[p][65] : timeout);
    assign word_end = pend_last[p] || boundary_end;

    always_comb begin
      want[p] = 1'b0;
      out_pad[p] = 1'b0;
      out_end[p] = 1'b0;
      out_trunc[p] = 1'b0;
      case (state)
        BURST_OPEN: begin
          if (pend_data_word && !(boundary_wait && !fifo_valid[p] && !timeout)) begin
            want[p] = 1'b1;
            out_end[p] = word_end || (cw_index[p] == cw_final);
            out_trunc[p] = word_end && !kept_end && (word_index[p] != 5'd30);
          end
        end
        BURST_PAD: begin
          want[p] = 1'b1;
          out_pad[p] = 1'b1;
          out_end[p] = 1'b1;
          out_trunc[p] = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // An open burst is cut where it stands when the next burst starts, the port goes silent or the pair goes down.
    assign cut = (state == BURST_OPEN) && !pend_data_word && (pend_burst_start || timeout || rx_down);

    assign no_grant = (state == BURST_IDLE) && pend_burst_start && !rx_down && ((queue_count[p] == '0) || (head_ready && early));
    assign pair_now[p] = (state == BURST_IDLE) && pend_burst_start && !rx_down && head_ready && in_window && (turn == 1'(p));
    assign stray = (state == BURST_IDLE) && pend_data_word;
    assign drop_done = (state == BURST_DROP) && (pend_burst_start || timeout || (pend_data_word && pend_last[p]));
    assign consume = emit[p] && !out_pad[p] || no_grant || stray || ((state == BURST_DROP) && pend_data_word);
    assign fill = fifo_valid[p] && (!pend_valid[p] || consume) && !rx_down;
    assign fifo_pop[p] = fill;
    assign pop = !rx_down && (pair_now[p] || stale);

    // A burst start can wait a few cycles for its turn or for the next head grant. Time is held at its stamp
    // meanwhile, so that the pairing and the stale drop both judge the grant at the stamp.
    assign time_ref = (pend_burst_start && !no_grant) ? stamp : now_linear;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_valid[p] <= 1'b0;
        pend_first[p] <= 1'b0;
        pend_last[p] <= 1'b0;
        pend_data[p] <= '0;
      end else if (rx_down) begin
        pend_valid[p] <= 1'b0;
      end else if (fill) begin
        pend_valid[p] <= 1'b1;
        pend_first[p] <= fifo_head[p][65];
        pend_last[p] <= fifo_head[p][64];
        pend_data[p] <= fifo_head[p][63:0];
      end else if (consume) begin
        pend_valid[p] <= 1'b0;
      end else if (pair_now[p]) begin
        pend_first[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        silent <= '0;
      end else if (fill || state == BURST_IDLE || state == BURST_PAD) begin
        silent <= '0;
      end else if (!timeout) begin
        silent <= silent + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= BURST_IDLE;
        cw_final <= '0;
        word_index[p] <= '0;
        cw_index[p] <= '0;
      end else begin
        case (state)
          BURST_IDLE: begin
            if (pair_now[p]) begin
              state <= BURST_OPEN;
              cw_final <= head[p].ncw - 8'd1;
              word_index[p] <= '0;
              cw_index[p] <= '0;
            end else if (no_grant && !pend_last[p]) begin
              state <= BURST_DROP;
            end
          end
          BURST_OPEN: begin
            if (emit[p]) begin
              if (kept_end) begin
                state <= pend_last[p] ? BURST_IDLE : BURST_DROP;
              end else if (word_end) begin
                state <= (word_index[p] == 5'd30) ? BURST_IDLE : BURST_PAD;
              end
              if (word_index[p] == 5'd30) begin
                word_index[p] <= '0;
                cw_index[p] <= cw_index[p] + 8'd1;
              end else begin
                word_index[p] <= word_index[p] + 5'd1;
              end
            end else if (cut) begin
              state <= (word_index[p] == '0) ? BURST_IDLE : BURST_PAD;
            end
          end
          BURST_PAD: begin
            if (emit[p]) begin
              state <= BURST_IDLE;
              word_index[p] <= '0;
              cw_index[p] <= cw_index[p] + 8'd1;
            end
          end
          default: begin
            if (drop_done || rx_down) begin
              state <= BURST_IDLE;
            end
          end
        endcase
      end
    end

    // descrambler, preset from the paired grant
    logic [57:0] preset;

    assign preset = {head[p].onu_id, head[p].alloc_id, head[p].start, 8'h5A, head[p].seed};

    usrx_descrambler u_descrambler (
      .clk(clk),
      .rst_n(rst_n),
      .load(pair_now[p]),
      .preset(preset),
      .step(emit[p] && !out_pad[p]),
      .data_in(pend_data[p]),
      .data_out(clear_data[p])
    );

    // events
    always_comb begin
      events[p] = '0;
      events[p][EV_BURST_PAIRED] = pair_now[p];
      events[p][EV_BURST_NO_GRANT] = no_grant;
      events[p][EV_GRANT_STALE] = stale && !rx_down;
      events[p][EV_GRANT_OVERFLOW] = overflow;
      events[p][EV_BURST_TRUNCATED] = (emit[p] && state == BURST_OPEN && word_end && !kept_end) || (cut && !rx_down && word_index[p] != '0);
    end

  end

  // port choice, alternating when both have a word
  logic pick;

  assign pick = (want == 2'b11) ? !last_port : want[1];
  assign emit[0] = out_ready && want[0] && !pick;
  assign emit[1] = out_ready && want[1] && pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      last_port <= 1'b0;
    end else begin
      turn <= !turn;
      if (|emit) begin
        last_port <= pick;
      end
    end
  end

  // decoder words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_port <= 1'b0;
      sd_data <= '0;
      sd_cw_first <= 1'b0;
      sd_cw_last <= 1'b0;
      sd_burst_first <= 1'b0;
      sd_burst_last <= 1'b0;
      sd_trunc <= 1'b0;
    end else if (out_ready) begin
      sd_valid <= |emit;
      sd_port <= pick;
      sd_data <= out_pad[pick] ? 64'd0 : clear_data[pick];
      sd_cw_first <= (word_index[pick] == '0);
      sd_cw_last <= (word_index[pick] == 5'd30) || out_pad[pick];
      sd_burst_first <= (cw_index[pick] == '0);
      sd_burst_last <= out_end[pick];
      sd_trunc <= out_trunc[pick];
    end
  end

  // burst information
  logic pair_port;

  assign pair_port = pair_now[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bi_valid <= 1'b0;
      bi_port <= 1'b0;
      bi_alloc_id <= '0;
      bi_onu_id <= '0;
      bi_dbru <= 1'b0;
      bi_ncw <= '0;
    end else begin
      bi_valid <= |pair_now;
      if (|pair_now) begin
        bi_port <= pair_port;
        bi_alloc_id <= head[pair_port].alloc_id;
        bi_onu_id <= head[pair_port].onu_id;
        bi_dbru <= head[pair_port].dbru;
        bi_ncw <= head[pair_port].ncw;
      end
    end
  end

  // events and idle
  logic idle_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_port0 <= '0;
      ev_port1 <= '0;
      idle_state <= 1'b0;
    end else begin
      ev_port0 <= events[0];
      ev_port1 <= events[1];
      idle_state <= (fifo_valid == '0) && (pend_valid == '0) && (queue_count[0] == '0) && (queue_count[1] == '0)
                    && (g_port[0].state == BURST_IDLE) && (g_port[1].state == BURST_IDLE) && !sd_valid && !bi_valid
                    && !gq_valid;
    end
  end

  // The registered flag lags by a cycle, so a word that has just reached a FIFO head is added directly. A grant
  // in the input register is covered by the interface in its own cycle and by the flag in the next.
  assign sched_idle = idle_state && (fifo_valid == '0);

endmodule
