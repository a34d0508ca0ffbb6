// Frame streamer of the burst buffer.
// Frames are taken from the two groups' output queues in turn and cut into lines, which enter a ring.
// Every bank reads its lane of the ring's lines of its own group in order, independently of the other
// banks, because writes take some bank cycles. A line moves from the ring into one of two output
// registers once all four lanes are in, and a page goes back to its group after its last line has left
// the ring.
module usrx_streamer #(
  parameter int RING = 5
) (
  input  logic clk,
  input  logic rst_n,

  // output queues, descriptor {port[1:0], first page, Port-ID, length[10:0]}
  input  logic [1:0] oq_valid,
  input  logic [1:0][34:0] oq_desc,
  output logic [1:0] oq_pop,

  // chain links
  output logic [5:0] next_rd_page,
  input  logic [1:0][5:0] next_rd_data,

  // bank reads, bank = 4 * group + lane
  output logic [7:0] rd_valid,
  output logic [7:0][8:0] rd_addr,
  input  logic [7:0] rd_grant,
  input  logic [7:0] rd_return,
  input  logic [7:0][63:0] rd_data,

  // page returns
  output logic [1:0] ret_valid,
  output logic [5:0] ret_page,

  output logic frame_valid,
  output logic [255:0] frame_data,
  output logic [15:0] frame_xgem_id,
  output logic [2:0] frame_port,
  output logic frame_sof,
  output logic frame_eof,
  output logic [5:0] frame_bytes,
  input  logic frame_ready,

  output logic frame_done
);

  localparam int RING_BITS = $clog2(RING + 1);

  typedef struct packed {
    logic group;
    logic [5:0] page;
    logic [2:0] line;
    logic sof;
    logic eof;
    logic [5:0] bytes;
    logic [1:0] port;
    logic [15:0] xgem;
    logic page_end;
  } line_t;

  function automatic logic [RING_BITS-1:0] ring_next(input logic [RING_BITS-1:0] index);
    ring_next = (index == RING_BITS'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  // frame cutter
  logic cut_active;
  logic cut_group;
  logic last_group;
  logic [1:0] cut_port;
  logic [15:0] cut_xgem;
  logic [5:0] cut_page;
  logic [2:0] cut_line;
  logic [10:0] cut_left;
  logic cut_sof;

  // ring
  line_t ring_line [RING];
  logic [63:0] ring_data [RING][4];
  logic [3:0] ring_have [RING];
  logic [RING_BITS-1:0] ring_wr;
  logic [RING-1:0] ring_head;
  logic [RING_BITS-1:0] ring_count;
  logic [RING_BITS-1:0] group_slot [2][RING];
  logic [RING_BITS-1:0] group_wr [2];
  logic [RING_BITS-1:0] issue_ptr [8];
  logic [RING_BITS-1:0] issue_left [8];
  logic [RING_BITS-1:0] return_ptr [8];

  logic transfer;
  logic cut_emit;
  logic cut_last;
  logic take_frame;
  logic take_group;
  line_t cut_entry;

  // ring head, selected by a one-hot read slot
  line_t head_line;
  logic [3:0][63:0] head_data;
  logic head_ready;

  always_comb begin
    head_line = '0;
    head_data = '0;
    head_ready = 1'b0;
    for (int e = 0; e < RING; e++) begin
      if (ring_head[e]) begin
        head_line = head_line | ring_line[e];
        head_ready = head_ready | (&ring_have[e]);
        for (int j = 0; j < 4; j++) begin
          head_data[j] = head_data[j] | ring_data[e][j];
        end
      end
    end
  end

  // output pair
  // Lines leave the ring into two output registers used in turn, and frame_*
  // select the older one. frame_ready then reaches only the pair's valid
  // flags and read select, never the load enables of the line registers.
  line_t out_line [2];
  logic [255:0] out_data [2];
  logic [1:0] out_valid;
  logic out_wr;
  logic out_rd;
  logic out_load;

  assign out_load = head_ready && !out_valid[out_wr];
  assign frame_valid = out_valid[out_rd];
  assign transfer = frame_valid && frame_ready;

  always_comb begin
    frame_data = out_data[out_rd];
    frame_xgem_id = out_line[out_rd].xgem;
    frame_port = {out_line[out_rd].group, out_line[out_rd].port};
    frame_sof = out_line[out_rd].sof;
    frame_eof = out_line[out_rd].eof;
    frame_bytes = out_line[out_rd].bytes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_wr <= 1'b0;
      out_rd <= 1'b0;
      out_line[0] <= '0;
      out_line[1] <= '0;
    end else begin
      if (out_load) begin
        out_valid[out_wr] <= 1'b1;
        out_wr <= !out_wr;
        out_line[out_wr] <= head_line;
      end
      if (transfer) begin
        out_valid[out_rd] <= 1'b0;
        out_rd <= !out_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int j = 0; j < 4; j++) begin
        out_data[out_wr][255 - 64 * j -: 64] <= head_data[j];
      end
    end
  end

  // next line of the current frame
  assign cut_last = (cut_left <= 11'd32);
  assign cut_emit = cut_active && ((ring_count != RING_BITS'(RING)) || out_load);
  assign take_frame = (|oq_valid) && (!cut_active || (cut_emit && cut_last));
  assign take_group = oq_valid[!last_group] ? !last_group : last_group;
  assign next_rd_page = cut_page;

  always_comb begin
    cut_entry.group = cut_group;
    cut_entry.page = cut_page;
    cut_entry.line = cut_line;
    cut_entry.sof = cut_sof;
    cut_entry.eof = cut_last;
    cut_entry.bytes = cut_last ? cut_left[5:0] : 6'd32;
    cut_entry.port = cut_port;
    cut_entry.xgem = cut_xgem;
    cut_entry.page_end = cut_last || (cut_line == 3'd7);
  end

  always_comb begin
    oq_pop = '0;
    if (take_frame) begin
      oq_pop[take_group] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_active <= 1'b0;
      cut_group <= 1'b0;
      last_group <= 1'b1;
      cut_port <= '0;
      cut_xgem <= '0;
      cut_page <= '0;
      cut_line <= '0;
      cut_left <= '0;
      cut_sof <= 1'b0;
    end else if (take_frame) begin
      cut_active <= 1'b1;
      cut_group <= take_group;
      last_group <= take_group;
      cut_port <= oq_desc[take_group][34:33];
      cut_page <= oq_desc[take_group][32:27];
      cut_xgem <= oq_desc[take_group][26:11];
      cut_left <= oq_desc[take_group][10:0];
      cut_line <= '0;
      cut_sof <= 1'b1;
    end else if (cut_emit) begin
      if (cut_last) begin
        cut_active <= 1'b0;
      end
      cut_sof <= 1'b0;
      cut_left <= cut_left - 11'd32;
      cut_line <= cut_line + 3'd1;
      if (cut_line == 3'd7) begin
        cut_page <= next_rd_data[cut_group];
      end
    end
  end

  // ring pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr <= '0;
      ring_head <= RING'(1);
      ring_count <= '0;
    end else begin
      if (cut_emit) begin
        ring_wr <= ring_next(ring_wr);
      end
      if (out_load) begin
        ring_head <= {ring_head[RING-2:0], ring_head[RING-1]};
      end
      ring_count <= ring_count + RING_BITS'(cut_emit) - RING_BITS'(out_load);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_emit) begin
      ring_line[ring_wr] <= cut_entry;
    end
  end

  // bank reads, each bank in the order of its group's lines
  logic [7:0][RING_BITS-1:0] issue_slot;
  logic [7:0][RING_BITS-1:0] return_slot;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      issue_slot[b] = group_slot[b / 4][issue_ptr[b]];
      return_slot[b] = group_slot[b / 4][return_ptr[b]];
      rd_valid[b] = (issue_left[b] != '0);
      rd_addr[b] = {ring_line[issue_slot[b]].page, ring_line[issue_slot[b]].line};
    end
  end

  always_ff @(posedge clk) begin
    if (cut_emit) begin
      group_slot[cut_group][group_wr[cut_group]] <= ring_wr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_wr[0] <= '0;
      group_wr[1] <= '0;
      for (int b = 0; b < 8; b++) begin
        issue_ptr[b] <= '0;
        issue_left[b] <= '0;
        return_ptr[b] <= '0;
      end
      for (int e = 0; e < RING; e++) begin
        ring_have[e] <= '0;
      end
    end else begin
      if (cut_emit) begin
        group_wr[cut_group] <= ring_next(group_wr[cut_group]);
      end
      for (int b = 0; b < 8; b++) begin
        if (rd_grant[b]) begin
          issue_ptr[b] <= ring_next(issue_ptr[b]);
        end
        issue_left[b] <= issue_left[b] + RING_BITS'(cut_emit && cut_group == 1'(b / 4)) - RING_BITS'(rd_grant[b]);
        if (rd_return[b]) begin
          return_ptr[b] <= ring_next(return_ptr[b]);
          ring_have[return_slot[b]][b % 4] <= 1'b1;
        end
      end
      for (int e = 0; e < RING; e++) begin
        if (out_load && ring_head[e]) begin
          ring_have[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rd_return[b]) begin
        ring_data[return_slot[b]][b % 4] <= rd_data[b];
      end
    end
  end

  // page return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_page <= '0;
      frame_done <= 1'b0;
    end else begin
      ret_valid <= '0;
      ret_valid[head_line.group] <= out_load && head_line.page_end;
      ret_page <= head_line.page;
      frame_done <= out_load && head_line.eof;
    end
  end

endmodule
