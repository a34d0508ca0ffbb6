// In-order queue of one partition's buffer messages, two entries
module usrx_msg_queue
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic in_valid,
  input  logic [1:0] in_op,
  input  logic in_port,
  input  logic [5:0] in_page,
  input  logic [4:0] in_addr,
  input  logic [7:0] in_mask,
  input  logic [63:0] in_data,

  output logic [3:0] wr_valid,
  output logic [8:0] wr_addr,
  output logic [7:0] wr_mask,
  output logic [63:0] wr_data,
  input  logic wr_grant,

  output logic ctl_valid,
  output logic [1:0] ctl_op,
  output logic ctl_port,
  output logic [5:0] ctl_page,
  output logic [26:0] ctl_data,

  output logic empty
);

  // The head entry sits in fixed registers, with its write lane decoded, so
  // that the bank ports and the page manager's chain match start at a flop.
  logic head_valid;
  logic head_write;
  logic [3:0] head_lanes;
  logic [1:0] head_op;
  logic head_port;
  logic [5:0] head_page;
  logic [2:0] head_line;
  logic [7:0] head_mask;
  logic [63:0] head_data;

  logic tail_valid;
  logic [1:0] tail_op;
  logic tail_port;
  logic [5:0] tail_page;
  logic [4:0] tail_addr;
  logic [7:0] tail_mask;
  logic [63:0] tail_data;

  logic pop;
  logic head_free;
  logic head_from_tail;
  logic head_from_input;
  logic tail_from_input;

  // head outputs
  assign empty = !head_valid;

  assign wr_valid = head_valid ? head_lanes : 4'b0000;
  assign wr_addr = {head_page, head_line};
  assign wr_mask = head_mask;
  assign wr_data = head_data;

  assign ctl_valid = head_valid && !head_write;
  assign ctl_op = head_op;
  assign ctl_port = head_port;
  assign ctl_page = head_page;
  assign ctl_data = head_data[26:0];

  // moves
  assign pop = (head_valid && head_write && wr_grant) || ctl_valid;
  assign head_free = !head_valid || pop;
  assign head_from_tail = head_free && tail_valid;
  assign head_from_input = head_free && !tail_valid && in_valid;
  assign tail_from_input = in_valid && !head_from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      // The partition is never back-pressured, so a push into a full queue loses a message.
      assert (!(in_valid && head_valid && tail_valid && !pop))
        else $error("usrx_msg_queue: message queue overflow, buffer message lost");
      if (head_free) begin
        head_valid <= tail_valid || in_valid;
      end
      tail_valid <= tail_from_input || (tail_valid && !head_from_tail);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_write <= (tail_op == BUF_OP_WRITE);
      head_lanes <= (tail_op == BUF_OP_WRITE) ? 4'b0001 << tail_addr[1:0] : 4'b0000;
      head_op <= tail_op;
      head_port <= tail_port;
      head_page <= tail_page;
      head_line <= tail_addr[4:2];
      head_mask <= tail_mask;
      head_data <= tail_data;
    end else if (head_from_input) begin
      head_write <= (in_op == BUF_OP_WRITE);
      head_lanes <= (in_op == BUF_OP_WRITE) ? 4'b0001 << in_addr[1:0] : 4'b0000;
      head_op <= in_op;
      head_port <= in_port;
      head_page <= in_page;
      head_line <= in_addr[4:2];
      head_mask <= in_mask;
      head_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_input) begin
      tail_op <= in_op;
      tail_port <= in_port;
      tail_page <= in_page;
      tail_addr <= in_addr;
      tail_mask <= in_mask;
      tail_data <= in_data;
    end
  end

endmodule
