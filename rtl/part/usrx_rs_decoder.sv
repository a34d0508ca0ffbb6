// RS(248,232) decoder of the partition.
// Words of both ports pass the syndrome unit into a codeword buffer slot, and each finished codeword
// joins a queue that the solver and then the Chien/Forney unit walk in order. The solver and the
// Chien/Forney unit share the context memory, where each slot keeps its syndromes, locator, evaluator
// and tags. A slot is freed when its status goes out.
module usrx_rs_decoder #(
  parameter int CHIEN_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  // from the scheduler
  input  logic sd_valid,
  output logic sd_ready,
  input  logic sd_port,
  input  logic [63:0] sd_data,
  input  logic sd_cw_first,
  input  logic sd_cw_last,
  input  logic sd_burst_first,
  input  logic sd_burst_last,
  input  logic sd_trunc,

  // corrected data words
  output logic dw_valid,
  output logic dw_port,
  output logic [63:0] dw_data,
  output logic [4:0] dw_index,
  output logic dw_burst_first,
  output logic dw_burst_last,
  output logic dw_trunc,

  // codeword status
  output logic cs_valid,
  output logic cs_port,
  output logic cs_uncorrectable,
  output logic [3:0] cs_nerr,

  // next codeword hint
  output logic nx_valid,
  output logic nx_port,

  output logic dec_idle,
  output logic [31:0] ev_port0,
  output logic [31:0] ev_port1
);

  // slot queue
  logic alloc_take;
  logic [2:0] alloc_slot;
  logic syndrome_done;
  logic [2:0] syndrome_done_slot;
  logic kes_job_valid;
  logic [2:0] kes_job_slot;
  logic kes_job_take;
  logic kes_done;
  logic load_job_valid;
  logic [2:0] load_job_slot;
  logic load_job_take;
  logic read_job_valid;
  logic [2:0] read_job_slot;
  logic read_job_take;
  logic all_free;
  logic syndrome_busy;
  logic slot_ready;
  logic end_wait;

  usrx_slot_manager u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_take(alloc_take),
    .alloc_slot(alloc_slot),
    .alloc_ready(slot_ready),
    .push_valid(syndrome_done),
    .push_slot(syndrome_done_slot),
    .kes_valid(kes_job_valid),
    .kes_slot(kes_job_slot),
    .kes_take(kes_job_take),
    .kes_done(kes_done),
    .load_valid(load_job_valid),
    .load_slot(load_job_slot),
    .load_take(load_job_take),
    .read_valid(read_job_valid),
    .read_slot(read_job_slot),
    .read_take(read_job_take),
    .release_slot(cs_valid),
    .all_free(all_free)
  );

  // Only a codeword's first word needs a free slot.
  assign sd_ready = (slot_ready || !sd_cw_first) && !end_wait;

  // syndromes
  logic cw_wen;
  logic [7:0] cw_waddr;
  logic [63:0] cw_wdata;
  logic syn_wr_req;
  logic [7:0] syn_wr_addr;
  logic [31:0] syn_wr_data;
  logic syn_wr_grant;
  logic end_valid;
  logic [2:0] end_slot;
  logic [4:0] end_word;

  usrx_syndrome u_syn (
    .clk(clk),
    .rst_n(rst_n),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_port(sd_port),
    .sd_data(sd_data),
    .sd_cw_first(sd_cw_first),
    .sd_cw_last(sd_cw_last),
    .sd_burst_first(sd_burst_first),
    .sd_burst_last(sd_burst_last),
    .sd_trunc(sd_trunc),
    .alloc_slot(alloc_slot),
    .alloc_take(alloc_take),
    .cw_wen(cw_wen),
    .cw_addr(cw_waddr),
    .cw_wdata(cw_wdata),
    .ctx_wr_req(syn_wr_req),
    .ctx_wr_addr(syn_wr_addr),
    .ctx_wr_data(syn_wr_data),
    .ctx_wr_grant(syn_wr_grant),
    .done_valid(syndrome_done),
    .done_slot(syndrome_done_slot),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .end_word(end_word),
    .end_wait(end_wait),
    .busy(syndrome_busy)
  );

  // last word written of each slot's codeword, past which the buffer holds an older codeword
  logic [4:0] slot_end_word [8];

  always_ff @(posedge clk) begin
    if (end_valid)
      slot_end_word[end_slot] <= end_word;
  end

  // solver
  logic kes_rd_req;
  logic [7:0] kes_rd_addr;
  logic kes_rd_grant;
  logic kes_wr_req;
  logic [7:0] kes_wr_addr;
  logic [31:0] kes_wr_data;
  logic kes_wr_grant;
  logic kes_busy;
  logic ctx_return_kes;
  logic [31:0] ctx_rdata;

  usrx_kes u_kes (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(kes_job_valid),
    .job_slot(kes_job_slot),
    .job_take(kes_job_take),
    .rd_req(kes_rd_req),
    .rd_addr(kes_rd_addr),
    .rd_grant(kes_rd_grant),
    .rd_valid(ctx_return_kes),
    .rd_data(ctx_rdata),
    .wr_req(kes_wr_req),
    .wr_addr(kes_wr_addr),
    .wr_data(kes_wr_data),
    .wr_grant(kes_wr_grant),
    .done(kes_done),
    .busy(kes_busy)
  );

  // Chien search and Forney correction
  logic cf_rd_req;
  logic [7:0] cf_rd_addr;
  logic cf_rd_grant;
  logic ctx_return_cf;
  logic cw_ren;
  logic [7:0] cw_raddr;
  logic [63:0] cw_rdata;

  usrx_chien_forney #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) u_cf (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(load_job_valid),
    .job_slot(load_job_slot),
    .job_take(load_job_take),
    .rd_req(cf_rd_req),
    .rd_addr(cf_rd_addr),
    .rd_grant(cf_rd_grant),
    .rd_valid(ctx_return_cf),
    .rd_data(ctx_rdata),
    .data_valid(read_job_valid),
    .data_slot(read_job_slot),
    .data_end_word(slot_end_word[read_job_slot]),
    .data_take(read_job_take),
    .cw_ren(cw_ren),
    .cw_raddr(cw_raddr),
    .cw_rdata(cw_rdata),
    .dw_valid(dw_valid),
    .dw_port(dw_port),
    .dw_data(dw_data),
    .dw_index(dw_index),
    .dw_burst_first(dw_burst_first),
    .dw_burst_last(dw_burst_last),
    .dw_trunc(dw_trunc),
    .cs_valid(cs_valid),
    .cs_port(cs_port),
    .cs_uncorrectable(cs_uncorrectable),
    .cs_nerr(cs_nerr),
    .nx_valid(nx_valid),
    .nx_port(nx_port),
    .ev_port0(ev_port0),
    .ev_port1(ev_port1)
  );

  // codeword buffer, two macros side by side
  logic [31:0] cwbuf_hi_dout;
  logic [31:0] cwbuf_lo_dout;
  logic [31:0] cwbuf_hi_unused;
  logic [31:0] cwbuf_lo_unused;

  usrx_sram_2p256x32 u_cwbuf_hi (
    .a_clk(clk),
    .a_men(cw_wen),
    .a_wen(cw_wen),
    .a_ren(1'b0),
    .a_addr(cw_waddr),
    .a_din(cw_wdata[63:32]),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(cwbuf_hi_unused),
    .b_clk(clk),
    .b_men(cw_ren),
    .b_wen(1'b0),
    .b_ren(cw_ren),
    .b_addr(cw_raddr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(cwbuf_hi_dout)
  );

  usrx_sram_2p256x32 u_cwbuf_lo (
    .a_clk(clk),
    .a_men(cw_wen),
    .a_wen(cw_wen),
    .a_ren(1'b0),
    .a_addr(cw_waddr),
    .a_din(cw_wdata[31:0]),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(cwbuf_lo_unused),
    .b_clk(clk),
    .b_men(cw_ren),
    .b_wen(1'b0),
    .b_ren(cw_ren),
    .b_addr(cw_raddr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(cwbuf_lo_dout)
  );

  always_ff @(posedge clk) begin
    cw_rdata <= {cwbuf_hi_dout, cwbuf_lo_dout};
  end

  // context memory writes, syndromes first because their holding registers have a deadline
  logic ctx_wen;
  logic [7:0] ctx_waddr;
  logic [31:0] ctx_wdata;

  assign syn_wr_grant = syn_wr_req;
  assign kes_wr_grant = kes_wr_req && !syn_wr_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wen <= 1'b0;
      ctx_waddr <= '0;
    end else begin
      ctx_wen <= syn_wr_req || kes_wr_req;
      ctx_waddr <= syn_wr_req ? syn_wr_addr : kes_wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    ctx_wdata <= syn_wr_req ? syn_wr_data : kes_wr_data;
  end

  // context memory reads, solver first
  logic ctx_ren;
  logic [7:0] ctx_raddr;
  logic ctx_owner_kes;
  logic ctx_read_stage2;
  logic ctx_owner_stage2;
  logic ctx_read_stage3;
  logic ctx_owner_stage3;
  logic [31:0] ctx_dout;
  logic [31:0] ctxmem_unused;

  assign kes_rd_grant = kes_rd_req;
  assign cf_rd_grant = cf_rd_req && !kes_rd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ren <= 1'b0;
      ctx_raddr <= '0;
      ctx_owner_kes <= 1'b0;
      ctx_read_stage2 <= 1'b0;
      ctx_owner_stage2 <= 1'b0;
      ctx_read_stage3 <= 1'b0;
      ctx_owner_stage3 <= 1'b0;
    end else begin
      ctx_ren <= kes_rd_req || cf_rd_req;
      ctx_raddr <= kes_rd_req ? kes_rd_addr : cf_rd_addr;
      ctx_owner_kes <= kes_rd_req;
      ctx_read_stage2 <= ctx_ren;
      ctx_owner_stage2 <= ctx_owner_kes;
      ctx_read_stage3 <= ctx_read_stage2;
      ctx_owner_stage3 <= ctx_owner_stage2;
    end
  end

  usrx_sram_2p256x32 u_ctxmem (
    .a_clk(clk),
    .a_men(ctx_wen),
    .a_wen(ctx_wen),
    .a_ren(1'b0),
    .a_addr(ctx_waddr),
    .a_din(ctx_wdata),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(ctxmem_unused),
    .b_clk(clk),
    .b_men(ctx_ren),
    .b_wen(1'b0),
    .b_ren(ctx_ren),
    .b_addr(ctx_raddr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(ctx_dout)
  );

  always_ff @(posedge clk) begin
    ctx_rdata <= ctx_dout;
  end

  assign ctx_return_kes = ctx_read_stage3 && ctx_owner_stage3;
  assign ctx_return_cf = ctx_read_stage3 && !ctx_owner_stage3;

  // idle once every slot is back and no word is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_idle <= 1'b0;
    else
      dec_idle <= all_free && !syndrome_busy && !kes_busy && !sd_valid;
  end

endmodule
