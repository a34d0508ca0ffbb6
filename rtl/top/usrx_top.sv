// Eight-port XG-PON1 upstream receiver: four partitions, burst buffer, control
module usrx_top (
  // clocks, resets, test
  input  logic core_clk,
  input  logic reg_clk,
  input  logic rx_clk0,
  input  logic rx_clk1,
  input  logic rx_clk2,
  input  logic rx_clk3,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic [3:0] rx_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // south edge, SerDes lanes
  input  logic [31:0] serdes_word_0,
  input  logic serdes_strobe_0,
  input  logic [31:0] serdes_word_1,
  input  logic serdes_strobe_1,
  input  logic [31:0] serdes_word_2,
  input  logic serdes_strobe_2,
  input  logic [31:0] serdes_word_3,
  input  logic serdes_strobe_3,
  input  logic [31:0] serdes_word_4,
  input  logic serdes_strobe_4,
  input  logic [31:0] serdes_word_5,
  input  logic serdes_strobe_5,
  input  logic [31:0] serdes_word_6,
  input  logic serdes_strobe_6,
  input  logic [31:0] serdes_word_7,
  input  logic serdes_strobe_7,

  // north edge, grants and frame marks
  input  logic grant_valid,
  input  logic [63:0] grant_data,
  output logic grant_ready,

  // north edge, DBRu reports
  output logic dbru_valid,
  output logic [2:0] dbru_port,
  output logic [13:0] dbru_alloc_id,
  output logic [23:0] dbru_report,
  input  logic dbru_ready,

  // north edge, frame stream
  output logic frame_valid,
  output logic [255:0] frame_data,
  output logic [15:0] frame_xgem_id,
  output logic [2:0] frame_port,
  output logic frame_sof,
  output logic frame_eof,
  output logic [5:0] frame_bytes,
  input  logic frame_ready,

  // west edge, register port
  input  logic cpu_req,
  input  logic cpu_wr,
  input  logic [15:0] cpu_addr,
  input  logic [31:0] cpu_wdata,
  output logic cpu_ack,
  output logic [31:0] cpu_rdata
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // nets towards the partitions
  logic [3:0] to_soft_rst;
  logic [3:0] to_grant_valid;
  logic [63:0] to_grant_data;
  logic [3:0][14:0] to_up_time;
  logic [3:0] to_page_valid;
  logic [3:0] to_page_port;
  logic [3:0][5:0] to_page_num;
  logic [3:0] to_stop_req;
  logic [3:0] to_reg_req;
  logic to_reg_wr;
  logic [7:0] to_reg_addr;
  logic [31:0] to_reg_wdata;

  // nets from the partitions
  logic [3:0] from_buf_valid;
  logic [3:0][1:0] from_buf_op;
  logic [3:0] from_buf_port;
  logic [3:0][5:0] from_buf_page;
  logic [3:0][4:0] from_buf_addr;
  logic [3:0][7:0] from_buf_mask;
  logic [3:0][63:0] from_buf_data;
  logic [3:0][1:0] from_page_req;
  logic [3:0] from_dbru_valid;
  logic [3:0] from_dbru_port;
  logic [3:0][13:0] from_dbru_alloc_id;
  logic [3:0][23:0] from_dbru_report;
  logic [3:0] from_stop_ack;
  logic [3:0] from_reg_ack;
  logic [3:0][31:0] from_reg_rdata;

  // partition outputs after the top's input registers
  logic [3:0] in_buf_valid;
  logic [3:0][1:0] in_buf_op;
  logic [3:0] in_buf_port;
  logic [3:0][5:0] in_buf_page;
  logic [3:0][4:0] in_buf_addr;
  logic [3:0][7:0] in_buf_mask;
  logic [3:0][63:0] in_buf_data;
  logic [3:0][1:0] in_page_req;
  logic [3:0] in_dbru_valid;
  logic [3:0] in_dbru_port;
  logic [3:0][13:0] in_dbru_alloc_id;
  logic [3:0][23:0] in_dbru_report;
  logic [3:0] in_stop_ack;
  logic [3:0] in_reg_ack;
  logic [3:0][31:0] in_reg_rdata;

  // stop-gated partition clocks
  logic pclk0;
  logic pclk1;
  logic pclk2;
  logic pclk3;

  // partition 0 reaches the top through partition 1
  logic ft0_soft_rst;
  logic ft0_grant_valid;
  logic [63:0] ft0_grant_data;
  logic [14:0] ft0_up_time;
  logic ft0_page_valid;
  logic ft0_page_port;
  logic [5:0] ft0_page_num;
  logic ft0_stop_req;
  logic ft0_reg_req;
  logic ft0_reg_wr;
  logic [7:0] ft0_reg_addr;
  logic [31:0] ft0_reg_wdata;
  logic ft0_buf_valid;
  logic [1:0] ft0_buf_op;
  logic ft0_buf_port;
  logic [5:0] ft0_buf_page;
  logic [4:0] ft0_buf_addr;
  logic [7:0] ft0_buf_mask;
  logic [63:0] ft0_buf_data;
  logic [1:0] ft0_page_req;
  logic ft0_dbru_valid;
  logic ft0_dbru_port;
  logic [13:0] ft0_dbru_alloc_id;
  logic [23:0] ft0_dbru_report;
  logic ft0_stop_ack;
  logic ft0_reg_ack;
  logic [31:0] ft0_reg_rdata;

  // partition 3 reaches the top through partition 2
  logic ft3_soft_rst;
  logic ft3_grant_valid;
  logic [63:0] ft3_grant_data;
  logic [14:0] ft3_up_time;
  logic ft3_page_valid;
  logic ft3_page_port;
  logic [5:0] ft3_page_num;
  logic ft3_stop_req;
  logic ft3_reg_req;
  logic ft3_reg_wr;
  logic [7:0] ft3_reg_addr;
  logic [31:0] ft3_reg_wdata;
  logic ft3_buf_valid;
  logic [1:0] ft3_buf_op;
  logic ft3_buf_port;
  logic [5:0] ft3_buf_page;
  logic [4:0] ft3_buf_addr;
  logic [7:0] ft3_buf_mask;
  logic [63:0] ft3_buf_data;
  logic [1:0] ft3_page_req;
  logic ft3_dbru_valid;
  logic ft3_dbru_port;
  logic [13:0] ft3_dbru_alloc_id;
  logic [23:0] ft3_dbru_report;
  logic ft3_stop_ack;
  logic ft3_reg_ack;
  logic [31:0] ft3_reg_rdata;
  // partitions
  usrx_part u_part0 (
    .pclk(pclk0),
    .rx_clk(rx_clk0),
    .rst_n(rst_n),
    .soft_rst(ft0_soft_rst),
    .rx_rst_n(rx_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .serdes_word_0(serdes_word_0),
    .serdes_strobe_0(serdes_strobe_0),
    .serdes_word_1(serdes_word_1),
    .serdes_strobe_1(serdes_strobe_1),
    .grant_valid(ft0_grant_valid),
    .grant_data(ft0_grant_data),
    .up_time(ft0_up_time),
    .page_valid(ft0_page_valid),
    .page_port(ft0_page_port),
    .page_num(ft0_page_num),
    .stop_req(ft0_stop_req),
    .reg_req(ft0_reg_req),
    .reg_wr(ft0_reg_wr),
    .reg_addr(ft0_reg_addr),
    .reg_wdata(ft0_reg_wdata),
    .buf_valid(ft0_buf_valid),
    .buf_op(ft0_buf_op),
    .buf_port(ft0_buf_port),
    .buf_page(ft0_buf_page),
    .buf_addr(ft0_buf_addr),
    .buf_mask(ft0_buf_mask),
    .buf_data(ft0_buf_data),
    .page_req(ft0_page_req),
    .dbru_valid(ft0_dbru_valid),
    .dbru_port(ft0_dbru_port),
    .dbru_alloc_id(ft0_dbru_alloc_id),
    .dbru_report(ft0_dbru_report),
    .stop_ack(ft0_stop_ack),
    .reg_ack(ft0_reg_ack),
    .reg_rdata(ft0_reg_rdata),
    .fti_soft_rst('0),
    .fto_soft_rst(),
    .fti_grant_valid('0),
    .fto_grant_valid(),
    .fti_grant_data('0),
    .fto_grant_data(),
    .fti_up_time('0),
    .fto_up_time(),
    .fti_page_valid('0),
    .fto_page_valid(),
    .fti_page_port('0),
    .fto_page_port(),
    .fti_page_num('0),
    .fto_page_num(),
    .fti_stop_req('0),
    .fto_stop_req(),
    .fti_reg_req('0),
    .fto_reg_req(),
    .fti_reg_wr('0),
    .fto_reg_wr(),
    .fti_reg_addr('0),
    .fto_reg_addr(),
    .fti_reg_wdata('0),
    .fto_reg_wdata(),
    .fto_buf_valid('0),
    .fti_buf_valid(),
    .fto_buf_op('0),
    .fti_buf_op(),
    .fto_buf_port('0),
    .fti_buf_port(),
    .fto_buf_page('0),
    .fti_buf_page(),
    .fto_buf_addr('0),
    .fti_buf_addr(),
    .fto_buf_mask('0),
    .fti_buf_mask(),
    .fto_buf_data('0),
    .fti_buf_data(),
    .fto_page_req('0),
    .fti_page_req(),
    .fto_dbru_valid('0),
    .fti_dbru_valid(),
    .fto_dbru_port('0),
    .fti_dbru_port(),
    .fto_dbru_alloc_id('0),
    .fti_dbru_alloc_id(),
    .fto_dbru_report('0),
    .fti_dbru_report(),
    .fto_stop_ack('0),
    .fti_stop_ack(),
    .fto_reg_ack('0),
    .fti_reg_ack(),
    .fto_reg_rdata('0),
    .fti_reg_rdata()
  );

  usrx_part u_part1 (
    .pclk(pclk1),
    .rx_clk(rx_clk1),
    .rst_n(rst_n),
    .soft_rst(to_soft_rst[1]),
    .rx_rst_n(rx_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .serdes_word_0(serdes_word_2),
    .serdes_strobe_0(serdes_strobe_2),
    .serdes_word_1(serdes_word_3),
    .serdes_strobe_1(serdes_strobe_3),
    .grant_valid(to_grant_valid[1]),
    .grant_data(to_grant_data),
    .up_time(to_up_time[1]),
    .page_valid(to_page_valid[1]),
    .page_port(to_page_port[1]),
    .page_num(to_page_num[1]),
    .stop_req(to_stop_req[1]),
    .reg_req(to_reg_req[1]),
    .reg_wr(to_reg_wr),
    .reg_addr(to_reg_addr),
    .reg_wdata(to_reg_wdata),
    .buf_valid(from_buf_valid[1]),
    .buf_op(from_buf_op[1]),
    .buf_port(from_buf_port[1]),
    .buf_page(from_buf_page[1]),
    .buf_addr(from_buf_addr[1]),
    .buf_mask(from_buf_mask[1]),
    .buf_data(from_buf_data[1]),
    .page_req(from_page_req[1]),
    .dbru_valid(from_dbru_valid[1]),
    .dbru_port(from_dbru_port[1]),
    .dbru_alloc_id(from_dbru_alloc_id[1]),
    .dbru_report(from_dbru_report[1]),
    .stop_ack(from_stop_ack[1]),
    .reg_ack(from_reg_ack[1]),
    .reg_rdata(from_reg_rdata[1]),
    .fti_soft_rst(to_soft_rst[0]),
    .fto_soft_rst(ft0_soft_rst),
    .fti_grant_valid(to_grant_valid[0]),
    .fto_grant_valid(ft0_grant_valid),
    .fti_grant_data(to_grant_data),
    .fto_grant_data(ft0_grant_data),
    .fti_up_time(to_up_time[0]),
    .fto_up_time(ft0_up_time),
    .fti_page_valid(to_page_valid[0]),
    .fto_page_valid(ft0_page_valid),
    .fti_page_port(to_page_port[0]),
    .fto_page_port(ft0_page_port),
    .fti_page_num(to_page_num[0]),
    .fto_page_num(ft0_page_num),
    .fti_stop_req(to_stop_req[0]),
    .fto_stop_req(ft0_stop_req),
    .fti_reg_req(to_reg_req[0]),
    .fto_reg_req(ft0_reg_req),
    .fti_reg_wr(to_reg_wr),
    .fto_reg_wr(ft0_reg_wr),
    .fti_reg_addr(to_reg_addr),
    .fto_reg_addr(ft0_reg_addr),
    .fti_reg_wdata(to_reg_wdata),
    .fto_reg_wdata(ft0_reg_wdata),
    .fto_buf_valid(ft0_buf_valid),
    .fti_buf_valid(from_buf_valid[0]),
    .fto_buf_op(ft0_buf_op),
    .fti_buf_op(from_buf_op[0]),
    .fto_buf_port(ft0_buf_port),
    .fti_buf_port(from_buf_port[0]),
    .fto_buf_page(ft0_buf_page),
    .fti_buf_page(from_buf_page[0]),
    .fto_buf_addr(ft0_buf_addr),
    .fti_buf_addr(from_buf_addr[0]),
    .fto_buf_mask(ft0_buf_mask),
    .fti_buf_mask(from_buf_mask[0]),
    .fto_buf_data(ft0_buf_data),
    .fti_buf_data(from_buf_data[0]),
    .fto_page_req(ft0_page_req),
    .fti_page_req(from_page_req[0]),
    .fto_dbru_valid(ft0_dbru_valid),
    .fti_dbru_valid(from_dbru_valid[0]),
    .fto_dbru_port(ft0_dbru_port),
    .fti_dbru_port(from_dbru_port[0]),
    .fto_dbru_alloc_id(ft0_dbru_alloc_id),
    .fti_dbru_alloc_id(from_dbru_alloc_id[0]),
    .fto_dbru_report(ft0_dbru_report),
    .fti_dbru_report(from_dbru_report[0]),
    .fto_stop_ack(ft0_stop_ack),
    .fti_stop_ack(from_stop_ack[0]),
    .fto_reg_ack(ft0_reg_ack),
    .fti_reg_ack(from_reg_ack[0]),
    .fto_reg_rdata(ft0_reg_rdata),
    .fti_reg_rdata(from_reg_rdata[0])
  );

  usrx_part u_part2 (
    .pclk(pclk2),
    .rx_clk(rx_clk2),
    .rst_n(rst_n),
    .soft_rst(to_soft_rst[2]),
    .rx_rst_n(rx_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(),
    .serdes_word_0(serdes_word_4),
    .serdes_strobe_0(serdes_strobe_4),
    .serdes_word_1(serdes_word_5),
    .serdes_strobe_1(serdes_strobe_5),
    .grant_valid(to_grant_valid[2]),
    .grant_data(to_grant_data),
    .up_time(to_up_time[2]),
    .page_valid(to_page_valid[2]),
    .page_port(to_page_port[2]),
    .page_num(to_page_num[2]),
    .stop_req(to_stop_req[2]),
    .reg_req(to_reg_req[2]),
    .reg_wr(to_reg_wr),
    .reg_addr(to_reg_addr),
    .reg_wdata(to_reg_wdata),
    .buf_valid(from_buf_valid[2]),
    .buf_op(from_buf_op[2]),
    .buf_port(from_buf_port[2]),
    .buf_page(from_buf_page[2]),
    .buf_addr(from_buf_addr[2]),
    .buf_mask(from_buf_mask[2]),
    .buf_data(from_buf_data[2]),
    .page_req(from_page_req[2]),
    .dbru_valid(from_dbru_valid[2]),
    .dbru_port(from_dbru_port[2]),
    .dbru_alloc_id(from_dbru_alloc_id[2]),
    .dbru_report(from_dbru_report[2]),
    .stop_ack(from_stop_ack[2]),
    .reg_ack(from_reg_ack[2]),
    .reg_rdata(from_reg_rdata[2]),
    .fti_soft_rst(to_soft_rst[3]),
    .fto_soft_rst(ft3_soft_rst),
    .fti_grant_valid(to_grant_valid[3]),
    .fto_grant_valid(ft3_grant_valid),
    .fti_grant_data(to_grant_data),
    .fto_grant_data(ft3_grant_data),
    .fti_up_time(to_up_time[3]),
    .fto_up_time(ft3_up_time),
    .fti_page_valid(to_page_valid[3]),
    .fto_page_valid(ft3_page_valid),
    .fti_page_port(to_page_port[3]),
    .fto_page_port(ft3_page_port),
    .fti_page_num(to_page_num[3]),
    .fto_page_num(ft3_page_num),
    .fti_stop_req(to_stop_req[3]),
    .fto_stop_req(ft3_stop_req),
    .fti_reg_req(to_reg_req[3]),
    .fto_reg_req(ft3_reg_req),
    .fti_reg_wr(to_reg_wr),
    .fto_reg_wr(ft3_reg_wr),
    .fti_reg_addr(to_reg_addr),
    .fto_reg_addr(ft3_reg_addr),
    .fti_reg_wdata(to_reg_wdata),
    .fto_reg_wdata(ft3_reg_wdata),
    .fto_buf_valid(ft3_buf_valid),
    .fti_buf_valid(from_buf_valid[3]),
    .fto_buf_op(ft3_buf_op),
    .fti_buf_op(from_buf_op[3]),
    .fto_buf_port(ft3_buf_port),
    .fti_buf_port(from_buf_port[3]),
    .fto_buf_page(ft3_buf_page),
    .fti_buf_page(from_buf_page[3]),
    .fto_buf_addr(ft3_buf_addr),
    .fti_buf_addr(from_buf_addr[3]),
    .fto_buf_mask(ft3_buf_mask),
    .fti_buf_mask(from_buf_mask[3]),
    .fto_buf_data(ft3_buf_data),
    .fti_buf_data(from_buf_data[3]),
    .fto_page_req(ft3_page_req),
    .fti_page_req(from_page_req[3]),
    .fto_dbru_valid(ft3_dbru_valid),
    .fti_dbru_valid(from_dbru_valid[3]),
    .fto_dbru_port(ft3_dbru_port),
    .fti_dbru_port(from_dbru_port[3]),
    .fto_dbru_alloc_id(ft3_dbru_alloc_id),
    .fti_dbru_alloc_id(from_dbru_alloc_id[3]),
    .fto_dbru_report(ft3_dbru_report),
    .fti_dbru_report(from_dbru_report[3]),
    .fto_stop_ack(ft3_stop_ack),
    .fti_stop_ack(from_stop_ack[3]),
    .fto_reg_ack(ft3_reg_ack),
    .fti_reg_ack(from_reg_ack[3]),
    .fto_reg_rdata(ft3_reg_rdata),
    .fti_reg_rdata(from_reg_rdata[3])
  );

  usrx_part u_part3 (
    .pclk(pclk3),
    .rx_clk(rx_clk3),
    .rst_n(rst_n),
    .soft_rst(ft3_soft_rst),
    .rx_rst_n(rx_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(),
    .serdes_word_0(serdes_word_6),
    .serdes_strobe_0(serdes_strobe_6),
    .serdes_word_1(serdes_word_7),
    .serdes_strobe_1(serdes_strobe_7),
    .grant_valid(ft3_grant_valid),
    .grant_data(ft3_grant_data),
    .up_time(ft3_up_time),
    .page_valid(ft3_page_valid),
    .page_port(ft3_page_port),
    .page_num(ft3_page_num),
    .stop_req(ft3_stop_req),
    .reg_req(ft3_reg_req),
    .reg_wr(ft3_reg_wr),
    .reg_addr(ft3_reg_addr),
    .reg_wdata(ft3_reg_wdata),
    .buf_valid(ft3_buf_valid),
    .buf_op(ft3_buf_op),
    .buf_port(ft3_buf_port),
    .buf_page(ft3_buf_page),
    .buf_addr(ft3_buf_addr),
    .buf_mask(ft3_buf_mask),
    .buf_data(ft3_buf_data),
    .page_req(ft3_page_req),
    .dbru_valid(ft3_dbru_valid),
    .dbru_port(ft3_dbru_port),
    .dbru_alloc_id(ft3_dbru_alloc_id),
    .dbru_report(ft3_dbru_report),
    .stop_ack(ft3_stop_ack),
    .reg_ack(ft3_reg_ack),
    .reg_rdata(ft3_reg_rdata),
    .fti_soft_rst('0),
    .fto_soft_rst(),
    .fti_grant_valid('0),
    .fto_grant_valid(),
    .fti_grant_data('0),
    .fto_grant_data(),
    .fti_up_time('0),
    .fto_up_time(),
    .fti_page_valid('0),
    .fto_page_valid(),
    .fti_page_port('0),
    .fto_page_port(),
    .fti_page_num('0),
    .fto_page_num(),
    .fti_stop_req('0),
    .fto_stop_req(),
    .fti_reg_req('0),
    .fto_reg_req(),
    .fti_reg_wr('0),
    .fto_reg_wr(),
    .fti_reg_addr('0),
    .fto_reg_addr(),
    .fti_reg_wdata('0),
    .fto_reg_wdata(),
    .fto_buf_valid('0),
    .fti_buf_valid(),
    .fto_buf_op('0),
    .fti_buf_op(),
    .fto_buf_port('0),
    .fti_buf_port(),
    .fto_buf_page('0),
    .fti_buf_page(),
    .fto_buf_addr('0),
    .fti_buf_addr(),
    .fto_buf_mask('0),
    .fti_buf_mask(),
    .fto_buf_data('0),
    .fti_buf_data(),
    .fto_page_req('0),
    .fti_page_req(),
    .fto_dbru_valid('0),
    .fti_dbru_valid(),
    .fto_dbru_port('0),
    .fti_dbru_port(),
    .fto_dbru_alloc_id('0),
    .fti_dbru_alloc_id(),
    .fto_dbru_report('0),
    .fti_dbru_report(),
    .fto_stop_ack('0),
    .fti_stop_ack(),
    .fto_reg_ack('0),
    .fti_reg_ack(),
    .fto_reg_rdata('0),
    .fti_reg_rdata()
  );

  // clocks and resets
  logic core_rst_n;
  logic reg_rst_n_sync;
  logic [3:0] pair_down;
  logic [3:0] soft_reset;
  logic [3:0] stop_enable;
  logic [3:0] wake;
  logic [3:0] grant_wake;
  logic [3:0] reg_wake;
  logic [3:0] part_quiet;
  logic [3:0] scan_req;
  logic [3:0] scan_done;
  logic [3:0] part_mask;
  logic [3:0] part_hold;
  logic [3:0] part_ready;
  logic [3:0] clock_on;

  assign wake = grant_wake | reg_wake;

  usrx_clk_rst u_clkrst (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .rx_rst_n(rx_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .reg_rst_n_sync(reg_rst_n_sync),
    .pair_down(pair_down),
    .pclk0(pclk0),
    .pclk1(pclk1),
    .pclk2(pclk2),
    .pclk3(pclk3),
    .soft_reset(soft_reset),
    .stop_enable(stop_enable),
    .wake(wake),
    .stop_ack(in_stop_ack),
    .part_quiet(part_quiet),
    .scan_done(scan_done),
    .stop_req(to_stop_req),
    .soft_rst(to_soft_rst),
    .part_mask(part_mask),
    .part_hold(part_hold),
    .part_ready(part_ready),
    .scan_req(scan_req),
    .clock_on(clock_on)
  );

  // Every partition output is registered here first. From the mask before a soft reset until the
  // reset is released, these registers take zeros, so that nothing half-cleared by the reset reaches
  // the buffer. The partition's own reset holds its outputs at zero while it comes out of reset, so
  // page requests are taken again from the release on and wait until the partition is ready. A pulse
  // counts only if pclk had an edge to launch it, because a stopped partition holds its outputs.
  logic [3:0] clock_ran;
  logic [3:0] take;

  assign take = ~part_hold & clock_ran;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_ran <= '1;
      in_buf_valid <= '0;
      in_page_req <= '0;
      in_dbru_valid <= '0;
      in_stop_ack <= '0;
      in_reg_ack <= '0;
    end else begin
      clock_ran <= clock_on;
      in_buf_valid <= from_buf_valid & take;
      in_dbru_valid <= from_dbru_valid & take;
      in_stop_ack <= from_stop_ack & ~part_mask;
      in_reg_ack <= from_reg_ack & take;
      for (int i = 0; i < 4; i++) begin
        in_page_req[i] <= from_page_req[i] & {2{take[i]}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    in_buf_op <= from_buf_op;
    in_buf_port <= from_buf_port;
    in_buf_page <= from_buf_page;
    in_buf_addr <= from_buf_addr;
    in_buf_mask <= from_buf_mask;
    in_buf_data <= from_buf_data;
    in_dbru_port <= from_dbru_port;
    in_dbru_alloc_id <= from_dbru_alloc_id;
    in_dbru_report <= from_dbru_report;
    in_reg_rdata <= from_reg_rdata;
  end

  // burst buffer and streamer
  logic [5:0] page_quota;
  logic [1:0] oq_valid;
  logic [1:0][34:0] oq_desc;
  logic [1:0] oq_pop;
  logic [5:0] next_rd_page;
  logic [1:0][5:0] next_rd_data;
  logic [7:0] rd_valid;
  logic [7:0][8:0] rd_addr;
  logic [7:0] rd_grant;
  logic [7:0] rd_return;
  logic [7:0][63:0] rd_data;
  logic [1:0] ret_valid;
  logic [5:0] ret_page;
  logic [1:0][6:0] free_pages;
  logic [1:0][1:0] frame_dropped;
  logic frame_done;

  // Pages are granted whenever pclk runs, also while a stop is requested, because the partition may
  // still be parsing and asks for pages before it can acknowledge. It acknowledges only with its pools
  // full and no request open, so no grant is in flight once stop_ack is seen and the gate closes.
  logic [3:0] page_open;

  assign page_open = ~part_mask & clock_on & ~in_stop_ack;

  usrx_burst_buffer u_bbuf (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .quota(page_quota),
    .buf_valid(in_buf_valid),
    .buf_op(in_buf_op),
    .buf_port(in_buf_port),
    .buf_page(in_buf_page),
    .buf_addr(in_buf_addr),
    .buf_mask(in_buf_mask),
    .buf_data(in_buf_data),
    .page_req(in_page_req),
    .part_open(page_open),
    .page_valid(to_page_valid),
    .page_port(to_page_port),
    .page_num(to_page_num),
    .part_flush(part_hold),
    .part_quiet(part_quiet),
    .scan_req(scan_req),
    .scan_done(scan_done),
    .oq_valid(oq_valid),
    .oq_desc(oq_desc),
    .oq_pop(oq_pop),
    .next_rd_page(next_rd_page),
    .next_rd_data(next_rd_data),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_return(rd_return),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_page(ret_page),
    .free_count(free_pages),
    .frame_dropped(frame_dropped)
  );

  usrx_streamer u_stream (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .oq_valid(oq_valid),
    .oq_desc(oq_desc),
    .oq_pop(oq_pop),
    .next_rd_page(next_rd_page),
    .next_rd_data(next_rd_data),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_return(rd_return),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_page(ret_page),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_xgem_id(frame_xgem_id),
    .frame_port(frame_port),
    .frame_sof(frame_sof),
    .frame_eof(frame_eof),
    .frame_bytes(frame_bytes),
    .frame_ready(frame_ready),
    .frame_done(frame_done)
  );

  // grants and upstream time
  logic [3:0] grant_dropped;
  logic grant_forwarded;

  usrx_grant_dist u_grant (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_ready(grant_ready),
    .pair_down(pair_down),
    .part_in_reset(part_mask),
    .part_ready(part_ready),
    .wake(grant_wake),
    .fwd_valid(to_grant_valid),
    .fwd_data(to_grant_data),
    .up_time(to_up_time),
    .dropped(grant_dropped),
    .forwarded(grant_forwarded)
  );

  // DBRu reports
  logic [2:0] dbru_dropped;

  usrx_dbru_merge u_dbru (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(in_dbru_valid),
    .in_port(in_dbru_port),
    .in_alloc_id(in_dbru_alloc_id),
    .in_report(in_dbru_report),
    .dbru_valid(dbru_valid),
    .dbru_port(dbru_port),
    .dbru_alloc_id(dbru_alloc_id),
    .dbru_report(dbru_report),
    .dbru_ready(dbru_ready),
    .dropped(dbru_dropped)
  );

  // register port
  usrx_reg_port u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cpu_req(cpu_req),
    .cpu_wr(cpu_wr),
    .cpu_addr(cpu_addr),
    .cpu_wdata(cpu_wdata),
    .cpu_ack(cpu_ack),
    .cpu_rdata(cpu_rdata),
    .soft_reset(soft_reset),
    .stop_enable(stop_enable),
    .page_quota(page_quota),
    .clock_status({part_mask, in_stop_ack, clock_on}),
    .free_pages(free_pages),
    .grant_dropped(grant_dropped),
    .grant_forwarded(grant_forwarded),
    .dbru_dropped(dbru_dropped),
    .frame_streamed(frame_done),
    .frame_dropped(frame_dropped),
    .part_mask(part_mask),
    .part_ready(part_ready),
    .wake(reg_wake),
    .reg_req(to_reg_req),
    .reg_wr(to_reg_wr),
    .reg_addr(to_reg_addr),
    .reg_wdata(to_reg_wdata),
    .reg_ack(in_reg_ack),
    .reg_rdata(in_reg_rdata)
  );

endmodule
