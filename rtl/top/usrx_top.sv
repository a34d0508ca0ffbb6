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

  // shell until the units are in
  assign scan_out = '0;

endmodule
