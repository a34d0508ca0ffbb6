// Frame streamer of the burst buffer.
// Frames are taken from the two groups' output queues in turn and cut into lines, which enter a ring.
// Every bank reads its lane of the ring's lines of its own group in order, independently of the other
// banks, because writes take some bank cycles. A line leaves on frame_* once all four lanes are in,
// and a page goes back to its group after its last line has left the ring.
module usrx_streamer #(
  parameter int RING = 6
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
  logic [RING_BITS-1:0] ring_rd;
  logic [RING_BITS-1:0] ring_count;
  logic [RING_BITS-1:0] group_slot [2][RING];
  logic [RING_BITS-1:0] group_wr [2];
  logic [RING_BITS-1:0] issue_ptr [8];
  logic [RING_BITS-1:0] issue_left [8];
  logic [RING_BITS-1:0] return_ptr [8];

  logic head_ready;
  logic out_load;
  logic cut_emit;
  logic cut_last;
  logic take_frame;
  logic take_group;
  line_t cut_entry;

  // line leaves the ring
  assign head_ready = (ring_count != '0) && (&ring_have[ring_rd]);
  assign out_load = head_ready && (!frame_valid || frame_ready);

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
      ring_rd <= '0;
      ring_count <= '0;
    end else begin
      if (cut_emit) begin
        ring_wr <= ring_next(ring_wr);
      end
      if (out_load) begin
        ring_rd <= ring_next(ring_rd);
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
      if (out_load) begin
        ring_have[ring_rd] <= '0;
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

  // output line and page return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_xgem_id <= '0;
      frame_port <= '0;
      frame_sof <= 1'b0;
      frame_eof <= 1'b0;
      frame_bytes <= '0;
      ret_valid <= '0;
      ret_page <= '0;
      frame_done <= 1'b0;
    end else begin
      ret_valid <= '0;
      frame_done <= 1'b0;
      if (out_load) begin
        frame_valid <= 1'b1;
        frame_xgem_id <= ring_line[ring_rd].xgem;
        frame_port <= {ring_line[ring_rd].group, ring_line[ring_rd].port};
        frame_sof <= ring_line[ring_rd].sof;
        frame_eof <= ring_line[ring_rd].eof;
        frame_bytes <= ring_line[ring_rd].bytes;
        ret_valid[ring_line[ring_rd].group] <= ring_line[ring_rd].page_end;
        ret_page <= ring_line[ring_rd].page;
        frame_done <= ring_line[ring_rd].eof;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int j = 0; j < 4; j++) begin
        frame_data[255 - 64 * j -: 64] <= ring_data[ring_rd][j];
      end
    end
  end

endmodule
