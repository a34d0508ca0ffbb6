// Frames that have ended, waiting for the status of the codeword that holds their last byte.
// Entries leave in order as CLOSE or ABORT messages. A bad status turns every unresolved entry of its port
// into an ABORT of the same chain.
module usrx_parser_closeq #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic purge,

  // frame stage
  input  logic a_valid,
  input  logic a_port,
  input  logic a_abort,
  input  logic a_count_abort,
  input  logic [5:0] a_first,
  input  logic [5:0] a_last,
  input  logic [10:0] a_length,
  input  logic [15:0] a_port_id,

  // held-fragment returns, always aborts
  input  logic b_valid,
  input  logic b_port,
  input  logic b_count_abort,
  input  logic [5:0] b_first,
  input  logic [5:0] b_last,
  input  logic b_force,
  output logic b_ready,
  output logic room,

  // codeword status
  input  logic status_valid,
  input  logic status_port,
  input  logic status_bad,

  // head, as a buffer message
  output logic head_valid,
  output logic head_port,
  output logic [1:0] head_op,
  output logic [5:0] head_page,
  output logic [63:0] head_data,
  input  logic head_pop,
  output logic [1:0] closed_event,
  output logic [1:0] aborted_event,
  output logic empty
);

  import usrx_pkg::*;

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] resolved;
  logic [DEPTH-1:0] abort;
  logic [DEPTH-1:0] count_abort;
  logic [DEPTH-1:0] port;
  logic [5:0] first [DEPTH];
  logic [5:0] last [DEPTH];
  logic [10:0] length [DEPTH];
  logic [15:0] port_id [DEPTH];
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0] count;
  logic [INDEX_BITS-1:0] b_slot;
  logic b_push;

  // Two slots stay free for the frames that are open on the two ports, so a frame stage push always fits.
  assign room = (count <= (INDEX_BITS + 1)'(DEPTH - 3));
  assign b_ready = room;
  assign b_push = b_valid && (room || b_force);
  assign b_slot = write_pointer + INDEX_BITS'(a_valid);
  assign empty = (count == '0);

  assign head_valid = valid[read_pointer] && resolved[read_pointer];
  assign head_port = port[read_pointer];
  assign head_op = abort[read_pointer] ? BUF_OP_ABORT : BUF_OP_CLOSE;
  assign head_page = first[read_pointer];
  assign head_data = abort[read_pointer] ? {58'd0, last[read_pointer]}
                                         : {37'd0, port_id[read_pointer], length[read_pointer]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      resolved <= '0;
      abort <= '0;
      count_abort <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      closed_event <= '0;
      aborted_event <= '0;
    end else begin
      closed_event <= '0;
      aborted_event <= '0;

      // status of the codeword
      for (int i = 0; i < DEPTH; i++) begin
        if (valid[i] && !resolved[i] && ((status_valid && port[i] == status_port) || purge)) begin
          resolved[i] <= 1'b1;
          if (status_bad || purge) begin
            abort[i] <= 1'b1;
            count_abort[i] <= 1'b1;
          end
        end
      end

      if (head_pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
        if (abort[read_pointer]) begin
          aborted_event[port[read_pointer]] <= count_abort[read_pointer];
        end else begin
          closed_event[port[read_pointer]] <= 1'b1;
        end
      end

      if (a_valid) begin
        valid[write_pointer] <= 1'b1;
        resolved[write_pointer] <= a_abort;
        abort[write_pointer] <= a_abort;
        count_abort[write_pointer] <= a_count_abort;
      end

      if (b_push) begin
        valid[b_slot] <= 1'b1;
        resolved[b_slot] <= 1'b1;
        abort[b_slot] <= 1'b1;
        count_abort[b_slot] <= b_count_abort;
      end

      write_pointer <= write_pointer + INDEX_BITS'(a_valid) + INDEX_BITS'(b_push);
      count <= count + (INDEX_BITS + 1)'(a_valid) + (INDEX_BITS + 1)'(b_push)
             - (INDEX_BITS + 1)'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      port[write_pointer] <= a_port;
      first[write_pointer] <= a_first;
      last[write_pointer] <= a_last;
      length[write_pointer] <= a_length;
      port_id[write_pointer] <= a_port_id;
    end
    if (b_push) begin
      port[b_slot] <= b_port;
      first[b_slot] <= b_first;
      last[b_slot] <= b_last;
    end
  end

endmodule
