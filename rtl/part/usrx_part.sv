// Two-port partition: front ends, RS decoder, XGTC parser, interface
module usrx_part #(
  parameter int CHIEN_WIDTH = 6
) (
  // clocks, resets, test
  input  logic pclk,
  input  logic rx_clk,
  input  logic rst_n,
  input  logic soft_rst,
  input  logic rx_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // south edge, SerDes pair
  input  logic [31:0] serdes_word_0,
  input  logic serdes_strobe_0,
  input  logic [31:0] serdes_word_1,
  input  logic serdes_strobe_1,

  // inner edge, from the top
  input  logic grant_valid,
  input  logic [63:0] grant_data,
  input  logic [14:0] up_time,
  input  logic page_valid,
  input  logic page_port,
  input  logic [5:0] page_num,
  input  logic stop_req,
  input  logic reg_req,
  input  logic reg_wr,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,

  // inner edge, to the top
  output logic buf_valid,
  output logic [1:0] buf_op,
  output logic buf_port,
  output logic [5:0] buf_page,
  output logic [4:0] buf_addr,
  output logic [7:0] buf_mask,
  output logic [63:0] buf_data,
  output logic [1:0] page_req,
  output logic dbru_valid,
  output logic dbru_port,
  output logic [13:0] dbru_alloc_id,
  output logic [23:0] dbru_report,
  output logic stop_ack,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // feedthrough of the outer partition, towards it
  input  logic fti_soft_rst,
  output logic fto_soft_rst,
  input  logic fti_grant_valid,
  output logic fto_grant_valid,
  input  logic [63:0] fti_grant_data,
  output logic [63:0] fto_grant_data,
  input  logic [14:0] fti_up_time,
  output logic [14:0] fto_up_time,
  input  logic fti_page_valid,
  output logic fto_page_valid,
  input  logic fti_page_port,
  output logic fto_page_port,
  input  logic [5:0] fti_page_num,
  output logic [5:0] fto_page_num,
  input  logic fti_stop_req,
  output logic fto_stop_req,
  input  logic fti_reg_req,
  output logic fto_reg_req,
  input  logic fti_reg_wr,
  output logic fto_reg_wr,
  input  logic [7:0] fti_reg_addr,
  output logic [7:0] fto_reg_addr,
  input  logic [31:0] fti_reg_wdata,
  output logic [31:0] fto_reg_wdata,

  // feedthrough of the outer partition, from it
  input  logic fto_buf_valid,
  output logic fti_buf_valid,
  input  logic [1:0] fto_buf_op,
  output logic [1:0] fti_buf_op,
  input  logic fto_buf_port,
  output logic fti_buf_port,
  input  logic [5:0] fto_buf_page,
  output logic [5:0] fti_buf_page,
  input  logic [4:0] fto_buf_addr,
  output logic [4:0] fti_buf_addr,
  input  logic [7:0] fto_buf_mask,
  output logic [7:0] fti_buf_mask,
  input  logic [63:0] fto_buf_data,
  output logic [63:0] fti_buf_data,
  input  logic [1:0] fto_page_req,
  output logic [1:0] fti_page_req,
  input  logic fto_dbru_valid,
  output logic fti_dbru_valid,
  input  logic fto_dbru_port,
  output logic fti_dbru_port,
  input  logic [13:0] fto_dbru_alloc_id,
  output logic [13:0] fti_dbru_alloc_id,
  input  logic [23:0] fto_dbru_report,
  output logic [23:0] fti_dbru_report,
  input  logic fto_stop_ack,
  output logic fti_stop_ack,
  input  logic fto_reg_ack,
  output logic fti_reg_ack,
  input  logic [31:0] fto_reg_rdata,
  output logic [31:0] fti_reg_rdata
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic pclk_rst_n;
  logic rx_clk_rst_n;
  logic count_rst_n;

  assign core_reset_n = rst_n && !(soft_rst && !test_mode);

  usrx_rst_sync u_rst_pclk (
    .clk(pclk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  usrx_rst_sync u_rst_rx (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_clk_rst_n)
  );

  // rst_n on rx_clk, for the FIFOs' counts of lost bursts alone
  usrx_rst_sync u_rst_count (
    .clk(rx_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(count_rst_n)
  );

  // cross-domain clears, held off in test mode
  logic rx_alive;
  logic rx_down;
  logic [1:0] core_alive;
  logic core_down;

  usrx_sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_rx_down (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(rx_rst_n),
    .q(rx_alive)
  );

  assign rx_down = !rx_alive && !test_mode;

  usrx_sync2 #(
    .WIDTH(2),
    .RESET_VALUE(2'b10)
  ) u_sync_core_down (
    .clk(rx_clk),
    .rst_n(rx_clk_rst_n),
    .d({rst_n, soft_rst}),
    .q(core_alive)
  );

  assign core_down = (!core_alive[1] || core_alive[0]) && !test_mode;

  // port front ends
  logic fe0_valid;
  logic [63:0] fe0_data;
  logic fe0_first;
  logic fe0_last;
  logic fe1_valid;
  logic [63:0] fe1_data;
  logic fe1_first;
  logic fe1_last;

  usrx_frontend u_fe0 (
    .clk(rx_clk),
    .rst_n(rx_clk_rst_n),
    .clear(core_down),
    .serdes_word(serdes_word_0),
    .serdes_strobe(serdes_strobe_0),
    .fe_valid(fe0_valid),
    .fe_data(fe0_data),
    .fe_first(fe0_first),
    .fe_last(fe0_last)
  );

  usrx_frontend u_fe1 (
    .clk(rx_clk),
    .rst_n(rx_clk_rst_n),
    .clear(core_down),
    .serdes_word(serdes_word_1),
    .serdes_strobe(serdes_strobe_1),
    .fe_valid(fe1_valid),
    .fe_data(fe1_data),
    .fe_first(fe1_first),
    .fe_last(fe1_last)
  );

  // receive FIFOs
  logic [1:0] fifo_valid;
  logic [65:0] fifo_data0;
  logic [65:0] fifo_data1;
  logic [1:0] fifo_pop;
  logic [1:0] fifo_overflow;

  usrx_rx_fifo u_fifo0 (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_clk_rst_n),
    .wr_clear(core_down),
    .wr_valid(fe0_valid),
    .wr_data({fe0_first, fe0_last, fe0_data}),
    .count_rst_n(count_rst_n),
    .rd_clk(pclk),
    .rd_rst_n(pclk_rst_n),
    .rd_clear(rx_down),
    .rd_valid(fifo_valid[0]),
    .rd_data(fifo_data0),
    .rd_pop(fifo_pop[0]),
    .rd_overflow(fifo_overflow[0])
  );

  usrx_rx_fifo u_fifo1 (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_clk_rst_n),
    .wr_clear(core_down),
    .wr_valid(fe1_valid),
    .wr_data({fe1_first, fe1_last, fe1_data}),
    .count_rst_n(count_rst_n),
    .rd_clk(pclk),
    .rd_rst_n(pclk_rst_n),
    .rd_clear(rx_down),
    .rd_valid(fifo_valid[1]),
    .rd_data(fifo_data1),
    .rd_pop(fifo_pop[1]),
    .rd_overflow(fifo_overflow[1])
  );

  // scheduler
  logic gq_valid;
  logic [63:0] gq_data;
  logic [14:0] up_time_reg;
  logic [15:0] burst_idle_timeout;
  logic sd_valid;
  logic sd_ready;
  logic sd_port;
  logic [63:0] sd_data;
  logic sd_cw_first;
  logic sd_cw_last;
  logic sd_burst_first;
  logic sd_burst_last;
  logic sd_trunc;
  logic bi_valid;
  logic bi_port;
  logic [13:0] bi_alloc_id;
  logic [9:0] bi_onu_id;
  logic bi_dbru;
  logic [7:0] bi_ncw;
  logic sched_idle;
  logic [31:0] sched_ev_port0;
  logic [31:0] sched_ev_port1;

  usrx_scheduler u_sched (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .rx_down(rx_down),
    .up_time(up_time_reg),
    .burst_idle_timeout(burst_idle_timeout),
    .gq_valid(gq_valid),
    .gq_data(gq_data),
    .fifo_valid(fifo_valid),
    .fifo_data0(fifo_data0),
    .fifo_data1(fifo_data1),
    .fifo_pop(fifo_pop),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_port(sd_port),
    .sd_data(sd_data),
    .sd_cw_first(sd_cw_first),
    .sd_cw_last(sd_cw_last),
    .sd_burst_first(sd_burst_first),
    .sd_burst_last(sd_burst_last),
    .sd_trunc(sd_trunc),
    .bi_valid(bi_valid),
    .bi_port(bi_port),
    .bi_alloc_id(bi_alloc_id),
    .bi_onu_id(bi_onu_id),
    .bi_dbru(bi_dbru),
    .bi_ncw(bi_ncw),
    .sched_idle(sched_idle),
    .ev_port0(sched_ev_port0),
    .ev_port1(sched_ev_port1)
  );

  // RS decoder
  logic dw_valid;
  logic dw_port;
  logic [63:0] dw_data;
  logic [4:0] dw_index;
  logic dw_burst_first;
  logic dw_burst_last;
  logic dw_trunc;
  logic cs_valid;
  logic cs_port;
  logic cs_uncorrectable;
  logic [3:0] cs_nerr;
  logic nx_valid;
  logic nx_port;
  logic dec_idle;
  logic [31:0] dec_ev_port0;
  logic [31:0] dec_ev_port1;

  usrx_rs_decoder #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) u_dec (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_port(sd_port),
    .sd_data(sd_data),
    .sd_cw_first(sd_cw_first),
    .sd_cw_last(sd_cw_last),
    .sd_burst_first(sd_burst_first),
    .sd_burst_last(sd_burst_last),
    .sd_trunc(sd_trunc),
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
    .dec_idle(dec_idle),
    .ev_port0(dec_ev_port0),
    .ev_port1(dec_ev_port1)
  );

  // XGTC parser
  logic us_tick;
  logic [15:0] reasm_timeout;
  logic [1:0] pg_avail;
  logic [5:0] pg_num0;
  logic [5:0] pg_num1;
  logic [1:0] pg_take;
  logic pm_valid;
  logic [1:0] pm_op;
  logic pm_port;
  logic [5:0] pm_page;
  logic [4:0] pm_addr;
  logic [7:0] pm_mask;
  logic [63:0] pm_data;
  logic pd_valid;
  logic pd_port;
  logic [13:0] pd_alloc_id;
  logic [23:0] pd_report;
  logic parser_idle;
  logic [1:0] held_any;
  logic [31:0] parser_ev_port0;
  logic [31:0] parser_ev_port1;

  usrx_parser u_parser (
    .clk(pclk),
    .rst_n(pclk_rst_n),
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
    .bi_valid(bi_valid),
    .bi_port(bi_port),
    .bi_alloc_id(bi_alloc_id),
    .bi_onu_id(bi_onu_id),
    .bi_dbru(bi_dbru),
    .bi_ncw(bi_ncw),
    .rx_down(rx_down),
    .us_tick(us_tick),
    .reasm_timeout(reasm_timeout),
    .pg_avail(pg_avail),
    .pg_num0(pg_num0),
    .pg_num1(pg_num1),
    .pg_take(pg_take),
    .pm_valid(pm_valid),
    .pm_op(pm_op),
    .pm_port(pm_port),
    .pm_page(pm_page),
    .pm_addr(pm_addr),
    .pm_mask(pm_mask),
    .pm_data(pm_data),
    .pd_valid(pd_valid),
    .pd_port(pd_port),
    .pd_alloc_id(pd_alloc_id),
    .pd_report(pd_report),
    .parser_idle(parser_idle),
    .held_any(held_any),
    .ev_port0(parser_ev_port0),
    .ev_port1(parser_ev_port1)
  );

  // events of every unit
  logic [31:0] fifo_ev_port0;
  logic [31:0] fifo_ev_port1;
  logic [31:0] ev_port0;
  logic [31:0] ev_port1;

  assign fifo_ev_port0 = 32'(fifo_overflow[0]) << usrx_pkg::EV_FIFO_OVERFLOW;
  assign fifo_ev_port1 = 32'(fifo_overflow[1]) << usrx_pkg::EV_FIFO_OVERFLOW;
  assign ev_port0 = sched_ev_port0 | dec_ev_port0 | parser_ev_port0 | fifo_ev_port0;
  assign ev_port1 = sched_ev_port1 | dec_ev_port1 | parser_ev_port1 | fifo_ev_port1;

  // interface to the top
  usrx_part_if #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) u_if (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .up_time(up_time),
    .page_valid(page_valid),
    .page_port(page_port),
    .page_num(page_num),
    .stop_req(stop_req),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .buf_valid(buf_valid),
    .buf_op(buf_op),
    .buf_port(buf_port),
    .buf_page(buf_page),
    .buf_addr(buf_addr),
    .buf_mask(buf_mask),
    .buf_data(buf_data),
    .page_req(page_req),
    .dbru_valid(dbru_valid),
    .dbru_port(dbru_port),
    .dbru_alloc_id(dbru_alloc_id),
    .dbru_report(dbru_report),
    .stop_ack(stop_ack),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .gq_valid(gq_valid),
    .gq_data(gq_data),
    .up_time_reg(up_time_reg),
    .burst_idle_timeout(burst_idle_timeout),
    .sched_idle(sched_idle),
    .cs_valid(cs_valid),
    .cs_port(cs_port),
    .cs_uncorrectable(cs_uncorrectable),
    .cs_nerr(cs_nerr),
    .dec_idle(dec_idle),
    .pg_avail(pg_avail),
    .pg_num0(pg_num0),
    .pg_num1(pg_num1),
    .pg_take(pg_take),
    .pm_valid(pm_valid),
    .pm_op(pm_op),
    .pm_port(pm_port),
    .pm_page(pm_page),
    .pm_addr(pm_addr),
    .pm_mask(pm_mask),
    .pm_data(pm_data),
    .pd_valid(pd_valid),
    .pd_port(pd_port),
    .pd_alloc_id(pd_alloc_id),
    .pd_report(pd_report),
    .parser_idle(parser_idle),
    .held_any(held_any),
    .us_tick(us_tick),
    .reasm_timeout(reasm_timeout),
    .ev_port0(ev_port0),
    .ev_port1(ev_port1),
    .rx_down(rx_down)
  );

  // feedthrough of the outer partition
  usrx_feedthrough u_ft (
    .fti_soft_rst(fti_soft_rst),
    .fto_soft_rst(fto_soft_rst),
    .fti_grant_valid(fti_grant_valid),
    .fto_grant_valid(fto_grant_valid),
    .fti_grant_data(fti_grant_data),
    .fto_grant_data(fto_grant_data),
    .fti_up_time(fti_up_time),
    .fto_up_time(fto_up_time),
    .fti_page_valid(fti_page_valid),
    .fto_page_valid(fto_page_valid),
    .fti_page_port(fti_page_port),
    .fto_page_port(fto_page_port),
    .fti_page_num(fti_page_num),
    .fto_page_num(fto_page_num),
    .fti_stop_req(fti_stop_req),
    .fto_stop_req(fto_stop_req),
    .fti_reg_req(fti_reg_req),
    .fto_reg_req(fto_reg_req),
    .fti_reg_wr(fti_reg_wr),
    .fto_reg_wr(fto_reg_wr),
    .fti_reg_addr(fti_reg_addr),
    .fto_reg_addr(fto_reg_addr),
    .fti_reg_wdata(fti_reg_wdata),
    .fto_reg_wdata(fto_reg_wdata),
    .fto_buf_valid(fto_buf_valid),
    .fti_buf_valid(fti_buf_valid),
    .fto_buf_op(fto_buf_op),
    .fti_buf_op(fti_buf_op),
    .fto_buf_port(fto_buf_port),
    .fti_buf_port(fti_buf_port),
    .fto_buf_page(fto_buf_page),
    .fti_buf_page(fti_buf_page),
    .fto_buf_addr(fto_buf_addr),
    .fti_buf_addr(fti_buf_addr),
    .fto_buf_mask(fto_buf_mask),
    .fti_buf_mask(fti_buf_mask),
    .fto_buf_data(fto_buf_data),
    .fti_buf_data(fti_buf_data),
    .fto_page_req(fto_page_req),
    .fti_page_req(fti_page_req),
    .fto_dbru_valid(fto_dbru_valid),
    .fti_dbru_valid(fti_dbru_valid),
    .fto_dbru_port(fto_dbru_port),
    .fti_dbru_port(fti_dbru_port),
    .fto_dbru_alloc_id(fto_dbru_alloc_id),
    .fti_dbru_alloc_id(fti_dbru_alloc_id),
    .fto_dbru_report(fto_dbru_report),
    .fti_dbru_report(fti_dbru_report),
    .fto_stop_ack(fto_stop_ack),
    .fti_stop_ack(fti_stop_ack),
    .fto_reg_ack(fto_reg_ack),
    .fti_reg_ack(fti_reg_ack),
    .fto_reg_rdata(fto_reg_rdata),
    .fti_reg_rdata(fti_reg_rdata)
  );

endmodule
