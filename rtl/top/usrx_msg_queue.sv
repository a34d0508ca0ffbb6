// In-order queue of one partition's buffer messages
module usrx_msg_queue
  import usrx_pkg::*;
#(
  parameter int DEPTH = 2
) (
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

  output logic wr_valid,
  output logic [1:0] wr_lane,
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

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [1:0] op_mem [DEPTH];
  logic port_mem [DEPTH];
  logic [5:0] page_mem [DEPTH];
  logic [4:0] addr_mem [DEPTH];
  logic [7:0] mask_mem [DEPTH];
  logic [63:0] data_mem [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0] count;
  logic head_write;
  logic pop;

  // head decode
  assign empty = (count == '0);
  assign head_write = (op_mem[rd_ptr] == BUF_OP_WRITE);

  assign wr_valid = !empty && head_write;
  assign wr_lane = addr_mem[rd_ptr][1:0];
  assign wr_addr = {page_mem[rd_ptr], addr_mem[rd_ptr][4:2]};
  assign wr_mask = mask_mem[rd_ptr];
  assign wr_data = data_mem[rd_ptr];

  assign ctl_valid = !empty && !head_write;
  assign ctl_op = op_mem[rd_ptr];
  assign ctl_port = port_mem[rd_ptr];
  assign ctl_page = page_mem[rd_ptr];
  assign ctl_data = data_mem[rd_ptr][26:0];

  assign pop = (wr_valid && wr_grant) || ctl_valid;

  // storage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      op_mem[wr_ptr] <= in_op;
      port_mem[wr_ptr] <= in_port;
      page_mem[wr_ptr] <= in_page;
      addr_mem[wr_ptr] <= in_addr;
      mask_mem[wr_ptr] <= in_mask;
      data_mem[wr_ptr] <= in_data;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else if (flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + {{PTR_BITS{1'b0}}, in_valid} - {{PTR_BITS{1'b0}}, pop};
    end
  end

  // The partition is never back-pressured, so a push into a full queue loses a message.
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && !pop && !flush) begin
      assert (count != DEPTH[PTR_BITS:0])
        else $error("usrx_msg_queue: message queue overflow, buffer message lost");
    end
  end

endmodule
