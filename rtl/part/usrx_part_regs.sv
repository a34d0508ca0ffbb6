// Partition register slave: configuration, status and per-port event counters
module usrx_part_regs
  import usrx_pkg::*;
#(
  parameter int CHIEN_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  // access, from the input registers
  input  logic req,
  input  logic wr,
  input  logic [7:0] addr,
  input  logic [15:0] wdata,
  output logic ack,
  output logic [31:0] rdata,

  // events and status
  input  logic [31:0] ev_port0,
  input  logic [31:0] ev_port1,
  input  logic cs_valid,
  input  logic cs_port,
  input  logic cs_uncorrectable,
  input  logic [3:0] cs_nerr,
  input  logic idle,
  input  logic rx_down,
  input  logic [1:0] held_any,

  // configuration
  output logic [15:0] reasm_timeout,
  output logic [15:0] burst_idle_timeout
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_REASM_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDR_BURST_IDLE_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  // address decode
  logic [1:0] counter_hit;
  logic [4:0] counter_index;

  assign counter_index = addr[4:0];
  assign counter_hit[0] = (addr[7:5] == 3'b001) && (counter_index < 5'(EV_COUNT));
  assign counter_hit[1] = (addr[7:5] == 3'b010) && (counter_index < 5'(EV_COUNT));

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reasm_timeout <= 16'd250;
      burst_idle_timeout <= 16'd64;
    end else if (req && wr) begin
      if (addr == ADDR_REASM_TIMEOUT) begin
        reasm_timeout <= wdata[15:0];
      end
      if (addr == ADDR_BURST_IDLE_TIMEOUT) begin
        burst_idle_timeout <= wdata[15:0];
      end
    end
  end

  // event counters
  logic [31:0] counters [2][EV_COUNT];
  logic [31:0] events [2];

  assign events[0] = ev_port0;
  assign events[1] = ev_port1;

  // An event in the same cycle as a clearing write is kept, so the counter reads 1 afterwards.
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar e = 0; e < EV_COUNT; e++) begin : g_event
      logic [31:0] increment;
      logic clear;

      if (e == EV_SYMBOLS_CORRECTED) begin : g_symbols
        assign increment = (cs_valid && !cs_uncorrectable && cs_port == 1'(p)) ? 32'(cs_nerr) : 32'd0;
      end else begin : g_single
        assign increment = 32'(events[p][e]);
      end

      assign clear = req && wr && counter_hit[p] && (counter_index == 5'(e));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          counters[p][e] <= '0;
        end else if (clear) begin
          counters[p][e] <= increment;
        end else begin
          counters[p][e] <= counters[p][e] + increment;
        end
      end
    end
  end

  // read, first stage
  logic read_pending;
  logic [1:0] read_counter;
  logic [31:0] read_port [2];
  logic [31:0] read_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_counter <= '0;
      read_port[0] <= '0;
      read_port[1] <= '0;
      read_other <= '0;
    end else begin
      read_pending <= req;
      if (req) begin
        read_counter <= counter_hit;
        read_port[0] <= counters[0][counter_index];
        read_port[1] <= counters[1][counter_index];
        case (addr)
          ADDR_ID: read_other <= {16'h5054, 8'd0, 8'(CHIEN_WIDTH)};
          ADDR_REASM_TIMEOUT: read_other <= {16'd0, reasm_timeout};
          ADDR_BURST_IDLE_TIMEOUT: read_other <= {16'd0, burst_idle_timeout};
          ADDR_STATUS: read_other <= {28'd0, held_any, rx_down, idle};
          default: read_other <= '0;
        endcase
      end
    end
  end

  // read, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= read_pending;
      if (read_pending) begin
        if (read_counter[0]) begin
          rdata <= read_port[0];
        end else if (read_counter[1]) begin
          rdata <= read_port[1];
        end else begin
          rdata <= read_other;
        end
      end
    end
  end

endmodule
