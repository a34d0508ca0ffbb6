// Held-fragment table, four entries a port keyed by XGEM Port-ID.
// An entry is opened when a fragment ends with LF = 0 and taken back by the frame stage when a continuation
// arrives. An entry that times out, or whose last codeword turns out bad, is marked doomed, and a scanner
// returns the doomed entries' pages one a cycle through the close queue.
module usrx_parser_table (
  input  logic clk,
  input  logic rst_n,
  input  logic us_tick,
  input  logic [15:0] reasm_timeout,
  input  logic purge,

  // state seen by the lookup and the frame stage
  output logic [7:0] open_entries,
  output logic [7:0][15:0] entry_port_id,
  output logic [7:0][5:0] entry_first,
  output logic [7:0][5:0] entry_last,
  output logic [7:0][11:0] entry_length,
  output logic [1:0] held_any,
  output logic [1:0] has_free,
  output logic [1:0][1:0] free_index,

  // frame stage
  input  logic take_valid,
  input  logic [2:0] take_index,
  input  logic open_valid,
  input  logic [2:0] open_index,
  input  logic [15:0] open_port_id,
  input  logic [5:0] open_first,
  input  logic [5:0] open_last,
  input  logic [11:0] open_length,
  input  logic doom_valid,
  input  logic [2:0] doom_index,

  // codeword status
  input  logic status_valid,
  input  logic status_port,
  input  logic status_bad,

  // returns through the close queue
  output logic scan_valid,
  output logic scan_port,
  output logic [5:0] scan_first,
  output logic [5:0] scan_last,
  output logic scan_count_abort,
  output logic scan_lost,
  output logic [15:0] scan_port_id,
  input  logic scan_ready,
  output logic [1:0] timeout_event
);

  localparam logic [1:0] REASON_BAD = 2'd0;
  localparam logic [1:0] REASON_TIMEOUT = 2'd1;
  localparam logic [1:0] REASON_OVERFLOW = 2'd2;
  localparam logic [1:0] REASON_PURGE = 2'd3;

  logic [7:0] valid;
  logic [7:0] doomed;
  logic [7:0] unresolved;
  logic [7:0][1:0] reason;
  logic [7:0][15:0] age;

  assign open_entries = valid & ~doomed;
  assign held_any = {|valid[7:4], |valid[3:0]};

  // lowest free entry of each port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      has_free[p] = 1'b0;
      free_index[p] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (!valid[4 * p + k]) begin
          has_free[p] = 1'b1;
          free_index[p] = 2'(k);
        end
      end
    end
  end

  // lowest doomed entry
  logic scan_found;
  logic [2:0] scan_index;

  always_comb begin
    scan_found = 1'b0;
    scan_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (valid[i] && doomed[i]) begin
        scan_found = 1'b1;
        scan_index = 3'(i);
      end
    end
  end

  assign scan_valid = scan_found;
  assign scan_port = scan_index[2];
  assign scan_first = entry_first[scan_index];
  assign scan_last = entry_last[scan_index];
  assign scan_count_abort = (reason[scan_index] == REASON_BAD) || (reason[scan_index] == REASON_PURGE);
  assign scan_lost = (reason[scan_index] == REASON_BAD);
  assign scan_port_id = entry_port_id[scan_index];

  logic scan_free;
  assign scan_free = scan_found && scan_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      doomed <= '0;
      unresolved <= '0;
      reason <= '0;
      age <= '0;
      timeout_event <= '0;
    end else begin
      timeout_event <= '0;
      if (scan_free && reason[scan_index] == REASON_TIMEOUT) begin
        timeout_event[scan_index[2]] <= 1'b1;
      end

      for (int i = 0; i < 8; i++) begin
        // Ageing is checked on the tick only, so a new time-out value applies from the next microsecond.
        if (us_tick && valid[i] && !doomed[i]) begin
          if (age[i] >= reasm_timeout) begin
            doomed[i] <= 1'b1;
            reason[i] <= REASON_TIMEOUT;
          end else begin
            age[i] <= age[i] + 16'd1;
          end
        end

        // codeword status of fragments held in that codeword
        if (status_valid && status_port == i[2] && unresolved[i]) begin
          unresolved[i] <= 1'b0;
          if (status_bad && !doomed[i]) begin
            doomed[i] <= 1'b1;
            reason[i] <= REASON_BAD;
          end
        end

        if (doom_valid && doom_index == 3'(i)) begin
          doomed[i] <= 1'b1;
          reason[i] <= REASON_OVERFLOW;
        end

        if (purge && valid[i]) begin
          doomed[i] <= 1'b1;
          reason[i] <= REASON_PURGE;
          unresolved[i] <= 1'b0;
        end

        if ((take_valid && take_index == 3'(i)) || (scan_free && scan_index == 3'(i))) begin
          valid[i] <= 1'b0;
        end

        if (open_valid && open_index == 3'(i)) begin
          valid[i] <= 1'b1;
          doomed[i] <= 1'b0;
          unresolved[i] <= 1'b1;
          reason[i] <= REASON_BAD;
          age[i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (open_valid && open_index == 3'(i)) begin
        entry_port_id[i] <= open_port_id;
        entry_first[i] <= open_first;
        entry_last[i] <= open_last;
        entry_length[i] <= open_length;
      end
    end
  end

endmodule
