// XGTC parser of the partition: burst and XGEM headers, DBRu reports and frame reassembly.
// Decoded words pass a field stage (headers, checks, held-fragment lookup), a frame stage (contexts, pages,
// fragment table, ended frames), an aligner (masked 64-bit writes) and a message queue towards the burst
// buffer, one word a cycle with no stall. Frames are closed, and DBRu reports sent, only after their
// codeword's status. While the pair's rx reset is seen, input is ignored and everything open is returned.
module usrx_parser
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // decoded words, codeword status and next-codeword hint
  input  logic dw_valid,
  input  logic dw_port,
  input  logic [63:0] dw_data,
  input  logic [4:0] dw_index,
  input  logic dw_burst_first,
  input  logic dw_burst_last,
  input  logic dw_trunc,
  input  logic cs_valid,
  input  logic cs_port,
  input  logic cs_uncorrectable,
  input  logic [3:0] cs_nerr,
  input  logic nx_valid,
  input  logic nx_port,

  // paired burst
  input  logic bi_valid,
  input  logic bi_port,
  input  logic [13:0] bi_alloc_id,
  input  logic [9:0] bi_onu_id,
  input  logic bi_dbru,
  input  logic [7:0] bi_ncw,

  // control
  input  logic rx_down,
  input  logic us_tick,
  input  logic [15:0] reasm_timeout,

  // page pool
  input  logic [1:0] pg_avail,
  input  logic [5:0] pg_num0,
  input  logic [5:0] pg_num1,
  output logic [1:0] pg_take,

  // buffer messages
  output logic pm_valid,
  output logic [1:0] pm_op,
  output logic pm_port,
  output logic [5:0] pm_page,
  output logic [4:0] pm_addr,
  output logic [7:0] pm_mask,
  output logic [63:0] pm_data,

  // DBRu reports
  output logic pd_valid,
  output logic pd_port,
  output logic [13:0] pd_alloc_id,
  output logic [23:0] pd_report,

  output logic parser_idle,
  output logic [1:0] held_any,
  output logic [31:0] ev_port0,
  output logic [31:0] ev_port1
);

  // input registers
  logic in_valid;
  logic in_port;
  logic [63:0] in_data;
  logic [4:0] in_index;
  logic in_burst_first;
  logic in_burst_last;
  logic in_trunc;
  logic in_cs_valid;
  logic in_cs_port;
  logic in_cs_uncorrectable;
  logic in_nx_valid;
  logic in_nx_port;
  logic in_bi_valid;
  logic in_bi_port;
  logic [13:0] in_bi_alloc_id;
  logic [9:0] in_bi_onu_id;
  logic in_bi_dbru;
  logic [7:0] in_bi_ncw;
  logic down;
  logic purge_request;
  logic draining;
  logic [1:0] drain_count;
  logic purged;
  logic purge;
  logic ignore;

  assign ignore = rx_down || draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_cs_valid <= 1'b0;
      in_nx_valid <= 1'b0;
      in_bi_valid <= 1'b0;
      down <= 1'b0;
    end else begin
      down <= rx_down;
      in_valid <= dw_valid && !ignore;
      in_cs_valid <= cs_valid && !ignore;
      in_nx_valid <= nx_valid && !ignore;
      in_bi_valid <= bi_valid && !ignore;
    end
  end

  always_ff @(posedge clk) begin
    in_port <= dw_port;
    in_data <= dw_data;
    in_index <= dw_index;
    in_burst_first <= dw_burst_first;
    in_burst_last <= dw_burst_last;
    in_trunc <= dw_trunc;
    in_cs_port <= cs_port;
    in_cs_uncorrectable <= cs_uncorrectable;
    in_nx_port <= nx_port;
    in_bi_port <= bi_port;
    in_bi_alloc_id <= bi_alloc_id;
    in_bi_onu_id <= bi_onu_id;
    in_bi_dbru <= bi_dbru;
    in_bi_ncw <= bi_ncw;
  end

  // Return everything once the words already inside have drained through the aligner. A request holds
  // until the purge has run, because rx_down can be as short as the synchronizer allows, three cycles
  // at the minimum rx_rst_n, while the drain takes four. Input stays ignored until then.
  assign draining = down || purge_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge_request <= 1'b0;
    end else if (purge) begin
      purge_request <= 1'b0;
    end else if (down && !purged) begin
      purge_request <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      purged <= 1'b0;
    end else if (!draining) begin
      drain_count <= '0;
      purged <= 1'b0;
    end else if (drain_count != 2'd3) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      purged <= 1'b1;
    end
  end

  assign purge = draining && (drain_count == 2'd3) && !purged;

  // field stage
  logic f_valid;
  logic f_port;
  logic [63:0] f_data;
  logic [3:0] f_pay_bytes;
  logic f_pay_low;
  logic f_pay_end;
  logic f_hdr_start;
  logic [15:0] f_hdr_port_id;
  logic f_hdr_lf;
  logic [3:0] f_hdr_hit;
  logic f_hdr_split;
  logic f_cut;
  logic f_cw_last;
  logic f_trunc;
  logic f_dbru_valid;
  logic f_dbru_ok;
  logic [23:0] f_dbru_report;
  logic [13:0] f_dbru_alloc_id;
  logic f_cs_valid;
  logic f_cs_port;
  logic f_cs_uncorrectable;
  logic f_swap;
  logic [31:0] f_events;
  logic field_busy;
  logic [7:0] held_open;
  logic [7:0][15:0] held_port_id;

  usrx_parser_field u_field (
    .clk(clk),
    .rst_n(rst_n),
    .purge(purge),
    .in_valid(in_valid),
    .in_port(in_port),
    .in_data(in_data),
    .in_index(in_index),
    .in_burst_first(in_burst_first),
    .in_burst_last(in_burst_last),
    .in_trunc(in_trunc),
    .in_cs_valid(in_cs_valid),
    .in_cs_port(in_cs_port),
    .in_cs_uncorrectable(in_cs_uncorrectable),
    .in_nx_valid(in_nx_valid),
    .in_nx_port(in_nx_port),
    .in_bi_valid(in_bi_valid),
    .in_bi_port(in_bi_port),
    .in_bi_alloc_id(in_bi_alloc_id),
    .in_bi_onu_id(in_bi_onu_id),
    .in_bi_dbru(in_bi_dbru),
    .in_bi_ncw(in_bi_ncw),
    .held_open(held_open),
    .held_port_id(held_port_id),
    .f_valid(f_valid),
    .f_port(f_port),
    .f_data(f_data),
    .f_pay_bytes(f_pay_bytes),
    .f_pay_low(f_pay_low),
    .f_pay_end(f_pay_end),
    .f_hdr_start(f_hdr_start),
    .f_hdr_port_id(f_hdr_port_id),
    .f_hdr_lf(f_hdr_lf),
    .f_hdr_hit(f_hdr_hit),
    .f_hdr_split(f_hdr_split),
    .f_cut(f_cut),
    .f_cw_last(f_cw_last),
    .f_trunc(f_trunc),
    .f_dbru_valid(f_dbru_valid),
    .f_dbru_ok(f_dbru_ok),
    .f_dbru_report(f_dbru_report),
    .f_dbru_alloc_id(f_dbru_alloc_id),
    .f_cs_valid(f_cs_valid),
    .f_cs_port(f_cs_port),
    .f_cs_uncorrectable(f_cs_uncorrectable),
    .f_swap(f_swap),
    .f_events(f_events),
    .busy(field_busy)
  );

  // frame stage
  logic [4:0] message_count;
  logic message_room;
  logic close_valid;
  logic close_port;
  logic [1:0] close_op;
  logic [5:0] close_page;
  logic [63:0] close_data;
  logic close_pop;
  logic a_valid;
  logic a_port;
  logic [63:0] a_data;
  logic a_low;
  logic [3:0] a_bytes;
  logic [2:0] a_offset;
  logic [4:0] a_address;
  logic [5:0] a_page0;
  logic [5:0] a_page1;
  logic a_flush;
  logic a_kill;
  logic a_link;
  logic [5:0] a_link_from;
  logic [5:0] a_link_to;
  logic [31:0] frame_events0;
  logic [31:0] frame_events1;
  logic frame_busy;

  usrx_parser_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .purge(purge),
    .us_tick(us_tick),
    .reasm_timeout(reasm_timeout),
    .f_valid(f_valid),
    .f_port(f_port),
    .f_data(f_data),
    .f_pay_bytes(f_pay_bytes),
    .f_pay_low(f_pay_low),
    .f_pay_end(f_pay_end),
    .f_hdr_start(f_hdr_start),
    .f_hdr_port_id(f_hdr_port_id),
    .f_hdr_lf(f_hdr_lf),
    .f_hdr_hit(f_hdr_hit),
    .f_hdr_split(f_hdr_split),
    .f_cut(f_cut),
    .f_cw_last(f_cw_last),
    .f_trunc(f_trunc),
    .f_dbru_valid(f_dbru_valid),
    .f_dbru_ok(f_dbru_ok),
    .f_dbru_report(f_dbru_report),
    .f_dbru_alloc_id(f_dbru_alloc_id),
    .f_cs_valid(f_cs_valid),
    .f_cs_port(f_cs_port),
    .f_cs_uncorrectable(f_cs_uncorrectable),
    .f_swap(f_swap),
    .held_open(held_open),
    .held_port_id(held_port_id),
    .held_any(held_any),
    .pg_avail(pg_avail),
    .pg_num0(pg_num0),
    .pg_num1(pg_num1),
    .pg_take(pg_take),
    .message_room(message_room),
    .close_valid(close_valid),
    .close_port(close_port),
    .close_op(close_op),
    .close_page(close_page),
    .close_data(close_data),
    .close_pop(close_pop),
    .a_valid(a_valid),
    .a_port(a_port),
    .a_data(a_data),
    .a_low(a_low),
    .a_bytes(a_bytes),
    .a_offset(a_offset),
    .a_address(a_address),
    .a_page0(a_page0),
    .a_page1(a_page1),
    .a_flush(a_flush),
    .a_kill(a_kill),
    .a_link(a_link),
    .a_link_from(a_link_from),
    .a_link_to(a_link_to),
    .pd_valid(pd_valid),
    .pd_port(pd_port),
    .pd_alloc_id(pd_alloc_id),
    .pd_report(pd_report),
    .ev_port0(frame_events0),
    .ev_port1(frame_events1),
    .busy(frame_busy)
  );

  // aligner
  logic [2:0] m_valid;
  logic [2:0][85:0] m_message;
  logic aligner_pending;

  usrx_parser_aligner u_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(a_valid),
    .a_port(a_port),
    .a_data(a_data),
    .a_low(a_low),
    .a_bytes(a_bytes),
    .a_offset(a_offset),
    .a_address(a_address),
    .a_page0(a_page0),
    .a_page1(a_page1),
    .a_flush(a_flush),
    .a_kill(a_kill),
    .a_link(a_link),
    .a_link_from(a_link_from),
    .a_link_to(a_link_to),
    .m_valid(m_valid),
    .m_message(m_message),
    .pending(aligner_pending)
  );

  // message queue, ended frames go after the aligner's messages of the same cycle
  logic [2:0] aligner_count;
  logic [4:0] message_load;
  logic [3:0] push_valid;
  logic [3:0][85:0] push_message;

  // The load counts the queue, the aligner's output and, at one message per flag, the word in the aligner.
  // A word adds at most three to it and a close one, and above a load of 6 the queue pops every cycle, so
  // writing up to a load of 14 and closing up to 10 never needs more than 16 entries. Closes give way to
  // writes, because a write that finds no room aborts its frame, while a close only waits.
  // An ended frame also waits while a link is in the aligner's first stage. A frame aborted in the word that
  // took its new page is resolved at once, and would otherwise return its chain before that page's LINK.
  assign aligner_count = 3'(m_valid[0]) + 3'(m_valid[1]) + 3'(m_valid[2]);
  assign message_load = message_count + 5'(aligner_count) + 5'(a_valid) + 5'(a_link) + 5'(a_flush);
  assign message_room = (message_load <= 5'd14);
  assign close_pop = close_valid && (message_load <= 5'd10) && !a_link;
  assign push_valid = {close_pop, m_valid};
  assign push_message = {{close_op, close_port, close_page, 5'd0, 8'd0, close_data}, m_message};

  usrx_parser_msgq u_msgq (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_message(push_message),
    .count(message_count),
    .pm_valid(pm_valid),
    .pm_op(pm_op),
    .pm_port(pm_port),
    .pm_page(pm_page),
    .pm_addr(pm_addr),
    .pm_mask(pm_mask),
    .pm_data(pm_data)
  );

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_idle <= 1'b0;
      ev_port0 <= '0;
      ev_port1 <= '0;
    end else begin
      parser_idle <= !in_valid && !in_cs_valid && !in_bi_valid && !f_valid && !f_cs_valid && !field_busy
                  && !frame_busy && !aligner_pending && (message_count == 5'd0) && !pm_valid
                  && (held_any == 2'b00) && !(draining && !purged);
      ev_port0 <= frame_events0 | (f_port ? 32'd0 : f_events);
      ev_port1 <= frame_events1 | (f_port ? f_events : 32'd0);
    end
  end

  // SYMBOLS_CORRECTED is counted from the decoder status by the partition.
  logic unused_nerr;
  assign unused_nerr = ^cs_nerr;

endmodule
