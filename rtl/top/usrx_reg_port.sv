// Register port: CPU handshake on reg_clk, crossing to core_clk, top registers, partition forwarding.
// The reg_clk side holds address and data in flops while its request is up, and the core side answers
// with an acknowledge that holds read data until the request falls. The reg_clk side takes a new request
// only once it sees the core side's acknowledge and busy flag both low. Both synchronizers reset to 1, so
// after reg_rst_n an access that the core side is still finishing cannot be taken for a new one.
module usrx_reg_port (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic cpu_req,
  input  logic cpu_wr,
  input  logic [15:0] cpu_addr,
  input  logic [31:0] cpu_wdata,
  output logic cpu_ack,
  output logic [31:0] cpu_rdata,

  // top registers
  output logic [3:0] soft_reset,
  output logic [3:0] stop_enable,
  output logic [5:0] page_quota,
  input  logic [11:0] clock_status,
  input  logic [1:0][6:0] free_pages,
  input  logic [3:0] grant_dropped,
  input  logic grant_forwarded,
  input  logic [2:0] dbru_dropped,
  input  logic frame_streamed,
  input  logic [3:0] frame_dropped,

  // partitions
  input  logic [3:0] part_mask,
  input  logic [3:0] part_ready,
  output logic [3:0] wake,
  output logic [3:0] reg_req,
  output logic reg_wr,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [3:0] reg_ack,
  input  logic [3:0][31:0] reg_rdata
);

  localparam logic [31:0] TOP_ID = 32'h5553_5258;

  typedef enum logic [1:0] {
    CPU_IDLE,
    CPU_BUSY,
    CPU_DONE
  } cpu_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAKE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // reg_clk side
  cpu_state_t cpu_state;
  logic held_req;
  logic held_wr;
  logic [3:0] held_space;
  logic [7:0] held_index;
  logic [31:0] held_wdata;
  logic core_ack;
  logic core_ack_seen;
  logic core_busy;
  logic core_busy_seen;
  logic accept;
  logic [31:0] core_rdata;

  usrx_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_ack (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_ack),
    .q(core_ack_seen)
  );

  usrx_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_busy (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_busy),
    .q(core_busy_seen)
  );

  assign accept = (cpu_state == CPU_IDLE) && cpu_req && !core_ack_seen && !core_busy_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cpu_state <= CPU_IDLE;
      held_req <= 1'b0;
      cpu_ack <= 1'b0;
    end else begin
      case (cpu_state)
        CPU_IDLE: begin
          if (accept) begin
            cpu_state <= CPU_BUSY;
            held_req <= 1'b1;
          end
        end
        CPU_BUSY: begin
          if (core_ack_seen) begin
            cpu_state <= CPU_DONE;
            held_req <= 1'b0;
            cpu_ack <= 1'b1;
          end
        end
        CPU_DONE: begin
          if (!cpu_req) begin
            cpu_state <= CPU_IDLE;
            cpu_ack <= 1'b0;
          end
        end
        default: begin
          cpu_state <= CPU_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_wr <= cpu_wr;
      held_space <= cpu_addr[15:12];
      held_index <= cpu_addr[7:0];
      held_wdata <= cpu_wdata;
    end
    if (cpu_state == CPU_BUSY && core_ack_seen) begin
      cpu_rdata <= core_rdata;
    end
  end

  // core_clk side
  core_state_t core_state;
  logic req_seen;
  logic [1:0] target;
  logic top_access;
  logic part_access;
  logic [7:0] index;

  usrx_sync2 #(.WIDTH(1)) u_sync_req (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(held_req),
    .q(req_seen)
  );

  assign top_access = (held_space == 4'd0);
  assign part_access = (held_space >= 4'd1) && (held_space <= 4'd4);
  assign index = held_index;

  // counters
  // A write clears its counter one cycle after the access is taken, from a
  // registered strobe, to keep the address decode out of the counters' carry.
  logic [31:0] grant_dropped_count [4];
  logic [31:0] dbru_dropped_count;
  logic [31:0] frames_streamed_count;
  logic [31:0] grants_forwarded_count;
  logic [31:0] frames_dropped_count;
  logic top_write;
  logic [3:0] clear_grant_dropped;
  logic clear_dbru_dropped;
  logic clear_frames_streamed;
  logic clear_grants_forwarded;
  logic clear_frames_dropped;

  assign top_write = (core_state == CORE_IDLE) && req_seen && top_access && held_wr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_grant_dropped <= '0;
      clear_dbru_dropped <= 1'b0;
      clear_frames_streamed <= 1'b0;
      clear_grants_forwarded <= 1'b0;
      clear_frames_dropped <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        clear_grant_dropped[p] <= top_write && (index == 8'h08 + 8'(p));
      end
      clear_dbru_dropped <= top_write && (index == 8'h0C);
      clear_frames_streamed <= top_write && (index == 8'h0D);
      clear_grants_forwarded <= top_write && (index == 8'h0E);
      clear_frames_dropped <= top_write && (index == 8'h06);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        grant_dropped_count[p] <= '0;
      end
      dbru_dropped_count <= '0;
      frames_streamed_count <= '0;
      grants_forwarded_count <= '0;
      frames_dropped_count <= '0;
    end else begin
      // a write clears the counter, and an event of the same cycle still counts
      for (int p = 0; p < 4; p++) begin
        grant_dropped_count[p] <= (clear_grant_dropped[p] ? 32'd0 : grant_dropped_count[p]) + 32'(grant_dropped[p]);
      end
      dbru_dropped_count <= (clear_dbru_dropped ? 32'd0 : dbru_dropped_count) + 32'(dbru_dropped);
      frames_streamed_count <= (clear_frames_streamed ? 32'd0 : frames_streamed_count) + 32'(frame_streamed);
      grants_forwarded_count <= (clear_grants_forwarded ? 32'd0 : grants_forwarded_count) + 32'(grant_forwarded);
      frames_dropped_count <= (clear_frames_dropped ? 32'd0 : frames_dropped_count)
                              + 32'(frame_dropped[0]) + 32'(frame_dropped[1]) + 32'(frame_dropped[2])
                              + 32'(frame_dropped[3]);
    end
  end

  // register reads
  // The top registers are read through a register loaded every cycle, and a
  // partition's read data is taken with its acknowledge alone, so that neither
  // the index decode nor the target select reaches the read data flops.
  logic [31:0] top_rdata;
  logic [31:0] top_rdata_q;
  logic [31:0] part_rdata;

  always_comb begin
    case (index)
      8'h00: top_rdata = TOP_ID;
      8'h01: top_rdata = {28'd0, soft_reset};
      8'h02: top_rdata = {28'd0, stop_enable};
      8'h03: top_rdata = {20'd0, clock_status};
      8'h04: top_rdata = {26'd0, page_quota};
      8'h05: top_rdata = {9'd0, free_pages[1], 9'd0, free_pages[0]};
      8'h06: top_rdata = frames_dropped_count;
      8'h08: top_rdata = grant_dropped_count[0];
      8'h09: top_rdata = grant_dropped_count[1];
      8'h0A: top_rdata = grant_dropped_count[2];
      8'h0B: top_rdata = grant_dropped_count[3];
      8'h0C: top_rdata = dbru_dropped_count;
      8'h0D: top_rdata = frames_streamed_count;
      8'h0E: top_rdata = grants_forwarded_count;
      default: top_rdata = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    top_rdata_q <= top_rdata;
  end

  always_comb begin
    part_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      if (reg_ack[p]) begin
        part_rdata = part_rdata | reg_rdata[p];
      end
    end
  end

  // access sequence
  always_comb begin
    wake = '0;
    if (core_state == CORE_WAKE || core_state == CORE_WAIT) begin
      wake[target] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      target <= '0;
      soft_reset <= '0;
      stop_enable <= '0;
      page_quota <= 6'd24;
      reg_req <= '0;
      reg_wr <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen) begin
            core_busy <= 1'b1;
            target <= 2'(held_space[1:0] - 2'd1);
            if (top_access) begin
              core_state <= CORE_ACK;
              core_ack <= 1'b1;
              if (held_wr) begin
                if (index == 8'h01) begin
                  soft_reset <= held_wdata[3:0];
                end
                if (index == 8'h02) begin
                  stop_enable <= held_wdata[3:0];
                end
                if (index == 8'h04) begin
                  page_quota <= held_wdata[5:0];
                end
              end
            end else if (part_access) begin
              core_state <= CORE_WAKE;
            end else begin
              core_state <= CORE_ACK;
              core_ack <= 1'b1;
            end
          end
        end
        CORE_WAKE: begin
          if (part_mask[target]) begin
            core_state <= CORE_ACK;
            core_ack <= 1'b1;
          end else if (part_ready[target]) begin
            core_state <= CORE_WAIT;
            reg_req[target] <= 1'b1;
            reg_wr <= held_wr;
            reg_addr <= index;
            reg_wdata <= held_wdata;
          end
        end
        CORE_WAIT: begin
          if (reg_ack[target]) begin
            core_state <= CORE_ACK;
            core_ack <= 1'b1;
          end else if (part_mask[target]) begin
            core_state <= CORE_ACK;
            core_ack <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
            core_busy <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // An acknowledge can already be on its way to reg_clk when rst_n asserts, and the reg_clk side then
  // takes the read data during the reset. So the read data has no reset and holds its value.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_seen) begin
      core_rdata <= (top_access && !held_wr) ? top_rdata_q : 32'd0;
    end else if (core_state == CORE_WAIT && reg_ack[target]) begin
      core_rdata <= held_wr ? 32'd0 : part_rdata;
    end
  end

endmodule
