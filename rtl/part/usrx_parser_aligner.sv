// Byte aligner: places payload bytes at the frame's byte offset and builds masked 64-bit writes.
// A partly filled word is held until it fills, the fragment ends or the codeword ends, and is then
// written with its byte mask, so a continuation later merges into the same word in place.
module usrx_parser_aligner
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic a_valid,
  input  logic a_port,
  input  logic [63:0] a_data,
  input  logic a_low,
  input  logic [3:0] a_bytes,
  input  logic [2:0] a_offset,
  input  logic [4:0] a_address,
  input  logic [5:0] a_page0,
  input  logic [5:0] a_page1,
  input  logic a_flush,
  input  logic a_kill,
  input  logic a_link,
  input  logic [5:0] a_link_from,
  input  logic [5:0] a_link_to,

  // slot 0 full word, slot 1 link, slot 2 flushed word
  output logic [2:0] m_valid,
  output logic [2:0][85:0] m_message,
  output logic pending
);

  logic [63:0] hold_data;
  logic [7:0] hold_mask;

  // rotation, byte 0 at [63:56] and mask bit 7
  logic [2:0] shift;
  logic [63:0] rotated;
  logic [7:0] input_mask;
  logic [7:0] rotated_mask;
  logic [7:0] low_part;
  logic [7:0] mask0;
  logic [7:0] mask1;
  logic full;

  assign shift = a_offset - (a_low ? 3'd4 : 3'd0);
  assign rotated = (a_data >> {shift, 3'b000}) | (a_data << (7'd64 - {1'b0, shift, 3'b000}));

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      input_mask[7 - i] = (4'(i) >= (a_low ? 4'd4 : 4'd0)) && (4'(i) < (a_low ? 4'd4 : 4'd0) + a_bytes);
    end
  end

  assign rotated_mask = (input_mask >> shift) | (input_mask << (4'd8 - {1'b0, shift}));
  assign low_part = 8'hFF >> a_offset;
  assign mask0 = rotated_mask & low_part;
  assign mask1 = rotated_mask & ~low_part;
  assign full = ({1'b0, a_offset} + a_bytes) >= 4'd8;

  // merge
  logic [63:0] merged_data;
  logic [7:0] merged_mask;
  logic [63:0] next_data;
  logic [7:0] next_mask;
  logic emit_full;
  logic emit_flush;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged_data[8 * i +: 8] = mask0[i] ? rotated[8 * i +: 8] : hold_data[8 * i +: 8];
    end
    merged_mask = hold_mask | mask0;
    emit_full = a_valid && full && !a_kill;
    next_data = hold_data;
    next_mask = hold_mask;
    if (a_valid) begin
      next_data = full ? rotated : merged_data;
      next_mask = full ? mask1 : merged_mask;
    end
    emit_flush = a_flush && !a_kill && (next_mask != 8'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_mask <= '0;
      m_valid <= '0;
    end else begin
      hold_mask <= (a_flush || a_kill) ? 8'd0 : next_mask;
      m_valid <= {emit_flush, a_link, emit_full};
    end
  end

  always_ff @(posedge clk) begin
    hold_data <= next_data;
    m_message[0] <= {BUF_OP_WRITE, a_port, a_page0, a_address, merged_mask, merged_data};
    m_message[1] <= {BUF_OP_LINK, a_port, a_link_from, 5'd0, 8'd0, 58'd0, a_link_to};
    if (a_valid && full) begin
      m_message[2] <= {BUF_OP_WRITE, a_port, a_page1, a_address + 5'd1, next_mask, next_data};
    end else begin
      m_message[2] <= {BUF_OP_WRITE, a_port, a_page0, a_address, next_mask, next_data};
    end
  end

  assign pending = (hold_mask != 8'd0) || (m_valid != 3'd0);

endmodule
