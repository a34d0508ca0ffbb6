// XGTC field parser, the first stage of the parser.
// We walk each data word as two 32-bit units, because every XGTC field starts on a 4-byte boundary, and mark
// each unit as header, PLOAMu, DBRu, XGEM header, payload, padding or trailer. Burst and XGEM header HEC,
// DBRu CRC and BIP-32 are checked here, and the held-fragment lookup for a new XGEM header is started here so
// that the frame stage only has to qualify it. The parse context of the other port sits in a second register
// and is exchanged in the idle cycles between codewords when the next-codeword hint names the other port.
module usrx_parser_field
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic purge,

  // registered decoder stream
  input  logic in_valid,
  input  logic in_port,
  input  logic [63:0] in_data,
  input  logic [4:0] in_index,
  input  logic in_burst_first,
  input  logic in_burst_last,
  input  logic in_trunc,
  input  logic in_cs_valid,
  input  logic in_cs_port,
  input  logic in_cs_uncorrectable,
  input  logic in_nx_valid,
  input  logic in_nx_port,

  // registered burst information
  input  logic in_bi_valid,
  input  logic in_bi_port,
  input  logic [13:0] in_bi_alloc_id,
  input  logic [9:0] in_bi_onu_id,
  input  logic in_bi_dbru,
  input  logic [7:0] in_bi_ncw,

  // held fragments open for lookup, entry 4p+k belongs to port p
  input  logic [7:0] held_open,
  input  logic [7:0][15:0] held_port_id,

  // to the frame stage
  output logic f_valid,
  output logic f_port,
  output logic [63:0] f_data,
  output logic [3:0] f_pay_bytes,
  output logic f_pay_low,
  output logic f_pay_end,
  output logic f_hdr_start,
  output logic [15:0] f_hdr_port_id,
  output logic f_hdr_lf,
  output logic [3:0] f_hdr_hit,
  output logic f_hdr_split,
  output logic f_cut,
  output logic f_cw_last,
  output logic f_trunc,
  output logic f_dbru_valid,
  output logic f_dbru_ok,
  output logic [23:0] f_dbru_report,
  output logic [13:0] f_dbru_alloc_id,
  output logic f_cs_valid,
  output logic f_cs_port,
  output logic f_cs_uncorrectable,
  output logic f_swap,
  output logic [31:0] f_events,
  output logic busy
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_BHDR,
    S_PLOAM,
    S_DBRU,
    S_XHDR0,
    S_XHDR1,
    S_PAY,
    S_SKIP,
    S_PAD,
    S_DROP
  } state_t;

  typedef struct packed {
    state_t state;
    logic [13:0] left;
    logic [12:0] count;
    logic [1:0] tail;
    logic [31:0] half;
    logic [31:0] bip;
    logic dbru;
    logic [13:0] alloc_id;
  } context_t;

  typedef struct packed {
    logic pay;
    logic [2:0] bytes;
    logic pay_end;
    logic hdr;
    logic cut;
    logic dbru;
    logic ev_burst_hec;
    logic ev_onu;
    logic ev_xgem_hec;
    logic ev_idle;
    logic ev_bip;
    logic dbru_ok;
  } result_t;

  typedef struct packed {
    context_t ctx;
    result_t res;
  } step_t;

  typedef struct packed {
    logic [13:0] units;
    logic [13:0] alloc_id;
    logic [9:0] onu_id;
    logic dbru;
  } burst_info_t;

  // One unit of the XGTC burst. The trailer is the last unit (left == 1).
  function automatic step_t parse_unit(context_t ctx_in, logic [31:0] unit, logic xgem_hec_ok,
                                       logic burst_hec_ok, logic onu_ok, logic crc_ok);
    step_t out;
    logic [13:0] pli;
    logic [12:0] units;
    out.ctx = ctx_in;
    out.res = '0;
    pli = ctx_in.half[31:18];
    units = 13'((15'(pli) + 15'd3) >> 2);
    if (ctx_in.state != S_IDLE && ctx_in.state != S_DROP) begin
      if (ctx_in.left == 14'd1) begin
        out.res.cut = (ctx_in.state == S_PAY);
        out.res.ev_bip = (ctx_in.bip != unit);
        out.ctx.state = S_DROP;
      end else begin
        out.ctx.bip = ctx_in.bip ^ unit;
        case (ctx_in.state)
          S_BHDR: begin
            if (!burst_hec_ok) begin
              out.res.ev_burst_hec = 1'b1;
              out.ctx.state = S_DROP;
            end else if (!onu_ok) begin
              out.res.ev_onu = 1'b1;
              out.ctx.state = S_DROP;
            end else if (unit[21]) begin
              out.ctx.state = S_PLOAM;
              out.ctx.count = 13'd12;
            end else if (ctx_in.dbru) begin
              out.ctx.state = S_DBRU;
            end else begin
              out.ctx.state = S_XHDR0;
            end
          end
          S_PLOAM: begin
            out.ctx.count = ctx_in.count - 13'd1;
            if (ctx_in.count == 13'd1) begin
              out.ctx.state = ctx_in.dbru ? S_DBRU : S_XHDR0;
            end
          end
          S_DBRU: begin
            out.res.dbru = 1'b1;
            out.res.dbru_ok = crc_ok;
            out.ctx.state = S_XHDR0;
          end
          S_XHDR0: begin
            out.ctx.half = unit;
            out.ctx.state = (ctx_in.left == 14'd2) ? S_PAD : S_XHDR1;
          end
          S_XHDR1: begin
            out.ctx.tail = pli[1:0];
            out.ctx.count = units;
            out.ctx.state = S_XHDR0;
            if (!xgem_hec_ok) begin
              // The rest of the allocation is skipped like padding, so the BIP still reaches the trailer.
              out.res.ev_xgem_hec = 1'b1;
              out.ctx.state = S_PAD;
            end else if (ctx_in.half[15:0] == 16'hFFFF || pli == 14'd0) begin
              // idle frames, and empty frames, are skipped
              out.res.ev_idle = (ctx_in.half[15:0] == 16'hFFFF);
              if (units != 13'd0) begin
                out.ctx.state = S_SKIP;
              end
            end else begin
              out.res.hdr = 1'b1;
              out.ctx.state = S_PAY;
            end
          end
          S_PAY: begin
            out.res.pay = 1'b1;
            out.res.bytes = (ctx_in.count == 13'd1 && ctx_in.tail != 2'd0) ? {1'b0, ctx_in.tail} : 3'd4;
            out.ctx.count = ctx_in.count - 13'd1;
            if (ctx_in.count == 13'd1) begin
              out.res.pay_end = 1'b1;
              out.ctx.state = S_XHDR0;
            end
          end
          S_SKIP: begin
            out.ctx.count = ctx_in.count - 13'd1;
            if (ctx_in.count == 13'd1) begin
              out.ctx.state = S_XHDR0;
            end
          end
          default: begin
          end
        endcase
      end
      out.ctx.left = ctx_in.left - 14'd1;
    end
    return out;
  endfunction

  // burst information queues
  // A port can have a burst in flight in each of the decoder's eight slots, one paired in the scheduler
  // besides, and every one of them keeps its entry until its first word arrives here.
  localparam int INFO_DEPTH = 9;

  burst_info_t info_queue [2][INFO_DEPTH];
  logic [3:0] info_count [2];
  logic [3:0] info_read [2];
  logic [3:0] info_write [2];
  burst_info_t info_head;
  logic info_pop;

  // contexts
  context_t ctx_active;
  context_t ctx_saved;
  logic active_port;
  logic between;
  logic hint_pending;
  logic hint_port;
  logic swap;

  // header checks
  logic burst_hec_ok;
  logic xgem_hec_high_ok;
  logic xgem_hec_low_ok;
  logic crc_ok;
  logic onu_ok;

  usrx_parser_hec #(.DATA_BITS(19)) u_burst_hec (
    .field(in_data[63:32]),
    .ok(burst_hec_ok)
  );

  usrx_parser_hec #(.DATA_BITS(51)) u_xgem_hec_high (
    .field({ctx_active.half, in_data[63:32]}),
    .ok(xgem_hec_high_ok)
  );

  usrx_parser_hec #(.DATA_BITS(51)) u_xgem_hec_low (
    .field(in_data),
    .ok(xgem_hec_low_ok)
  );

  usrx_parser_crc8 u_crc (
    .unit(in_data[31:0]),
    .ok(crc_ok)
  );

  // word step
  logic burst_start;
  logic burst_end;
  logic cut_before;
  logic cut_after;
  context_t ctx_start;
  step_t high_step;
  step_t low_step;
  context_t ctx_next;

  assign info_head = info_queue[in_port][info_read[in_port]];
  assign burst_start = in_valid && in_burst_first && (in_index == 5'd0);
  assign burst_end = in_valid && (in_index == 5'd28) && (in_burst_last || in_trunc);
  assign onu_ok = (in_data[63:54] == info_head.onu_id);
  assign info_pop = burst_start && (info_count[in_port] != 4'd0);

  always_comb begin
    ctx_start = ctx_active;
    cut_before = 1'b0;
    if (burst_start) begin
      cut_before = (ctx_active.state == S_PAY);
      ctx_start.state = S_IDLE;
      if (info_count[in_port] != 4'd0) begin
        ctx_start.state = S_BHDR;
        ctx_start.left = info_head.units;
        ctx_start.bip = '0;
        ctx_start.dbru = info_head.dbru;
        ctx_start.alloc_id = info_head.alloc_id;
      end
    end

    // a truncated codeword ends the burst, since its padding would parse as headers
    if (in_valid && in_trunc && ctx_start.state != S_IDLE) begin
      cut_before = cut_before || (ctx_start.state == S_PAY);
      ctx_start.state = S_DROP;
    end
  end

  assign high_step = parse_unit(ctx_start, in_data[63:32], xgem_hec_high_ok, burst_hec_ok, onu_ok, 1'b0);
  assign low_step = parse_unit(high_step.ctx, in_data[31:0], xgem_hec_low_ok, 1'b0, onu_ok, crc_ok);

  always_comb begin
    ctx_next = low_step.ctx;
    cut_after = 1'b0;
    if (burst_end) begin
      cut_after = (low_step.ctx.state == S_PAY);
      ctx_next.state = S_IDLE;
    end
  end

  // lookup of the header's Port-ID among the port's held fragments
  logic [15:0] lookup_port_id;
  logic [3:0] lookup_hit;

  assign lookup_port_id = (ctx_active.state == S_XHDR1) ? ctx_active.half[15:0] : in_data[47:32];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookup_hit[k] = held_open[{in_port, 2'(k)}] && (held_port_id[{in_port, 2'(k)}] == lookup_port_id);
    end
  end

  // context exchange between codewords
  assign swap = hint_pending && between && !in_valid && (hint_port != active_port);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_active <= '0;
      ctx_saved <= '0;
      active_port <= 1'b0;
      between <= 1'b1;
      hint_pending <= 1'b0;
      hint_port <= 1'b0;
    end else if (purge) begin
      ctx_active.state <= S_IDLE;
      ctx_saved.state <= S_IDLE;
      between <= 1'b1;
      hint_pending <= 1'b0;
    end else begin
      if (swap) begin
        ctx_active <= ctx_saved;
        ctx_saved <= ctx_active;
        active_port <= hint_port;
      end else if (in_valid) begin
        ctx_active <= ctx_next;
      end

      if (in_valid) begin
        between <= (in_index == 5'd28);
      end

      if (in_nx_valid) begin
        hint_pending <= 1'b1;
        hint_port <= in_nx_port;
      end else if (hint_pending && between && !in_valid) begin
        hint_pending <= 1'b0;
      end
    end
  end

  // burst information queues
  burst_info_t info_new;
  logic [1:0] info_push;

  for (genvar p = 0; p < 2; p++) begin : g_push
    assign info_push[p] = in_bi_valid && in_bi_port == 1'(p) && info_count[p] != 4'(INFO_DEPTH);
  end

  assign info_new = {14'(in_bi_ncw * 6'd58), in_bi_alloc_id, in_bi_onu_id, in_bi_dbru};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        info_count[p] <= '0;
        info_read[p] <= '0;
        info_write[p] <= '0;
      end
    end else if (purge) begin
      for (int p = 0; p < 2; p++) begin
        info_count[p] <= '0;
        info_read[p] <= '0;
        info_write[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (info_pop && in_port == 1'(p))
          info_read[p] <= (info_read[p] == 4'(INFO_DEPTH - 1)) ? 4'd0 : info_read[p] + 4'd1;
        if (info_push[p])
          info_write[p] <= (info_write[p] == 4'(INFO_DEPTH - 1)) ? 4'd0 : info_write[p] + 4'd1;
        info_count[p] <= info_count[p] + 4'(info_push[p]) - 4'(info_pop && in_port == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (info_push[p])
        info_queue[p][info_write[p]] <= info_new;
  end

  // The depth covers every burst that can be in flight, so no entry is ever refused.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (rst_n && !purge && in_bi_valid && in_bi_port == 1'(p))
        assert (info_push[p]);
  end

  // stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_cs_valid <= 1'b0;
      f_swap <= 1'b0;
      f_events <= '0;
    end else begin
      f_valid <= in_valid && !purge;
      f_cs_valid <= in_cs_valid && !purge;
      f_swap <= swap && !purge;
      f_events <= '0;
      if (in_valid && !purge) begin
        f_events[EV_BURST_HEC_ERR] <= high_step.res.ev_burst_hec;
        f_events[EV_ONU_MISMATCH] <= high_step.res.ev_onu;
        f_events[EV_XGEM_HEC_ERR] <= high_step.res.ev_xgem_hec || low_step.res.ev_xgem_hec;
        f_events[EV_IDLE_XGEM] <= high_step.res.ev_idle || low_step.res.ev_idle;
        f_events[EV_BIP_ERR] <= low_step.res.ev_bip;
      end
    end
  end

  always_ff @(posedge clk) begin
    f_port <= in_port;
    f_data <= in_data;
    f_pay_bytes <= (high_step.res.pay ? {1'b0, high_step.res.bytes} : 4'd0)
                 + (low_step.res.pay ? {1'b0, low_step.res.bytes} : 4'd0);
    f_pay_low <= !high_step.res.pay;
    f_pay_end <= high_step.res.pay_end || low_step.res.pay_end;
    f_hdr_start <= high_step.res.hdr || low_step.res.hdr;
    f_hdr_port_id <= lookup_port_id;
    f_hdr_lf <= high_step.res.hdr ? in_data[45] : in_data[13];
    f_hdr_hit <= lookup_hit;
    f_hdr_split <= (in_index == 5'd28) && (ctx_next.state == S_XHDR1);
    f_cut <= cut_before || high_step.res.cut || low_step.res.cut || cut_after;
    f_cw_last <= (in_index == 5'd28);
    f_trunc <= in_trunc;
    f_dbru_valid <= low_step.res.dbru;
    f_dbru_ok <= low_step.res.dbru_ok;
    f_dbru_report <= in_data[31:8];
    f_dbru_alloc_id <= ctx_start.alloc_id;
    f_cs_port <= in_cs_port;
    f_cs_uncorrectable <= in_cs_uncorrectable;
  end

  assign busy = (ctx_active.state != S_IDLE) || (ctx_saved.state != S_IDLE)
             || (info_count[0] != 4'd0) || (info_count[1] != 4'd0) || hint_pending;

endmodule
