// Key-equation solver, inversionless Berlekamp-Massey.
// A codeword's syndromes are read from the context memory and the 16 iterations start as soon as the
// first word is in, one iteration a cycle. The same nine multipliers then form the evaluator, one
// coefficient a cycle for 8 cycles, while the locator is written back. The next codeword's syndromes
// are fetched during the last evaluator cycles, so the unit stays inside the 31-cycle codeword period.
module usrx_kes
  import usrx_gf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // next codeword in the queue
  input  logic job_valid,
  input  logic [2:0] job_slot,
  output logic job_take,

  // context memory reads
  output logic rd_req,
  output logic [7:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [31:0] rd_data,

  // context memory writes
  output logic wr_req,
  output logic [7:0] wr_addr,
  output logic [31:0] wr_data,
  input  logic wr_grant,

  output logic done,
  output logic busy
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ITERATE,
    PHASE_EVALUATOR
  } phase_t;

  phase_t phase;
  logic [3:0] step;

  // syndrome fetch
  logic loading;
  logic [2:0] load_slot;
  logic [2:0] read_count;
  logic [2:0] return_count;
  logic [15:0][7:0] syndrome;

  // solver state
  logic [2:0] work_slot;
  logic [7:0] lambda [9];
  logic [7:0] previous [8];
  logic [7:0] gamma;
  logic [4:0] length;
  logic [7:0] window [9];
  logic [7:0] omega [8];
  logic [7:0] delta;
  logic [7:0] shift_in;
  logic syndrome_ready;
  logic start;
  logic [4:0] step_plus_one;

  // store sequencer
  logic store_active;
  logic [2:0] store_index;
  logic [2:0] store_slot;
  logic store_word_ready;

  // fetch
  assign job_take = job_valid && !loading
                    && (phase == PHASE_IDLE || (phase == PHASE_EVALUATOR && step >= 4'd4));
  assign rd_req = loading && read_count != 3'd4;
  assign rd_addr = {load_slot, 3'b000, read_count[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_slot <= '0;
      read_count <= '0;
      return_count <= '0;
    end else begin
      if (job_take) begin
        loading <= 1'b1;
        load_slot <= job_slot;
        read_count <= '0;
        return_count <= '0;
      end else begin
        if (start)
          loading <= 1'b0;
        if (rd_grant)
          read_count <= read_count + 3'd1;
        if (rd_valid)
          return_count <= return_count + 3'd1;
      end
    end
  end

  // Each word goes to a fixed slice. A variable-base part-select here is elaborated into a shift with a
  // negative offset, which Verilator gets wrong when it simulates the Yosys-written netlist.
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      case (return_count[1:0])
        2'd0: syndrome[15:12] <= rd_data;
        2'd1: syndrome[11:8] <= rd_data;
        2'd2: syndrome[7:4] <= rd_data;
        default: syndrome[3:0] <= rd_data;
      endcase
    end
  end

  // The locator may be cleared only once the store has written it out.
  assign start = loading && return_count != 3'd0 && phase == PHASE_IDLE && !store_active;

  // An iteration waits for the syndrome that it shifts in.
  assign step_plus_one = {1'b0, step} + 5'd1;
  assign syndrome_ready = step == 4'd15 || return_count > {1'b0, step_plus_one[3:2]};
  assign shift_in = syndrome[15 - step_plus_one[3:0]];

  // discrepancy, also the evaluator coefficient
  always_comb begin
    delta = '0;
    for (int i = 0; i < 9; i++)
      delta = delta ^ gf_mul(lambda[i], window[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
      work_slot <= '0;
      length <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_ITERATE;
            step <= '0;
            work_slot <= load_slot;
            length <= '0;
          end
        end
        PHASE_ITERATE: begin
          if (syndrome_ready) begin
            if (delta != 8'd0 && {length, 1'b0} <= {2'b00, step})
              length <= step_plus_one - length;
            step <= step + 4'd1;
            if (step == 4'd15)
              phase <= PHASE_EVALUATOR;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            phase <= PHASE_IDLE;
            step <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lambda[0] <= 8'd1;
      for (int i = 1; i < 9; i++)
        lambda[i] <= '0;
      previous[0] <= 8'd1;
      for (int i = 1; i < 8; i++)
        previous[i] <= '0;
      gamma <= 8'd1;
      window[0] <= syndrome[15];
      for (int i = 1; i < 9; i++)
        window[i] <= '0;
    end else if (phase == PHASE_ITERATE && syndrome_ready) begin
      lambda[0] <= gf_mul(gamma, lambda[0]);
      for (int i = 1; i < 9; i++)
        lambda[i] <= gf_mul(gamma, lambda[i]) ^ gf_mul(delta, previous[i-1]);
      if (delta != 8'd0 && {length, 1'b0} <= {2'b00, step}) begin
        for (int i = 0; i < 8; i++)
          previous[i] <= lambda[i];
        gamma <= delta;
      end else begin
        previous[0] <= '0;
        for (int i = 1; i < 8; i++)
          previous[i] <= previous[i-1];
      end

      // restart the window at S0 for the evaluator
      if (step == 4'd15) begin
        window[0] <= syndrome[15];
        for (int i = 1; i < 9; i++)
          window[i] <= '0;
      end else begin
        window[0] <= shift_in;
        for (int i = 1; i < 9; i++)
          window[i] <= window[i-1];
      end
    end else if (phase == PHASE_EVALUATOR) begin
      omega[step[2:0]] <= delta;
      window[0] <= shift_in;
      for (int i = 1; i < 9; i++)
        window[i] <= window[i-1];
    end
  end

  // store: locator words as soon as the iterations end, evaluator words once formed
  always_comb begin
    case (store_index)
      3'd0: store_word_ready = 1'b1;
      3'd1: store_word_ready = 1'b1;
      3'd2: store_word_ready = 1'b1;
      3'd3: store_word_ready = phase != PHASE_EVALUATOR || step > 4'd3;
      default: store_word_ready = phase != PHASE_EVALUATOR;
    endcase
  end

  assign wr_req = store_active && store_word_ready;
  assign wr_addr = {store_slot, 2'b01, store_index};

  always_comb begin
    case (store_index)
      3'd0: wr_data = {lambda[0], lambda[1], lambda[2], lambda[3]};
      3'd1: wr_data = {lambda[4], lambda[5], lambda[6], lambda[7]};
      3'd2: wr_data = {lambda[8], 3'b000, length, 16'd0};
      3'd3: wr_data = {omega[0], omega[1], omega[2], omega[3]};
      default: wr_data = {omega[4], omega[5], omega[6], omega[7]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_active <= 1'b0;
      store_index <= '0;
      store_slot <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (phase == PHASE_ITERATE && syndrome_ready && step == 4'd15) begin
        store_active <= 1'b1;
        store_index <= '0;
        store_slot <= work_slot;
      end else if (wr_grant) begin
        store_index <= store_index + 3'd1;
        if (store_index == 3'd4) begin
          store_active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign busy = loading || phase != PHASE_IDLE || store_active || done;

endmodule
