// Port front end on rx_clk.
// Every cycle we compare the delimiter against all 32 bit offsets of the window formed by the last two SerDes
// words. The first match fixes the offset for the burst, and from then on the same 32-bit slice of each window
// is the next data word. Pairs of data words leave as one 64-bit word, tagged first after the delimiter and
// last in the cycle the strobe falls (the bits after the strobe zeroed), and a clear drops the whole pipeline.
module usrx_frontend
  import usrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [31:0] serdes_word,
  input  logic serdes_strobe,
  output logic fe_valid,
  output logic [63:0] fe_data,
  output logic fe_first,
  output logic fe_last
);

  // input and window registers
  logic [31:0] in_word;
  logic in_strobe;
  logic [31:0] prev_word;
  logic prev_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      in_strobe <= 1'b0;
      prev_word <= '0;
      prev_strobe <= 1'b0;
    end else begin
      in_word <= serdes_word;
      in_strobe <= serdes_strobe && !clear;
      prev_word <= in_word;
      prev_strobe <= in_strobe && !clear;
    end
  end

  // delimiter search
  logic [63:0] window;
  logic [31:0] match;

  assign window = {prev_word, in_word};

  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      match[offset] = prev_strobe && in_strobe && (window[63-offset -: 32] == DELIMITER);
    end
  end

  logic [31:0] match_reg;
  logic [63:0] window_reg;
  logic window_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_reg <= '0;
      window_reg <= '0;
      window_strobe <= 1'b0;
    end else begin
      match_reg <= clear ? '0 : match;
      window_reg <= window;
      window_strobe <= in_strobe && !clear;
    end
  end

  // offset lock
  logic [4:0] match_offset;

  always_comb begin
    match_offset = '0;
    for (int offset = 31; offset >= 0; offset--) begin
      if (match_reg[offset]) begin
        match_offset = 5'(offset);
      end
    end
  end

  logic locked;
  logic [4:0] offset_reg;
  logic word_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      offset_reg <= '0;
      word_zero <= 1'b0;
    end else if (clear) begin
      locked <= 1'b0;
      word_zero <= 1'b0;
    end else if (!locked) begin
      locked <= |match_reg;
      offset_reg <= match_offset;
      word_zero <= |match_reg;
    end else begin
      locked <= window_strobe;
      word_zero <= 1'b0;
    end
  end

  // alignment
  logic [31:0] slice;
  logic [31:0] tail_mask;

  assign slice = window_reg[63-offset_reg -: 32];
  assign tail_mask = 32'hFFFF_FFFF << offset_reg;

  logic aligned_valid;
  logic [31:0] aligned_data;
  logic aligned_first;
  logic aligned_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_data <= '0;
      aligned_first <= 1'b0;
      aligned_last <= 1'b0;
    end else begin
      aligned_valid <= locked && !clear;
      aligned_data <= window_strobe ? slice : (slice & tail_mask);
      aligned_first <= word_zero;
      aligned_last <= !window_strobe;
    end
  end

  // packing into 64 bits
  logic half_full;
  logic [31:0] half_data;
  logic half_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 1'b0;
      half_data <= '0;
      half_first <= 1'b0;
      fe_valid <= 1'b0;
      fe_data <= '0;
      fe_first <= 1'b0;
      fe_last <= 1'b0;
    end else begin
      fe_valid <= 1'b0;
      if (clear) begin
        half_full <= 1'b0;
      end else if (aligned_valid) begin
        if (half_full) begin
          half_full <= 1'b0;
          fe_valid <= 1'b1;
          fe_data <= {half_data, aligned_data};
          fe_first <= half_first;
          fe_last <= aligned_last;
        end else if (aligned_last) begin
          fe_valid <= 1'b1;
          fe_data <= {aligned_data, 32'd0};
          fe_first <= aligned_first;
          fe_last <= 1'b1;
        end else begin
          half_full <= 1'b1;
          half_data <= aligned_data;
          half_first <= aligned_first;
        end
      end
    end
  end

endmodule
