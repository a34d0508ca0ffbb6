// Frame stage of the parser.
// It owns the frame in progress on each port (one context active, the other saved and exchanged between
// codewords), the held-fragment table and the queue of ended frames. For every payload word it decides the
// page and word address, takes pages from the port's spare pool, links pages and checks the SDU length,
// and it hands the byte shifting to the aligner one stage later. Codeword status arrives in band, behind
// the codeword's last word, and resolves the frames, fragments and DBRu report that it covers.
module usrx_parser_frame
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic purge,
  input  logic us_tick,
  input  logic [15:0] reasm_timeout,

  // from the field parser
  input  logic f_valid,
  input  logic f_port,
  input  logic [63:0] f_data,
  input  logic [3:0] f_pay_bytes,
  input  logic f_pay_low,
  input  logic f_pay_end,
  input  logic f_hdr_start,
  input  logic [15:0] f_hdr_port_id,
  input  logic f_hdr_lf,
  input  logic [3:0] f_hdr_hit,
  input  logic f_hdr_split,
  input  logic f_cut,
  input  logic f_cw_last,
  input  logic f_trunc,
  input  logic f_dbru_valid,
  input  logic f_dbru_ok,
  input  logic [23:0] f_dbru_report,
  input  logic [13:0] f_dbru_alloc_id,
  input  logic f_cs_valid,
  input  logic f_cs_port,
  input  logic f_cs_uncorrectable,
  input  logic f_swap,

  // held fragments, for the lookup in the field parser
  output logic [7:0] held_open,
  output logic [7:0][15:0] held_port_id,
  output logic [1:0] held_any,

  // page pool
  input  logic [1:0] pg_avail,
  input  logic [5:0] pg_num0,
  input  logic [5:0] pg_num1,
  output logic [1:0] pg_take,

  // message queue room, and the ended-frame queue head
  input  logic message_room,
  output logic close_valid,
  output logic close_port,
  output logic [1:0] close_op,
  output logic [5:0] close_page,
  output logic [63:0] close_data,
  input  logic close_pop,

  // to the aligner
  output logic a_valid,
  output logic a_port,
  output logic [63:0] a_data,
  output logic a_low,
  output logic [3:0] a_bytes,
  output logic [2:0] a_offset,
  output logic [4:0] a_address,
  output logic [5:0] a_page0,
  output logic [5:0] a_page1,
  output logic a_flush,
  output logic a_kill,
  output logic a_link,
  output logic [5:0] a_link_from,
  output logic [5:0] a_link_to,

  // DBRu reports
  output logic pd_valid,
  output logic pd_port,
  output logic [13:0] pd_alloc_id,
  output logic [23:0] pd_report,

  output logic [31:0] ev_port0,
  output logic [31:0] ev_port1,
  output logic busy
);

  localparam logic [11:0] MAX_LENGTH = 12'(MAX_SDU_BYTES);

  typedef struct packed {
    logic active;
    logic discard;
    logic poison;
    logic lf;
    logic [5:0] first;
    logic [5:0] last;
    logic [11:0] length;
    logic [15:0] port_id;
  } frame_t;

  frame_t ctx_active;
  frame_t ctx_saved;
  frame_t ctx_next;
  logic active_port;
  logic [1:0] trunc_seen;
  logic [1:0] header_split;
  logic [1:0] header_bad;
  logic [1:0] report_pending;
  logic [1:0] report_ok;
  logic [1:0] lost_valid;
  logic [1:0][15:0] lost_port_id;
  logic lose;
  logic lost_tail;
  logic [1:0][23:0] report_value;
  logic [1:0][13:0] report_alloc_id;
  logic last_open_valid;
  logic [2:0] last_open_index;
  logic [15:0] last_open_port_id;

  // held-fragment table
  logic [7:0][5:0] entry_first;
  logic [7:0][5:0] entry_last;
  logic [7:0][11:0] entry_length;
  logic [1:0] has_free;
  logic [1:0][1:0] free_index;
  logic take_valid;
  logic [2:0] take_index;
  logic open_valid;
  logic [2:0] open_index;
  logic doom_valid;
  logic [2:0] doom_index;
  logic scan_valid;
  logic scan_port;
  logic [5:0] scan_first;
  logic [5:0] scan_last;
  logic scan_count_abort;
  logic scan_lost;
  logic [15:0] scan_port_id;
  logic scan_ready;
  logic [1:0] timeout_event;
  logic return_ready;

  // ended-frame queue
  logic push_valid;
  logic push_abort;
  logic push_count_abort;
  logic [5:0] push_first;
  logic [5:0] push_last;
  logic [10:0] push_length;
  logic [15:0] push_port_id;
  logic saved_abort;
  logic close_room;
  logic [1:0] closed_event;
  logic [1:0] aborted_event;
  logic close_empty;

  logic status_bad;
  assign status_bad = f_cs_uncorrectable || trunc_seen[f_cs_port];

  usrx_parser_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .us_tick(us_tick),
    .reasm_timeout(reasm_timeout),
    .purge(purge),
    .open_entries(held_open),
    .entry_port_id(held_port_id),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_length(entry_length),
    .held_any(held_any),
    .has_free(has_free),
    .free_index(free_index),
    .take_valid(take_valid),
    .take_index(take_index),
    .open_valid(open_valid),
    .open_index(open_index),
    .open_port_id(ctx_next.port_id),
    .open_first(ctx_next.first),
    .open_last(ctx_next.last),
    .open_length(ctx_next.length),
    .doom_valid(doom_valid),
    .doom_index(doom_index),
    .status_valid(f_cs_valid),
    .status_port(f_cs_port),
    .status_bad(status_bad),
    .scan_valid(scan_valid),
    .scan_port(scan_port),
    .scan_first(scan_first),
    .scan_last(scan_last),
    .scan_count_abort(scan_count_abort),
    .scan_lost(scan_lost),
    .scan_port_id(scan_port_id),
    .scan_ready(scan_ready),
    .timeout_event(timeout_event)
  );

  usrx_parser_closeq u_closeq (
    .clk(clk),
    .rst_n(rst_n),
    .purge(purge),
    .a_valid(push_valid),
    .a_port(purge ? active_port : f_port),
    .a_abort(push_abort),
    .a_count_abort(push_count_abort),
    .a_first(push_first),
    .a_last(push_last),
    .a_length(push_length),
    .a_port_id(push_port_id),
    .b_valid(purge ? saved_abort : scan_valid),
    .b_port(purge ? !active_port : scan_port),
    .b_count_abort(purge || scan_count_abort),
    .b_first(purge ? ctx_saved.first : scan_first),
    .b_last(purge ? ctx_saved.last : scan_last),
    .b_force(purge),
    .b_ready(return_ready),
    .room(close_room),
    .status_valid(f_cs_valid),
    .status_port(f_cs_port),
    .status_bad(status_bad),
    .head_valid(close_valid),
    .head_port(close_port),
    .head_op(close_op),
    .head_page(close_page),
    .head_data(close_data),
    .head_pop(close_pop),
    .closed_event(closed_event),
    .aborted_event(aborted_event),
    .empty(close_empty)
  );

  // The purge takes the close queue's second input for the saved context, so the scanner keeps its entry
  // for a cycle, and the purge then returns it like every other held fragment.
  assign scan_ready = return_ready && !purge;

  // word step
  logic [5:0] pool_page;
  logic [3:0] hit_now;
  logic forward_hit;
  logic [1:0] hit_index;
  logic [2:0] entry_index;
  logic [11:0] new_length;
  logic [8:0] page_used;
  logic page_change;
  logic kill;
  logic aligner_valid;
  logic aligner_flush;
  logic aligner_kill;
  logic aligner_link;
  logic [5:0] page0;
  logic [5:0] page1;
  logic [31:0] events;
  logic [7:0] base_length;
  logic [5:0] base_last;
  frame_t active_after;
  frame_t saved_after;
  logic port_after;
  logic [31:0] next_events0;
  logic [31:0] next_events1;

  assign pool_page = f_port ? pg_num1 : pg_num0;
  assign hit_now = f_hdr_hit & held_open[{f_port, 2'd0} +: 4];
  assign forward_hit = last_open_valid && last_open_index[2] == f_port && last_open_port_id == f_hdr_port_id
                    && held_open[last_open_index];
  assign saved_abort = ctx_saved.active && !ctx_saved.discard;

  always_comb begin
    hit_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (hit_now[k]) begin
        hit_index = 2'(k);
      end
    end
    if (forward_hit) begin
      hit_index = last_open_index[1:0];
    end
  end

  assign entry_index = {f_port, hit_index};

  always_comb begin
    ctx_next = ctx_active;
    pg_take = '0;
    take_valid = 1'b0;
    take_index = entry_index;
    open_valid = 1'b0;
    open_index = {f_port, free_index[f_port]};
    lose = 1'b0;
    lost_tail = 1'b0;
    doom_valid = 1'b0;
    doom_index = entry_index;
    push_valid = 1'b0;
    push_abort = 1'b1;
    push_count_abort = 1'b0;
    kill = 1'b0;
    aligner_valid = 1'b0;
    aligner_flush = 1'b0;
    aligner_kill = 1'b0;
    aligner_link = 1'b0;
    page0 = ctx_active.last;
    page1 = ctx_active.last;
    new_length = ctx_active.length;
    base_length = ctx_active.length[7:0];
    base_last = ctx_active.last;
    page_used = '0;
    page_change = 1'b0;
    events = '0;

    if (f_valid && !purge) begin
      // new XGEM frame, or the continuation of a held one
      if (f_hdr_start) begin
        ctx_next.active = 1'b1;
        ctx_next.discard = 1'b1;
        ctx_next.poison = header_bad[f_port];
        ctx_next.lf = f_hdr_lf;
        ctx_next.port_id = f_hdr_port_id;
        ctx_next.length = '0;
        if (|hit_now || forward_hit) begin
          if (!close_room) begin
            doom_valid = 1'b1;
            events[EV_MSG_OVERFLOW] = 1'b1;
          end else begin
            take_valid = 1'b1;
            ctx_next.discard = 1'b0;
            ctx_next.first = entry_first[entry_index];
            ctx_next.last = entry_last[entry_index];
            ctx_next.length = entry_length[entry_index];
          end
        end else if (lost_valid[f_port] && lost_port_id[f_port] == f_hdr_port_id) begin
          // the rest of an SDU that is already lost is dropped without a count
          lost_tail = 1'b1;
        end else if (!close_room) begin
          events[EV_MSG_OVERFLOW] = 1'b1;
        end else if (!pg_avail[f_port]) begin
          events[EV_FRAMES_NO_PAGE] = 1'b1;
        end else begin
          pg_take[f_port] = 1'b1;
          ctx_next.discard = 1'b0;
          ctx_next.first = pool_page;
          ctx_next.last = pool_page;
        end
      end

      base_length = ctx_next.length[7:0];
      base_last = ctx_next.last;

      // payload bytes, with a page change when they run past the page
      if (f_pay_bytes != 4'd0 && ctx_next.active && !ctx_next.discard) begin
        new_length = ctx_next.length + 12'(f_pay_bytes);
        page_used = (ctx_next.length[7:0] == 8'd0 && ctx_next.length != 12'd0) ? 9'd256 : {1'b0, ctx_next.length[7:0]};
        page_change = (page_used + 9'(f_pay_bytes)) > 9'd256;
        if (new_length > MAX_LENGTH) begin
          kill = 1'b1;
          events[EV_FRAMES_OVERSIZE] = 1'b1;
        end else if (!message_room) begin
          kill = 1'b1;
          events[EV_MSG_OVERFLOW] = 1'b1;
        end else if (page_change && (!pg_avail[f_port] || pg_take[f_port])) begin
          kill = 1'b1;
          events[EV_FRAMES_NO_PAGE] = 1'b1;
        end else begin
          aligner_valid = 1'b1;
          page0 = (page_used == 9'd256) ? pool_page : ctx_next.last;
          page1 = (page_used == 9'd256 || ctx_next.length[7:3] == 5'd31) ? pool_page : ctx_next.last;
          if (page_change) begin
            pg_take[f_port] = 1'b1;
            aligner_link = 1'b1;
            ctx_next.last = pool_page;
          end
          ctx_next.length = new_length;
        end
        if (kill) begin
          push_valid = 1'b1;
          aligner_kill = 1'b1;
          ctx_next.discard = 1'b1;
        end
      end

      // end of the fragment
      if (f_pay_end && ctx_next.active) begin
        if (ctx_next.discard) begin
          lose = !ctx_next.lf;
        end else if (ctx_next.poison) begin
          push_valid = 1'b1;
          push_count_abort = 1'b1;
          aligner_kill = 1'b1;
          lose = !ctx_next.lf;
        end else if (ctx_next.lf) begin
          push_valid = 1'b1;
          push_abort = 1'b0;
          aligner_flush = 1'b1;
        end else if (has_free[f_port] || take_valid) begin
          open_valid = 1'b1;
          aligner_flush = 1'b1;
        end else begin
          push_valid = 1'b1;
          aligner_kill = 1'b1;
          events[EV_FRAG_DROPPED] = 1'b1;
          lose = 1'b1;
        end
        if (take_valid) begin
          open_index = take_index;
        end
        ctx_next.active = 1'b0;
      end

      // burst cut short
      if (f_cut && ctx_next.active) begin
        lose = !ctx_next.lf;
        if (!ctx_next.discard) begin
          push_valid = 1'b1;
          push_count_abort = 1'b1;
          aligner_kill = 1'b1;
        end
        ctx_next.active = 1'b0;
      end

      // the aligner never carries bytes across a codeword boundary
      if (f_cw_last && ctx_next.active && !ctx_next.discard) begin
        aligner_flush = 1'b1;
      end
    end

    if (purge) begin
      push_valid = ctx_active.active && !ctx_active.discard;
      push_count_abort = 1'b1;
    end
  end

  assign push_first = ctx_next.first;
  assign push_last = ctx_next.last;
  assign push_length = ctx_next.length[10:0];
  assign push_port_id = ctx_next.port_id;

  // A bad codeword poisons the frame that runs through it. The status follows the codeword's last word,
  // so the frame sits in whichever register holds its port after this cycle's exchange.
  always_comb begin
    active_after = f_swap ? ctx_saved : ctx_next;
    saved_after = f_swap ? ctx_active : ctx_saved;
    port_after = f_swap ? !active_port : active_port;
    if (f_cs_valid && status_bad) begin
      if (f_cs_port == port_after) begin
        active_after.poison = active_after.poison || active_after.active;
      end else begin
        saved_after.poison = saved_after.poison || saved_after.active;
      end
    end
  end

  // contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_active <= '0;
      ctx_saved <= '0;
      active_port <= 1'b0;
      trunc_seen <= '0;
      header_split <= '0;
      header_bad <= '0;
      report_pending <= '0;
      lost_valid <= '0;
      lost_port_id <= '0;
      last_open_valid <= 1'b0;
    end else if (purge) begin
      ctx_active.active <= 1'b0;
      ctx_saved.active <= 1'b0;
      trunc_seen <= '0;
      header_split <= '0;
      header_bad <= '0;
      report_pending <= '0;
      lost_valid <= '0;
      last_open_valid <= 1'b0;
    end else begin
      // an SDU lost with fragments still to come
      if (scan_valid && scan_ready && scan_lost) begin
        lost_valid[scan_port] <= 1'b1;
        lost_port_id[scan_port] <= scan_port_id;
      end
      if (lost_tail && f_hdr_lf) begin
        lost_valid[f_port] <= 1'b0;
      end
      if (lose) begin
        lost_valid[f_port] <= 1'b1;
        lost_port_id[f_port] <= ctx_next.port_id;
      end

      ctx_active <= active_after;
      ctx_saved <= saved_after;
      active_port <= port_after;

      if (f_cs_valid) begin
        trunc_seen[f_cs_port] <= 1'b0;
        report_pending[f_cs_port] <= 1'b0;
      end
      if (f_valid && f_trunc) begin
        trunc_seen[f_port] <= 1'b1;
      end
      if (f_valid && f_dbru_valid) begin
        report_pending[f_port] <= 1'b1;
      end

      // A header whose first half ends a codeword opens its frame only in the next one, after the status,
      // so a bad status is kept for it here.
      if (f_valid) begin
        header_split[f_port] <= f_hdr_split;
        header_bad[f_port] <= 1'b0;
      end
      if (f_cs_valid && status_bad && header_split[f_cs_port]) begin
        header_bad[f_cs_port] <= 1'b1;
      end

      last_open_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid && f_dbru_valid) begin
      report_value[f_port] <= f_dbru_report;
      report_ok[f_port] <= f_dbru_ok;
      report_alloc_id[f_port] <= f_dbru_alloc_id;
    end
    if (open_valid) begin
      last_open_index <= open_index;
      last_open_port_id <= ctx_next.port_id;
    end
  end

  // aligner stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_flush <= 1'b0;
      a_kill <= 1'b0;
      a_link <= 1'b0;
    end else begin
      a_valid <= aligner_valid;
      a_flush <= aligner_flush;
      a_kill <= aligner_kill || purge;
      a_link <= aligner_link;
    end
  end

  always_ff @(posedge clk) begin
    a_port <= f_port;
    a_data <= f_data;
    a_low <= f_pay_low;
    a_bytes <= f_pay_bytes;
    a_offset <= base_length[2:0];
    a_address <= base_length[7:3];
    a_page0 <= page0;
    a_page1 <= page1;
    a_link_from <= base_last;
    a_link_to <= pool_page;
  end

  // DBRu report once its codeword is known good
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
    end else begin
      pd_valid <= f_cs_valid && report_pending[f_cs_port] && report_ok[f_cs_port] && !status_bad && !purge;
    end
  end

  always_ff @(posedge clk) begin
    pd_port <= f_cs_port;
    pd_alloc_id <= report_alloc_id[f_cs_port];
    pd_report <= report_value[f_cs_port];
  end

  // events
  always_comb begin
    next_events0 = f_port ? '0 : events;
    next_events1 = f_port ? events : '0;
    next_events0[EV_FRAMES_CLOSED] = closed_event[0];
    next_events1[EV_FRAMES_CLOSED] = closed_event[1];
    next_events0[EV_FRAMES_ABORTED] = aborted_event[0];
    next_events1[EV_FRAMES_ABORTED] = aborted_event[1];
    next_events0[EV_FRAG_TIMEOUT] = timeout_event[0];
    next_events1[EV_FRAG_TIMEOUT] = timeout_event[1];
    if (f_cs_valid && report_pending[f_cs_port] && !purge) begin
      if (f_cs_port) begin
        next_events1[EV_DBRU_OK] = !status_bad && report_ok[1];
        next_events1[EV_DBRU_CRC_ERR] = !status_bad && !report_ok[1];
        next_events1[EV_DBRU_DROPPED] = status_bad;
      end else begin
        next_events0[EV_DBRU_OK] = !status_bad && report_ok[0];
        next_events0[EV_DBRU_CRC_ERR] = !status_bad && !report_ok[0];
        next_events0[EV_DBRU_DROPPED] = status_bad;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_port0 <= '0;
      ev_port1 <= '0;
    end else begin
      ev_port0 <= next_events0;
      ev_port1 <= next_events1;
    end
  end

  assign busy = ctx_active.active || ctx_saved.active || (|report_pending) || !close_empty
             || a_valid || a_flush || a_kill || a_link;

endmodule
