// Feedthrough of the outer partition's interface, wires only
module usrx_feedthrough (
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

  // towards the outer partition
  assign fto_soft_rst = fti_soft_rst;
  assign fto_grant_valid = fti_grant_valid;
  assign fto_grant_data = fti_grant_data;
  assign fto_up_time = fti_up_time;
  assign fto_page_valid = fti_page_valid;
  assign fto_page_port = fti_page_port;
  assign fto_page_num = fti_page_num;
  assign fto_stop_req = fti_stop_req;
  assign fto_reg_req = fti_reg_req;
  assign fto_reg_wr = fti_reg_wr;
  assign fto_reg_addr = fti_reg_addr;
  assign fto_reg_wdata = fti_reg_wdata;

  // towards the top
  assign fti_buf_valid = fto_buf_valid;
  assign fti_buf_op = fto_buf_op;
  assign fti_buf_port = fto_buf_port;
  assign fti_buf_page = fto_buf_page;
  assign fti_buf_addr = fto_buf_addr;
  assign fti_buf_mask = fto_buf_mask;
  assign fti_buf_data = fto_buf_data;
  assign fti_page_req = fto_page_req;
  assign fti_dbru_valid = fto_dbru_valid;
  assign fti_dbru_port = fto_dbru_port;
  assign fti_dbru_alloc_id = fto_dbru_alloc_id;
  assign fti_dbru_report = fto_dbru_report;
  assign fti_stop_ack = fto_stop_ack;
  assign fti_reg_ack = fto_reg_ack;
  assign fti_reg_rdata = fto_reg_rdata;

endmodule
