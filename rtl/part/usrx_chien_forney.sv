// Chien search and Forney correction.
// The locator and evaluator of the next codeword are loaded from the context memory into a shadow set
// while the current codeword is searched, CHIEN_WIDTH byte positions a cycle from byte 0. Error values
// (evaluator over the odd part of the locator) are formed in three registered steps and packed into
// 8-byte words, which are XORed onto the codeword words read from the codeword buffer. Data words 0
// to 28 go out, parity words are dropped, and the status follows the last word. A cut codeword's words
// past its last written one read as zero.
module usrx_chien_forney
  import usrx_gf_pkg::*;
  import usrx_pkg::*;
#(
  parameter int CHIEN_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  // next codeword for the coefficient load
  input  logic job_valid,
  input  logic [2:0] job_slot,
  output logic job_take,

  // context memory reads
  output logic rd_req,
  output logic [7:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [31:0] rd_data,

  // next codeword for the buffer reads
  input  logic data_valid,
  input  logic [2:0] data_slot,
  input  logic [4:0] data_end_word,
  output logic data_take,

  // codeword buffer port B
  output logic cw_ren,
  output logic [7:0] cw_raddr,
  input  logic [63:0] cw_rdata,

  // corrected words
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

  output logic [31:0] ev_port0,
  output logic [31:0] ev_port1
);

  localparam int WIDTH = CHIEN_WIDTH;
  localparam int STEPS = (248 + WIDTH - 1) / WIDTH;
  localparam int LAST_COUNT = 248 - WIDTH * (STEPS - 1);
  localparam int GATHER = WIDTH + 7;
  localparam int FIFO_DEPTH = 4;

  // coefficient load into the shadow set
  logic load_active;
  logic [2:0] load_slot;
  logic [2:0] load_read_count;
  logic [2:0] load_return_count;
  logic shadow_valid;
  logic [3:0] shadow_tags;
  logic [4:0] shadow_length;
  logic [7:0] shadow_lambda [9];
  logic [7:0] shadow_omega [8];

  assign job_take = job_valid && !load_active && !shadow_valid;
  assign rd_req = load_active && load_read_count != 3'd6;
  assign rd_addr = {load_slot, load_read_count == 3'd0 ? 5'd4 : 5'd7 + {2'b00, load_read_count}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_slot <= '0;
      load_read_count <= '0;
      load_return_count <= '0;
    end else begin
      if (job_take) begin
        load_active <= 1'b1;
        load_slot <= job_slot;
        load_read_count <= '0;
        load_return_count <= '0;
      end else begin
        if (rd_grant)
          load_read_count <= load_read_count + 3'd1;
        if (rd_valid) begin
          load_return_count <= load_return_count + 3'd1;
          if (load_return_count == 3'd5)
            load_active <= 1'b0;
        end
      end
    end
  end

  // words 4, 8, 9, 10, 11, 12 of the slot, in that order
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      case (load_return_count)
        3'd0: shadow_tags <= rd_data[3:0];
        3'd1: {shadow_lambda[0], shadow_lambda[1], shadow_lambda[2], shadow_lambda[3]} <= rd_data;
        3'd2: {shadow_lambda[4], shadow_lambda[5], shadow_lambda[6], shadow_lambda[7]} <= rd_data;
        3'd3: begin
          shadow_lambda[8] <= rd_data[31:24];
          shadow_length <= rd_data[20:16];
        end
        3'd4: {shadow_omega[0], shadow_omega[1], shadow_omega[2], shadow_omega[3]} <= rd_data;
        default: {shadow_omega[4], shadow_omega[5], shadow_omega[6], shadow_omega[7]} <= rd_data;
      endcase
    end
  end

  // search registers
  logic search_active;
  logic [5:0] step;
  logic last_step;
  logic advance;
  logic switch_codeword;
  logic [7:0] lambda_term [9];
  logic [7:0] omega_term [8];
  logic search_port;
  logic [2:0] search_tags;
  logic [4:0] search_length;

  assign last_step = step == 6'(STEPS - 1);
  assign switch_codeword = shadow_valid && (!search_active || (advance && last_step));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      search_active <= 1'b0;
      step <= '0;
      search_port <= 1'b0;
      search_tags <= '0;
      search_length <= '0;
      nx_valid <= 1'b0;
      nx_port <= 1'b0;
    end else begin
      nx_valid <= switch_codeword;
      if (rd_valid && load_return_count == 3'd5)
        shadow_valid <= 1'b1;
      if (switch_codeword) begin
        shadow_valid <= 1'b0;
        search_active <= 1'b1;
        step <= '0;
        search_port <= shadow_tags[3];
        search_tags <= shadow_tags[2:0];
        search_length <= shadow_length;
        nx_port <= shadow_tags[3];
      end else if (search_active && advance) begin
        step <= step + 6'd1;
        if (last_step)
          search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_codeword) begin
      lambda_term <= shadow_lambda;
      omega_term <= shadow_omega;
    end else if (search_active && advance) begin
      for (int j = 0; j < 9; j++)
        lambda_term[j] <= gf_mul(lambda_term[j], gf_alpha(j * WIDTH));
      for (int j = 0; j < 8; j++)
        omega_term[j] <= gf_mul(omega_term[j], gf_alpha(j * WIDTH));
    end
  end

  // step 1: evaluate at alpha^(i+8) for byte i
  logic [7:0] lambda_even [WIDTH];
  logic [7:0] lambda_odd [WIDTH];
  logic [7:0] omega_value [WIDTH];
  logic [WIDTH-1:0] lane_root;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      lambda_even[k] = '0;
      lambda_odd[k] = '0;
      omega_value[k] = '0;
      for (int j = 0; j < 9; j += 2)
        lambda_even[k] = lambda_even[k] ^ gf_mul(lambda_term[j], gf_alpha(j * (k + 8)));
      for (int j = 1; j < 9; j += 2)
        lambda_odd[k] = lambda_odd[k] ^ gf_mul(lambda_term[j], gf_alpha(j * (k + 8)));
      for (int j = 0; j < 8; j++)
        omega_value[k] = omega_value[k] ^ gf_mul(omega_term[j], gf_alpha(j * (k + 8)));
      lane_root[k] = lambda_even[k] == lambda_odd[k] && (!last_step || k < LAST_COUNT);
    end
  end

  logic e1_valid;
  logic e1_first;
  logic e1_last;
  logic e1_correct;
  logic [WIDTH-1:0] e1_root;
  logic [7:0] e1_odd [WIDTH];
  logic [7:0] e1_omega [WIDTH];

  // step 2: invert the odd part
  logic e2_valid;
  logic e2_last;
  logic e2_correct;
  logic [WIDTH-1:0] e2_root;
  logic [7:0] e2_inverse [WIDTH];
  logic [7:0] e2_omega [WIDTH];

  // step 3: error values
  logic e3_valid;
  logic e3_last;
  logic [7:0] e3_error [WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_first <= 1'b0;
      e1_last <= 1'b0;
      e1_correct <= 1'b0;
      e1_root <= '0;
      e2_valid <= 1'b0;
      e2_last <= 1'b0;
      e2_correct <= 1'b0;
      e2_root <= '0;
      e3_valid <= 1'b0;
      e3_last <= 1'b0;
    end else if (advance) begin
      e1_valid <= search_active;
      e1_first <= step == 6'd0;
      e1_last <= last_step;
      e1_correct <= search_length <= 5'd8;
      e1_root <= lane_root;
      e2_valid <= e1_valid;
      e2_last <= e1_last;
      e2_correct <= e1_correct;
      e2_root <= e1_root;
      e3_valid <= e2_valid;
      e3_last <= e2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < WIDTH; k++) begin
        e1_odd[k] <= lambda_odd[k];
        e1_omega[k] <= omega_value[k];
        e2_inverse[k] <= gf_inv(e1_odd[k]);
        e2_omega[k] <= e1_omega[k];
        e3_error[k] <= (e2_root[k] && e2_correct) ? gf_mul(e2_omega[k], e2_inverse[k]) : 8'd0;
      end
    end
  end

  // roots found, counted over the codeword
  logic [7:0] root_count;
  logic [7:0] root_sum;
  logic [7:0] final_count;

  always_comb begin
    root_sum = e1_first ? 8'd0 : root_count;
    for (int k = 0; k < WIDTH; k++)
      root_sum = root_sum + {7'd0, e1_root[k]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
      final_count <= '0;
    end else if (advance && e1_valid) begin
      root_count <= root_sum;
      if (e1_last)
        final_count <= root_sum;
    end
  end

  // codeword buffer reads, at most FIFO_DEPTH words ahead of the output
  logic read_active;
  logic [2:0] read_slot;
  logic [4:0] read_word;
  logic [4:0] read_end_word;
  logic [2:0] read_keep;
  logic read_issue;
  logic read_stage2;
  logic read_stage3;
  logic [2:0] read_pending;
  logic [63:0] fifo [FIFO_DEPTH];
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic [2:0] fifo_count;
  logic fifo_pop;

  assign data_take = data_valid && !read_active;
  assign read_pending = fifo_count + {2'b00, cw_ren} + {2'b00, read_stage2} + {2'b00, read_stage3};
  assign read_issue = read_active && (read_pending - {2'b00, fifo_pop}) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
      cw_ren <= 1'b0;
      cw_raddr <= '0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      read_end_word <= '0;
      read_keep <= '0;
    end else begin
      cw_ren <= read_issue;
      read_keep <= {read_keep[1:0], read_word <= read_end_word};
      read_stage2 <= cw_ren;
      read_stage3 <= read_stage2;
      if (data_take) begin
        read_active <= 1'b1;
        read_slot <= data_slot;
        read_end_word <= data_end_word;
        read_word <= '0;
      end else if (read_issue) begin
        cw_raddr <= {read_slot, read_word};
        read_word <= read_word + 5'd1;
        if (read_word == 5'd28)
          read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage3)
      fifo[fifo_write_ptr] <= read_keep[2] ? cw_rdata : 64'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (read_stage3)
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      if (fifo_pop)
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      fifo_count <= fifo_count + {2'b00, read_stage3} - {2'b00, fifo_pop};
    end
  end

  // gather error bytes into words
  logic [7:0] gather [GATHER];
  logic [7:0] gather_next [GATHER];
  logic [4:0] fill;
  logic [4:0] fill_after;
  logic [4:0] fill_next;
  logic [4:0] out_word;
  logic emit;
  logic accept;
  logic [63:0] error_word;

  assign emit = fill >= 5'd8 && (out_word >= 5'd29 || fifo_count != 3'd0);
  assign fill_after = emit ? fill - 5'd8 : fill;
  assign accept = e3_valid && fill_after <= 5'd7;
  assign advance = !e3_valid || accept;
  assign fifo_pop = emit && out_word < 5'd29;
  assign fill_next = fill_after + (accept ? (e3_last ? 5'(LAST_COUNT) : 5'(WIDTH)) : 5'd0);

  always_comb begin
    for (int i = 0; i < GATHER; i++) begin
      if (!emit)
        gather_next[i] = gather[i];
      else if (i + 8 < GATHER)
        gather_next[i] = gather[i + 8];
      else
        gather_next[i] = '0;
      for (int k = 0; k < WIDTH; k++)
        if (accept && 5'(i) == fill_after + 5'(k))
          gather_next[i] = e3_error[k];
    end
    for (int b = 0; b < 8; b++)
      error_word[63 - 8 * b -: 8] = gather[b];
  end

  always_ff @(posedge clk) begin
    gather <= gather_next;
  end

  // output words and status
  logic out_port;
  logic [2:0] out_tags;
  logic [4:0] out_length;
  logic word_port;
  logic [2:0] word_tags;
  logic uncorrectable;

  assign word_port = out_word == 5'd0 ? search_port : out_port;
  assign word_tags = out_word == 5'd0 ? search_tags : out_tags;
  assign uncorrectable = out_length > 5'd8 || final_count != {3'd0, out_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      out_word <= '0;
      out_port <= 1'b0;
      out_tags <= '0;
      out_length <= '0;
      dw_valid <= 1'b0;
      dw_port <= 1'b0;
      dw_data <= '0;
      dw_index <= '0;
      dw_burst_first <= 1'b0;
      dw_burst_last <= 1'b0;
      dw_trunc <= 1'b0;
      cs_valid <= 1'b0;
      cs_port <= 1'b0;
      cs_uncorrectable <= 1'b0;
      cs_nerr <= '0;
      ev_port0 <= '0;
      ev_port1 <= '0;
    end else begin
      fill <= fill_next;
      dw_valid <= fifo_pop;
      cs_valid <= 1'b0;
      ev_port0 <= '0;
      ev_port1 <= '0;
      if (emit) begin
        out_word <= out_word == 5'd30 ? 5'd0 : out_word + 5'd1;
        if (out_word == 5'd0) begin
          out_port <= search_port;
          out_tags <= search_tags;
          out_length <= search_length;
        end
      end
      if (fifo_pop) begin
        dw_port <= word_port;
        dw_data <= fifo[fifo_read_ptr] ^ error_word;
        dw_index <= out_word;
        {dw_burst_first, dw_burst_last, dw_trunc} <= word_tags;
      end
      if (emit && out_word == 5'd30) begin
        cs_valid <= 1'b1;
        cs_port <= out_port;
        cs_uncorrectable <= uncorrectable;
        cs_nerr <= uncorrectable ? 4'd0 : final_count[3:0];
        if (out_port) begin
          ev_port1[EV_CW_DECODED] <= 1'b1;
          ev_port1[EV_CW_CORRECTED] <= !uncorrectable && final_count != 8'd0;
          ev_port1[EV_CW_UNCORRECTABLE] <= uncorrectable;
        end else begin
          ev_port0[EV_CW_DECODED] <= 1'b1;
          ev_port0[EV_CW_CORRECTED] <= !uncorrectable && final_count != 8'd0;
          ev_port0[EV_CW_UNCORRECTABLE] <= uncorrectable;
        end
      end
    end
  end

endmodule
