// Page manager of one burst-buffer group (two partitions, four ports, 64 pages).
// Pages are granted from a free set in answer to page requests, within each port's quota. Each page
// also records the first page of its chain, copied along every LINK, so a CLOSE or an ABORT finds its
// whole chain in one cycle. A CLOSE marks the chain closed and queues the frame; an ABORT, a CLOSE
// that finds the output queue full, and a partition reset mark pages for return, and a drain frees
// them one a cycle. The streamer returns the pages of closed frames itself.
// The next page to grant and the next page to drain are searched one cycle ahead and held in registers.
// The output queue has one entry per page, and every queued frame holds at least one page, so a CLOSE
// never finds it full. The stream falls behind the input while a long frame is read from a group whose
// banks also take writes, and at line rate up to 42 frames wait in one group.
module usrx_page_manager
  import usrx_pkg::*;
#(
  parameter int OQ_DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0] quota,

  // page supply, port index {partition in group, local port}
  input  logic [3:0] page_req,
  input  logic [1:0] part_open,
  input  logic [1:0] part_flush,
  output logic [1:0] page_valid,
  output logic page_port,
  output logic [5:0] page_num,

  // control messages from the two message queues
  input  logic [1:0] ctl_valid,
  input  logic [1:0][1:0] ctl_op,
  input  logic [1:0] ctl_port,
  input  logic [1:0][5:0] ctl_page,
  input  logic [1:0][26:0] ctl_data,

  // partition reset return
  input  logic [1:0] scan_req,
  output logic [1:0] scan_done,

  // output queue, descriptor {port[1:0], first page, Port-ID, length[10:0]}
  output logic oq_valid,
  output logic [34:0] oq_desc,
  input  logic oq_pop,

  // streamer
  input  logic [5:0] next_rd_page,
  output logic [5:0] next_rd_data,
  input  logic ret_valid,
  input  logic [5:0] ret_page,

  output logic [6:0] free_count,
  output logic [1:0] frame_dropped
);

  localparam int OQ_BITS = $clog2(OQ_DEPTH);

  // page tables
  logic [63:0] free_set;
  logic [63:0] closed;
  logic [63:0] returning;
  logic [1:0] owner [64];
  logic [5:0] chain_head [64];
  logic [5:0] next_page [64];

  // requests and counts per port
  logic [1:0] pending [4];
  logic [6:0] owned [4];
  logic [1:0] grant_rr;

  // output queue
  logic [34:0] oq_mem [OQ_DEPTH];
  logic [OQ_BITS-1:0] oq_wr_ptr;
  logic [OQ_DEPTH-1:0] oq_rd_slot;
  logic [OQ_BITS:0] oq_count;
  logic oq_room_one;
  logic oq_room_two;
  logic [OQ_BITS-1:0] oq_wr_after;

  assign next_rd_data = next_page[next_rd_page];

  // lowest set bit of 64, as a tree of 8-bit groups
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight[2] = ~|bits[3:0];
    lowest_of_eight[1] = lowest_of_eight[2] ? ~|bits[5:4] : ~|bits[1:0];
    lowest_of_eight[0] = ~bits[2 * lowest_of_eight[2:1]];
  endfunction

  function automatic logic [5:0] lowest_page(input logic [63:0] pages);
    logic [7:0] group_any;
    logic [7:0][2:0] group_low;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pages[8 * g +: 8];
      group_low[g] = lowest_of_eight(pages[8 * g +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_page = {group, group_low[group]};
  endfunction

  // page grant choice
  logic [3:0] eligible;
  logic grant_any;
  logic [1:0] grant_port;
  logic [5:0] grant_page;
  logic grant_page_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = (pending[p] != 2'd0) && (owned[p] < {1'b0, quota}) && part_open[p / 2];
    end
  end

  always_comb begin
    logic [1:0] candidate;
    grant_any = 1'b0;
    grant_port = '0;
    for (int step = 3; step >= 0; step--) begin
      candidate = grant_rr + step[1:0];
      if (eligible[candidate]) begin
        grant_any = grant_page_valid;
        grant_port = candidate;
      end
    end
  end

  // Both searches take the page they hand out this cycle off their input, so
  // the registered result is still free (or still returning) when it is used.
  // A page freed in this cycle is seen one cycle later.
  logic [63:0] grant_onehot;
  logic [63:0] free_rest;
  logic [5:0] grant_page_next;
  logic drain_valid;
  logic [5:0] drain_page;
  logic [63:0] returning_rest;

  always_comb begin
    grant_onehot = 64'd1 << grant_page;
    free_rest = free_set & ~grant_onehot;
    grant_page_next = grant_any ? lowest_page(free_rest) : lowest_page(free_set);
    returning_rest = returning & ~(drain_valid ? 64'd1 << drain_page : 64'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_page <= '0;
      grant_page_valid <= 1'b0;
      drain_page <= '0;
      drain_valid <= 1'b0;
    end else begin
      grant_page <= grant_page_next;
      grant_page_valid <= grant_any ? |free_rest : |free_set;
      drain_page <= lowest_page(returning_rest);
      drain_valid <= |returning_rest;
    end
  end

  // chains of CLOSE and ABORT
  logic [1:0] close_op;
  logic [1:0] abort_op;
  logic [1:0] push;
  logic [1:0] dropped;
  logic [1:0][63:0] chain;
  logic [63:0] to_close;
  logic [63:0] to_return;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      close_op[w] = ctl_valid[w] && ctl_op[w] == BUF_OP_CLOSE;
      abort_op[w] = ctl_valid[w] && ctl_op[w] == BUF_OP_ABORT;
      for (int k = 0; k < 64; k++) begin
        chain[w][k] = (chain_head[k] == ctl_page[w]) && (owner[k][1] == w[0]) && !free_set[k] && !closed[k]
                      && !returning[k];
      end
    end
    push[0] = close_op[0] && oq_room_one;
    push[1] = close_op[1] && (push[0] ? oq_room_two : oq_room_one);
    dropped = close_op & ~push;
    to_close = '0;
    to_return = '0;
    for (int w = 0; w < 2; w++) begin
      if (push[w]) begin
        to_close = to_close | chain[w];
      end
      if (abort_op[w] || dropped[w]) begin
        to_return = to_return | chain[w];
      end
      if (scan_req[w]) begin
        for (int k = 0; k < 64; k++) begin
          if (owner[k][1] == w[0] && !free_set[k] && !closed[k]) begin
            to_return[k] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= '0;
      frame_dropped <= '0;
    end else begin
      scan_done <= scan_req;
      frame_dropped <= dropped;
    end
  end

  // tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_set <= '1;
      closed <= '0;
      returning <= '0;
    end else begin
      logic [63:0] returning_next;
      // every page returns exactly once
      assert (!ret_valid || (!free_set[ret_page] && closed[ret_page] && !returning[ret_page]))
        else $error("usrx_page_manager: streamer returned a page that is free, open or being returned");
      returning_next = returning | to_return;
      if (drain_valid) begin
        free_set[drain_page] <= 1'b1;
        returning_next[drain_page] = 1'b0;
      end
      if (ret_valid) begin
        free_set[ret_page] <= 1'b1;
      end
      closed <= (closed | to_close) & ~(ret_valid ? 64'd1 << ret_page : 64'd0);
      returning <= returning_next;
      if (grant_any) begin
        free_set[grant_page] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      owner[grant_page] <= grant_port;
      chain_head[grant_page] <= grant_page;
    end
    for (int w = 0; w < 2; w++) begin
      if (ctl_valid[w] && ctl_op[w] == BUF_OP_LINK) begin
        next_page[ctl_page[w]] <= ctl_data[w][5:0];
        chain_head[ctl_data[w][5:0]] <= chain_head[ctl_page[w]];
      end
    end
  end

  // requests, counts and grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pending[p] <= '0;
        owned[p] <= '0;
      end
      grant_rr <= '0;
      free_count <= 7'd64;
      page_valid <= '0;
      page_port <= 1'b0;
      page_num <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic granted;
        granted = grant_any && grant_port == p[1:0];
        if (part_flush[p / 2]) begin
          pending[p] <= '0;
        end else if (page_req[p] && !granted && pending[p] != 2'd3) begin
          pending[p] <= pending[p] + 2'd1;
        end else if (!page_req[p] && granted) begin
          pending[p] <= pending[p] - 2'd1;
        end
        owned[p] <= owned[p] + 7'(granted) - 7'(drain_valid && owner[drain_page] == p[1:0])
                    - 7'(ret_valid && owner[ret_page] == p[1:0]);
      end
      free_count <= free_count - 7'(grant_any) + 7'(drain_valid) + 7'(ret_valid);
      page_valid <= '0;
      if (grant_any) begin
        grant_rr <= grant_port + 2'd1;
        page_valid[grant_port[1]] <= 1'b1;
        page_port <= grant_port[0];
        page_num <= grant_page;
      end
    end
  end

  // output queue
  // The head descriptor waits in oq_desc, one entry beyond OQ_DEPTH, so that the
  // streamer takes it from a flop. It is read through an AND-OR mux on a one-hot
  // read slot, since a 64-way select spread over the queue does not fit a cycle.
  // Room and the second write slot are kept in flops to keep the count's adders
  // out of the CLOSE path.
  logic oq_load;
  logic [34:0] oq_head;
  logic [OQ_BITS-1:0] oq_wr_next;
  logic [OQ_BITS:0] oq_count_next;

  assign oq_load = (oq_count != '0) && (!oq_valid || oq_pop);
  assign oq_wr_next = oq_wr_ptr + OQ_BITS'(push[0]) + OQ_BITS'(push[1]);
  assign oq_count_next = oq_count + (OQ_BITS + 1)'(push[0]) + (OQ_BITS + 1)'(push[1]) - (OQ_BITS + 1)'(oq_load);

  always_comb begin
    oq_head = '0;
    for (int e = 0; e < OQ_DEPTH; e++) begin
      if (oq_rd_slot[e]) begin
        oq_head = oq_head | oq_mem[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      oq_mem[oq_wr_ptr] <= {1'b0, ctl_port[0], ctl_page[0], ctl_data[0]};
    end
    if (push[1]) begin
      oq_mem[push[0] ? oq_wr_after : oq_wr_ptr] <= {1'b1, ctl_port[1], ctl_page[1], ctl_data[1]};
    end
    if (oq_load) begin
      oq_desc <= oq_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oq_wr_ptr <= '0;
      oq_wr_after <= OQ_BITS'(1);
      oq_rd_slot <= OQ_DEPTH'(1);
      oq_count <= '0;
      oq_room_one <= 1'b1;
      oq_room_two <= 1'b1;
      oq_valid <= 1'b0;
    end else begin
      oq_wr_ptr <= oq_wr_next;
      oq_wr_after <= oq_wr_next + 1'b1;
      oq_room_one <= (oq_count_next < OQ_DEPTH[OQ_BITS:0]);
      oq_room_two <= (oq_count_next < OQ_DEPTH[OQ_BITS:0] - 1'b1);
      if (oq_load) begin
        oq_rd_slot <= {oq_rd_slot[OQ_DEPTH-2:0], oq_rd_slot[OQ_DEPTH-1]};
      end
      oq_count <= oq_count_next;
      if (oq_load) begin
        oq_valid <= 1'b1;
      end else if (oq_pop) begin
        oq_valid <= 1'b0;
      end
    end
  end

endmodule
