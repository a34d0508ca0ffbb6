// Burst buffer: two groups of four 512 x 64 banks with their page managers and message queues
module usrx_burst_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0] quota,

  // partition messages, from the top's input registers
  input  logic [3:0] buf_valid,
  input  logic [3:0][1:0] buf_op,
  input  logic [3:0] buf_port,
  input  logic [3:0][5:0] buf_page,
  input  logic [3:0][4:0] buf_addr,
  input  logic [3:0][7:0] buf_mask,
  input  logic [3:0][63:0] buf_data,
  input  logic [3:0][1:0] page_req,

  // page grants
  input  logic [3:0] part_open,
  output logic [3:0] page_valid,
  output logic [3:0] page_port,
  output logic [3:0][5:0] page_num,

  // partition reset
  input  logic [3:0] part_flush,
  output logic [3:0] part_quiet,
  input  logic [3:0] scan_req,
  output logic [3:0] scan_done,

  // streamer
  output logic [1:0] oq_valid,
  output logic [1:0][34:0] oq_desc,
  input  logic [1:0] oq_pop,
  input  logic [5:0] next_rd_page,
  output logic [1:0][5:0] next_rd_data,
  input  logic [7:0] rd_valid,
  input  logic [7:0][8:0] rd_addr,
  output logic [7:0] rd_grant,
  output logic [7:0] rd_return,
  output logic [7:0][63:0] rd_data,
  input  logic [1:0] ret_valid,
  input  logic [5:0] ret_page,

  output logic [1:0][6:0] free_count,
  output logic [1:0][1:0] frame_dropped
);

  // message queues, one per partition
  logic [3:0][3:0] wr_valid;
  logic [3:0][8:0] wr_addr;
  logic [3:0][7:0] wr_mask;
  logic [3:0][63:0] wr_data;
  logic [3:0] wr_grant;
  logic [3:0] ctl_valid;
  logic [3:0][1:0] ctl_op;
  logic [3:0] ctl_port;
  logic [3:0][5:0] ctl_page;
  logic [3:0][26:0] ctl_data;
  logic [3:0] queue_empty;

  usrx_msg_queue u_msgq0 (
    .clk(clk), .rst_n(rst_n), .flush(part_flush[0]),
    .in_valid(buf_valid[0]), .in_op(buf_op[0]), .in_port(buf_port[0]), .in_page(buf_page[0]),
    .in_addr(buf_addr[0]), .in_mask(buf_mask[0]), .in_data(buf_data[0]),
    .wr_valid(wr_valid[0]), .wr_addr(wr_addr[0]), .wr_mask(wr_mask[0]),
    .wr_data(wr_data[0]), .wr_grant(wr_grant[0]),
    .ctl_valid(ctl_valid[0]), .ctl_op(ctl_op[0]), .ctl_port(ctl_port[0]), .ctl_page(ctl_page[0]),
    .ctl_data(ctl_data[0]), .empty(queue_empty[0])
  );

  usrx_msg_queue u_msgq1 (
    .clk(clk), .rst_n(rst_n), .flush(part_flush[1]),
    .in_valid(buf_valid[1]), .in_op(buf_op[1]), .in_port(buf_port[1]), .in_page(buf_page[1]),
    .in_addr(buf_addr[1]), .in_mask(buf_mask[1]), .in_data(buf_data[1]),
    .wr_valid(wr_valid[1]), .wr_addr(wr_addr[1]), .wr_mask(wr_mask[1]),
    .wr_data(wr_data[1]), .wr_grant(wr_grant[1]),
    .ctl_valid(ctl_valid[1]), .ctl_op(ctl_op[1]), .ctl_port(ctl_port[1]), .ctl_page(ctl_page[1]),
    .ctl_data(ctl_data[1]), .empty(queue_empty[1])
  );

  usrx_msg_queue u_msgq2 (
    .clk(clk), .rst_n(rst_n), .flush(part_flush[2]),
    .in_valid(buf_valid[2]), .in_op(buf_op[2]), .in_port(buf_port[2]), .in_page(buf_page[2]),
    .in_addr(buf_addr[2]), .in_mask(buf_mask[2]), .in_data(buf_data[2]),
    .wr_valid(wr_valid[2]), .wr_addr(wr_addr[2]), .wr_mask(wr_mask[2]),
    .wr_data(wr_data[2]), .wr_grant(wr_grant[2]),
    .ctl_valid(ctl_valid[2]), .ctl_op(ctl_op[2]), .ctl_port(ctl_port[2]), .ctl_page(ctl_page[2]),
    .ctl_data(ctl_data[2]), .empty(queue_empty[2])
  );

  usrx_msg_queue u_msgq3 (
    .clk(clk), .rst_n(rst_n), .flush(part_flush[3]),
    .in_valid(buf_valid[3]), .in_op(buf_op[3]), .in_port(buf_port[3]), .in_page(buf_page[3]),
    .in_addr(buf_addr[3]), .in_mask(buf_mask[3]), .in_data(buf_data[3]),
    .wr_valid(wr_valid[3]), .wr_addr(wr_addr[3]), .wr_mask(wr_mask[3]),
    .wr_data(wr_data[3]), .wr_grant(wr_grant[3]),
    .ctl_valid(ctl_valid[3]), .ctl_op(ctl_op[3]), .ctl_port(ctl_port[3]), .ctl_page(ctl_page[3]),
    .ctl_data(ctl_data[3]), .empty(queue_empty[3])
  );

  assign part_quiet = queue_empty;

  // page managers
  usrx_page_manager u_pages0 (
    .clk(clk), .rst_n(rst_n), .quota(quota),
    .page_req({page_req[1], page_req[0]}), .part_open(part_open[1:0]), .part_flush(part_flush[1:0]),
    .page_valid(page_valid[1:0]), .page_port(page_port[0]), .page_num(page_num[0]),
    .ctl_valid(ctl_valid[1:0]), .ctl_op(ctl_op[1:0]), .ctl_port(ctl_port[1:0]), .ctl_page(ctl_page[1:0]),
    .ctl_data(ctl_data[1:0]),
    .scan_req(scan_req[1:0]), .scan_done(scan_done[1:0]),
    .oq_valid(oq_valid[0]), .oq_desc(oq_desc[0]), .oq_pop(oq_pop[0]),
    .next_rd_page(next_rd_page), .next_rd_data(next_rd_data[0]),
    .ret_valid(ret_valid[0]), .ret_page(ret_page),
    .free_count(free_count[0]), .frame_dropped(frame_dropped[0])
  );

  usrx_page_manager u_pages1 (
    .clk(clk), .rst_n(rst_n), .quota(quota),
    .page_req({page_req[3], page_req[2]}), .part_open(part_open[3:2]), .part_flush(part_flush[3:2]),
    .page_valid(page_valid[3:2]), .page_port(page_port[2]), .page_num(page_num[2]),
    .ctl_valid(ctl_valid[3:2]), .ctl_op(ctl_op[3:2]), .ctl_port(ctl_port[3:2]), .ctl_page(ctl_page[3:2]),
    .ctl_data(ctl_data[3:2]),
    .scan_req(scan_req[3:2]), .scan_done(scan_done[3:2]),
    .oq_valid(oq_valid[1]), .oq_desc(oq_desc[1]), .oq_pop(oq_pop[1]),
    .next_rd_page(next_rd_page), .next_rd_data(next_rd_data[1]),
    .ret_valid(ret_valid[1]), .ret_page(ret_page),
    .free_count(free_count[1]), .frame_dropped(frame_dropped[1])
  );

  // grant number and port are shared by the two partitions of a group
  assign page_port[1] = page_port[0];
  assign page_num[1] = page_num[0];
  assign page_port[3] = page_port[2];
  assign page_num[3] = page_num[2];

  // banks, bank = 4 * group + lane
  logic [7:0][1:0] bank_wr_valid;
  logic [7:0][1:0] bank_wr_grant;
  logic [7:0] sram_men;
  logic [7:0] sram_wen;
  logic [7:0] sram_ren;
  logic [7:0][8:0] sram_addr;
  logic [7:0][63:0] sram_din;
  logic [7:0][7:0] sram_mask;
  logic [7:0][63:0] sram_dout;

  always_comb begin
    wr_grant = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 2; s++) begin
        bank_wr_valid[b][s] = wr_valid[2 * (b / 4) + s][b % 4];
        if (bank_wr_grant[b][s]) begin
          wr_grant[2 * (b / 4) + s] = 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    usrx_bank_port u_port (
      .clk(clk), .rst_n(rst_n),
      .wr_valid(bank_wr_valid[b]),
      .wr_addr({wr_addr[2 * (b / 4) + 1], wr_addr[2 * (b / 4)]}),
      .wr_mask({wr_mask[2 * (b / 4) + 1], wr_mask[2 * (b / 4)]}),
      .wr_data({wr_data[2 * (b / 4) + 1], wr_data[2 * (b / 4)]}),
      .wr_grant(bank_wr_grant[b]),
      .rd_valid(rd_valid[b]), .rd_addr(rd_addr[b]), .rd_grant(rd_grant[b]),
      .rd_return(rd_return[b]), .rd_data(rd_data[b]),
      .sram_men(sram_men[b]), .sram_wen(sram_wen[b]), .sram_ren(sram_ren[b]), .sram_addr(sram_addr[b]),
      .sram_din(sram_din[b]), .sram_mask(sram_mask[b]), .sram_dout(sram_dout[b])
    );
  end

  usrx_sram_1p512x64 u_bank0 (
    .clk(clk), .men(sram_men[0]), .wen(sram_wen[0]), .ren(sram_ren[0]), .addr(sram_addr[0]),
    .din(sram_din[0]), .byte_mask(sram_mask[0]), .dout(sram_dout[0])
  );

  usrx_sram_1p512x64 u_bank1 (
    .clk(clk), .men(sram_men[1]), .wen(sram_wen[1]), .ren(sram_ren[1]), .addr(sram_addr[1]),
    .din(sram_din[1]), .byte_mask(sram_mask[1]), .dout(sram_dout[1])
  );

  usrx_sram_1p512x64 u_bank2 (
    .clk(clk), .men(sram_men[2]), .wen(sram_wen[2]), .ren(sram_ren[2]), .addr(sram_addr[2]),
    .din(sram_din[2]), .byte_mask(sram_mask[2]), .dout(sram_dout[2])
  );

  usrx_sram_1p512x64 u_bank3 (
    .clk(clk), .men(sram_men[3]), .wen(sram_wen[3]), .ren(sram_ren[3]), .addr(sram_addr[3]),
    .din(sram_din[3]), .byte_mask(sram_mask[3]), .dout(sram_dout[3])
  );

  usrx_sram_1p512x64 u_bank4 (
    .clk(clk), .men(sram_men[4]), .wen(sram_wen[4]), .ren(sram_ren[4]), .addr(sram_addr[4]),
    .din(sram_din[4]), .byte_mask(sram_mask[4]), .dout(sram_dout[4])
  );

  usrx_sram_1p512x64 u_bank5 (
    .clk(clk), .men(sram_men[5]), .wen(sram_wen[5]), .ren(sram_ren[5]), .addr(sram_addr[5]),
    .din(sram_din[5]), .byte_mask(sram_mask[5]), .dout(sram_dout[5])
  );

  usrx_sram_1p512x64 u_bank6 (
    .clk(clk), .men(sram_men[6]), .wen(sram_wen[6]), .ren(sram_ren[6]), .addr(sram_addr[6]),
    .din(sram_din[6]), .byte_mask(sram_mask[6]), .dout(sram_dout[6])
  );

  usrx_sram_1p512x64 u_bank7 (
    .clk(clk), .men(sram_men[7]), .wen(sram_wen[7]), .ren(sram_ren[7]), .addr(sram_addr[7]),
    .din(sram_din[7]), .byte_mask(sram_mask[7]), .dout(sram_dout[7])
  );

endmodule
