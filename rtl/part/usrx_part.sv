// Two-port partition: front ends, RS decoder, XGTC parser, interface
module usrx_part #(
  parameter int CHIEN_WIDTH = 8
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

  // shell until the units are in
  assign scan_out = '0;

endmodule
