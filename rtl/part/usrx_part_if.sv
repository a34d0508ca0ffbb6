// Partition interface: boundary registers, page pools, stop handshake and register slave.
// Every input from the top is registered before use and every output to the top leaves a flip-flop. Each port
// keeps SPARE_PAGES pages on hand or requested, so that the parser always finds a page when a frame starts.
// The stop acknowledge is given only while every unit reports idle and nothing is held at the boundary.
module usrx_part_if
  import usrx_pkg::*;
#(
  parameter int CHIEN_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  // from the top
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
  // Counter writes clear whatever the data, and no register is wider than 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // to the top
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

  // scheduler
  output logic gq_valid,
  output logic [63:0] gq_data,
  output logic [14:0] up_time_reg,
  output logic [15:0] burst_idle_timeout,
  input  logic sched_idle,

  // decoder
  input  logic cs_valid,
  input  logic cs_port,
  input  logic cs_uncorrectable,
  input  logic [3:0] cs_nerr,
  input  logic dec_idle,

  // parser
  output logic [1:0] pg_avail,
  output logic [5:0] pg_num0,
  output logic [5:0] pg_num1,
  input  logic [1:0] pg_take,
  input  logic pm_valid,
  input  logic [1:0] pm_op,
  input  logic pm_port,
  input  logic [5:0] pm_page,
  input  logic [4:0] pm_addr,
  input  logic [7:0] pm_mask,
  input  logic [63:0] pm_data,
  input  logic pd_valid,
  input  logic pd_port,
  input  logic [13:0] pd_alloc_id,
  input  logic [23:0] pd_report,
  input  logic parser_idle,
  input  logic [1:0] held_any,
  output logic us_tick,
  output logic [15:0] reasm_timeout,

  // events and pair state
  input  logic [31:0] ev_port0,
  input  logic [31:0] ev_port1,
  input  logic rx_down
);

  // input registers
  logic page_valid_reg;
  logic page_port_reg;
  logic [5:0] page_num_reg;
  logic stop_req_reg;
  logic reg_req_reg;
  logic reg_wr_reg;
  logic [7:0] reg_addr_reg;
  logic [15:0] reg_wdata_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gq_valid <= 1'b0;
      gq_data <= '0;
      up_time_reg <= '0;
      page_valid_reg <= 1'b0;
      page_port_reg <= 1'b0;
      page_num_reg <= '0;
      stop_req_reg <= 1'b0;
      reg_req_reg <= 1'b0;
      reg_wr_reg <= 1'b0;
      reg_addr_reg <= '0;
      reg_wdata_reg <= '0;
    end else begin
      gq_valid <= grant_valid;
      gq_data <= grant_data;
      up_time_reg <= up_time;
      page_valid_reg <= page_valid;
      page_port_reg <= page_port;
      page_num_reg <= page_num;
      stop_req_reg <= stop_req;
      reg_req_reg <= reg_req;
      reg_wr_reg <= reg_wr;
      reg_addr_reg <= reg_addr;
      reg_wdata_reg <= reg_wdata[15:0];
    end
  end

  // page pools
  logic [5:0] pool_head [2];
  logic [1:0] pages_wanted;

  for (genvar p = 0; p < 2; p++) begin : g_pool
    logic [5:0] pool [4];
    logic [1:0] pool_wr;
    logic [1:0] pool_rd;
    logic [2:0] pool_count;
    logic [1:0] requested;
    logic arrive;
    logic take;

    assign arrive = page_valid_reg && (page_port_reg == 1'(p)) && (pool_count != 3'd4);
    assign take = pg_take[p] && (pool_count != '0);
    assign pool_head[p] = pool[pool_rd];
    assign pg_avail[p] = (pool_count != '0);
    assign pages_wanted[p] = ({1'b0, pool_count} + {2'b0, requested}) < 4'(SPARE_PAGES);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pool_wr <= '0;
        pool_rd <= '0;
        pool_count <= '0;
        requested <= '0;
        page_req[p] <= 1'b0;
      end else begin
        if (arrive) begin
          pool_wr <= pool_wr + 2'd1;
        end
        if (take) begin
          pool_rd <= pool_rd + 2'd1;
        end
        pool_count <= pool_count + 3'(arrive) - 3'(take);
        page_req[p] <= pages_wanted[p];
        if (pages_wanted[p] && !(page_valid_reg && page_port_reg == 1'(p))) begin
          requested <= requested + 2'd1;
        end else if (!pages_wanted[p] && page_valid_reg && page_port_reg == 1'(p) && requested != '0) begin
          requested <= requested - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        pool[pool_wr] <= page_num_reg;
      end
    end
  end

  assign pg_num0 = pool_head[0];
  assign pg_num1 = pool_head[1];

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid <= 1'b0;
      buf_op <= '0;
      buf_port <= 1'b0;
      buf_page <= '0;
      buf_addr <= '0;
      buf_mask <= '0;
      buf_data <= '0;
      dbru_valid <= 1'b0;
      dbru_port <= 1'b0;
      dbru_alloc_id <= '0;
      dbru_report <= '0;
    end else begin
      buf_valid <= pm_valid;
      buf_op <= pm_op;
      buf_port <= pm_port;
      buf_page <= pm_page;
      buf_addr <= pm_addr;
      buf_mask <= pm_mask;
      buf_data <= pm_data;
      dbru_valid <= pd_valid;
      dbru_port <= pd_port;
      dbru_alloc_id <= pd_alloc_id;
      dbru_report <= pd_report;
    end
  end

  // microsecond tick
  logic [6:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      us_tick <= 1'b0;
    end else begin
      us_tick <= (tick_count == 7'(US_CYCLES - 1));
      if (tick_count == 7'(US_CYCLES - 1)) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_count + 7'd1;
      end
    end
  end

  // register slave
  logic reg_busy;
  logic units_idle;
  logic idle;

  usrx_part_regs #(
    .CHIEN_WIDTH(CHIEN_WIDTH)
  ) u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .req(reg_req_reg),
    .wr(reg_wr_reg),
    .addr(reg_addr_reg),
    .wdata(reg_wdata_reg),
    .ack(reg_ack),
    .rdata(reg_rdata),
    .ev_port0(ev_port0),
    .ev_port1(ev_port1),
    .cs_valid(cs_valid),
    .cs_port(cs_port),
    .cs_uncorrectable(cs_uncorrectable),
    .cs_nerr(cs_nerr),
    .idle(units_idle),
    .rx_down(rx_down),
    .held_any(held_any),
    .reasm_timeout(reasm_timeout),
    .burst_idle_timeout(burst_idle_timeout)
  );

  // stop handshake
  logic [2:0] reg_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_in_flight <= '0;
    end else begin
      reg_in_flight <= {reg_in_flight[1:0], reg_req_reg};
    end
  end

  // A page still on its way back would arrive at a stopped clock, so outstanding requests count as busy.
  assign reg_busy = reg_req_reg || (reg_in_flight != '0) || reg_ack;
  assign units_idle = sched_idle && dec_idle && parser_idle && !pm_valid && !pd_valid && !buf_valid && !dbru_valid
                      && (page_req == '0) && !page_valid_reg && (pages_wanted == '0)
                      && (g_pool[0].requested == '0) && (g_pool[1].requested == '0);
  assign idle = units_idle && !reg_busy && !gq_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_ack <= 1'b0;
    end else begin
      stop_ack <= stop_req_reg && idle;
    end
  end

endmodule
