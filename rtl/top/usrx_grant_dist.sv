// Upstream time and grant distribution to the partitions
module usrx_grant_dist
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  input  logic [63:0] grant_data,
  output logic grant_ready,

  input  logic [3:0] pair_down,
  input  logic [3:0] part_in_reset,
  input  logic [3:0] part_ready,
  output logic [3:0] wake,

  output logic [3:0] fwd_valid,
  output logic [63:0] fwd_data,
  output logic [3:0][14:0] up_time,

  output logic [3:0] dropped,
  output logic forwarded
);

  // two-entry input buffer behind a registered ready
  logic [63:0] slot [2];
  logic wr_index;
  logic rd_index;
  logic [1:0] count;
  logic accept;
  logic consume;
  logic [63:0] head;
  logic head_valid;
  logic head_mark;
  logic [1:0] head_pair;
  logic head_drop;

  assign accept = grant_valid && grant_ready;
  assign head = slot[rd_index];
  assign head_valid = (count != 2'd0);
  assign head_mark = !head[63];
  assign head_pair = head[61:60];
  assign head_drop = pair_down[head_pair] || part_in_reset[head_pair];
  assign consume = head_valid && (head_mark || head_drop || part_ready[head_pair]);

  always_comb begin
    wake = '0;
    if (head_valid && !head_mark && !head_drop) begin
      wake[head_pair] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot[wr_index] <= grant_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_index <= 1'b0;
      rd_index <= 1'b0;
      count <= '0;
      grant_ready <= 1'b0;
    end else begin
      logic [1:0] count_next;
      count_next = count + 2'(accept) - 2'(consume);
      if (accept) begin
        wr_index <= !wr_index;
      end
      if (consume) begin
        rd_index <= !rd_index;
      end
      count <= count_next;
      grant_ready <= (count_next != 2'd2);
    end
  end

  // upstream time {frame bit, cycle in frame}
  logic frame_bit;
  logic [13:0] frame_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bit <= 1'b0;
      frame_cycle <= '0;
    end else if (consume && head_mark) begin
      frame_bit <= head[62];
      frame_cycle <= '0;
    end else if (frame_cycle == 14'(FRAME_CYCLES - 1)) begin
      frame_bit <= !frame_bit;
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 14'd1;
    end
  end

  // forwarding and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= '0;
      fwd_data <= '0;
      dropped <= '0;
      forwarded <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        up_time[p] <= '0;
      end
    end else begin
      fwd_valid <= '0;
      dropped <= '0;
      forwarded <= 1'b0;
      if (consume && !head_mark) begin
        if (head_drop) begin
          dropped[head_pair] <= 1'b1;
        end else begin
          fwd_valid[head_pair] <= 1'b1;
          fwd_data <= head;
          forwarded <= 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        up_time[p] <= {frame_bit, frame_cycle};
      end
    end
  end

endmodule
