// Partition register slave: configuration, status and the per-port event counters.
// Every counter counts its low six bits itself and raises a carry flag when they wrap. A scan pointer per
// port visits the port's 25 counters in turn, registers the upper bits of one that has a carry waiting, and
// writes them back plus one in the next cycle. A register access takes the scan's place for that cycle and
// uses the same two stages, so a read returns the upper bits plus any waiting carry. Accesses are at most
// one in three cycles, so a pointer comes round within 38 cycles, before the low bits can wrap again.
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

  localparam int LOW_BITS = 6;
  localparam int HIGH_BITS = 32 - LOW_BITS;
  localparam int NARROW_HIGH_BITS = 16 - LOW_BITS;

  // the high-rate counters are 32 bits, the others 16
  localparam logic [31:0] WIDE_EVENTS = (32'd1 << EV_BURST_PAIRED) | (32'd1 << EV_CW_DECODED)
                                      | (32'd1 << EV_SYMBOLS_CORRECTED) | (32'd1 << EV_DBRU_OK)
                                      | (32'd1 << EV_FRAMES_CLOSED);

  // address decode
  logic [1:0] counter_space;
  logic [1:0] counter_hit;
  logic [4:0] counter_index;
  logic counter_write;

  assign counter_index = addr[4:0];
  assign counter_space[0] = (addr[7:5] == 3'b001);
  assign counter_space[1] = (addr[7:5] == 3'b010);
  assign counter_hit = counter_space & {2{counter_index < 5'(EV_COUNT)}};
  assign counter_write = req && wr && (counter_hit != 2'b00);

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

  // upper-bit path of each port, select stage then add stage
  logic [HIGH_BITS-1:0] high [2][32];
  logic [LOW_BITS-1:0] low [2][32];
  logic carry [2][32];
  logic [1:0][4:0] update_event;
  logic [1:0] update_serve;
  logic [1:0] update_clear;
  logic [1:0][HIGH_BITS-1:0] high_sum;
  logic [1:0][HIGH_BITS-1:0] high_load;
  logic [1:0][LOW_BITS-1:0] update_low;

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic access;
    logic [4:0] scan_event;
    logic [4:0] select_event;
    logic [HIGH_BITS-1:0] update_value;
    logic update_carry;

    assign access = req && counter_space[p];
    assign select_event = access ? counter_index : scan_event;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_event <= '0;
        update_serve[p] <= 1'b0;
        update_clear[p] <= 1'b0;
      end else begin
        if (!access) begin
          scan_event <= (scan_event == 5'(EV_COUNT - 1)) ? 5'd0 : scan_event + 5'd1;
        end
        update_serve[p] <= !access && carry[p][select_event];
        update_clear[p] <= access && wr && counter_hit[p];
      end
    end

    always_ff @(posedge clk) begin
      update_event[p] <= select_event;
      update_value <= high[p][select_event];
      update_carry <= carry[p][select_event];
      update_low[p] <= low[p][select_event];
    end

    assign high_sum[p] = update_value + HIGH_BITS'(update_carry);
    assign high_load[p] = update_clear[p] ? '0 : high_sum[p];
  end

  // event counters
  logic [31:0] events [2];

  assign events[0] = ev_port0;
  assign events[1] = ev_port1;

  // An event in the same cycle as a clearing write is kept, so the counter reads 1 afterwards.
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar e = 0; e < 32; e++) begin : g_event
      if (e < EV_COUNT) begin : g_counter
        localparam int WIDTH = WIDE_EVENTS[e] ? HIGH_BITS : NARROW_HIGH_BITS;

        logic clear;
        logic updated;
        logic served;
        logic [LOW_BITS-1:0] low_bits;
        logic carry_bit;
        logic new_carry;
        logic [WIDTH-1:0] high_bits;

        assign clear = counter_write && counter_hit[p] && (counter_index == 5'(e));
        assign updated = (update_serve[p] || update_clear[p]) && (update_event[p] == 5'(e));
        assign served = update_serve[p] && (update_event[p] == 5'(e));

        // low bits
        if (e == EV_SYMBOLS_CORRECTED) begin : g_symbols
          logic [3:0] increment;
          logic [LOW_BITS:0] low_sum;

          assign increment = (cs_valid && !cs_uncorrectable && cs_port == 1'(p)) ? cs_nerr : 4'd0;
          assign low_sum = {1'b0, clear ? LOW_BITS'(0) : low_bits} + (LOW_BITS + 1)'(increment);
          assign new_carry = low_sum[LOW_BITS];

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              low_bits <= '0;
            end else begin
              low_bits <= low_sum[LOW_BITS-1:0];
            end
          end
        end else begin : g_single
          logic [LOW_BITS-1:0] toggle;

          assign toggle[0] = events[p][e];
          for (genvar i = 1; i < LOW_BITS; i++) begin : g_toggle
            assign toggle[i] = toggle[i - 1] && low_bits[i - 1];
          end
          assign new_carry = toggle[LOW_BITS-1] && low_bits[LOW_BITS-1] && !clear;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              low_bits <= '0;
            end else begin
              low_bits <= clear ? LOW_BITS'(events[p][e]) : low_bits ^ toggle;
            end
          end
        end

        // A carry stays set through its add stage, so a read in between still sees it.
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            carry_bit <= 1'b0;
          end else begin
            carry_bit <= new_carry || (carry_bit && !served && !clear);
          end
        end

        // The upper bits of a cleared counter are zeroed one cycle after its low bits, which no read can see.
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            high_bits <= '0;
          end else if (updated) begin
            high_bits <= high_load[p][WIDTH-1:0];
          end
        end

        assign high[p][e] = HIGH_BITS'(high_bits);
        assign low[p][e] = low_bits;
        assign carry[p][e] = carry_bit;
      end else begin : g_none
        assign high[p][e] = '0;
        assign low[p][e] = '0;
        assign carry[p][e] = 1'b0;
      end
    end
  end

  // read, first stage for everything but the counters
  logic read_pending;
  logic [1:0] read_counter;
  logic read_wide;
  logic [31:0] read_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_counter <= '0;
      read_wide <= 1'b0;
      read_other <= '0;
    end else begin
      read_pending <= req;
      if (req) begin
        read_counter <= counter_hit;
        read_wide <= WIDE_EVENTS[counter_index];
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
  logic read_port;
  logic [HIGH_BITS-1:0] read_high;

  assign read_port = read_counter[1];
  assign read_high = read_wide ? high_sum[read_port] : HIGH_BITS'(high_sum[read_port][NARROW_HIGH_BITS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= read_pending;
      if (read_pending) begin
        rdata <= (read_counter != 2'b00) ? {read_high, update_low[read_port]} : read_other;
      end
    end
  end

endmodule
