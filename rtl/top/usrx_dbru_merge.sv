// DBRu reports of the four partitions merged in arrival order
module usrx_dbru_merge #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] in_valid,
  input  logic [3:0] in_port,
  input  logic [3:0][13:0] in_alloc_id,
  input  logic [3:0][23:0] in_report,

  output logic dbru_valid,
  output logic [2:0] dbru_port,
  output logic [13:0] dbru_alloc_id,
  output logic [23:0] dbru_report,
  input  logic dbru_ready,

  output logic [2:0] dropped
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [40:0] queue [DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;
  logic [DEPTH-1:0] rd_slot;
  logic [40:0] head;
  logic [PTR_BITS:0] count;
  logic [PTR_BITS:0] space;
  logic [3:0][2:0] rank;
  logic [3:0] accept;
  logic [2:0] accepted;
  logic [2:0] arrived;
  logic pop;

  // same cycle: the lower partition goes first
  assign space = DEPTH[PTR_BITS:0] - count;

  always_comb begin
    logic [2:0] position;
    position = '0;
    accepted = '0;
    arrived = '0;
    for (int p = 0; p < 4; p++) begin
      rank[p] = position;
      accept[p] = in_valid[p] && ({{(PTR_BITS - 2){1'b0}}, position} < space);
      if (in_valid[p]) begin
        position = position + 3'd1;
        arrived = arrived + 3'd1;
      end
      if (accept[p]) begin
        accepted = accepted + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (accept[p]) begin
        queue[wr_ptr + PTR_BITS'(rank[p])] <= {p[1:0], in_port[p], in_alloc_id[p], in_report[p]};
      end
    end
  end

  // The head is read through an AND-OR mux on a one-hot read slot, because a
  // binary pointer's select tree over the queue took most of the cycle.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (rd_slot[e]) begin
        head = head | queue[e];
      end
    end
  end

  assign pop = (count != '0) && (!dbru_valid || dbru_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_slot <= DEPTH'(1);
      count <= '0;
      dropped <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_BITS'(accepted);
      if (pop) begin
        rd_slot <= {rd_slot[DEPTH-2:0], rd_slot[DEPTH-1]};
      end
      count <= count + (PTR_BITS + 1)'(accepted) - (PTR_BITS + 1)'(pop);
      dropped <= arrived - accepted;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbru_valid <= 1'b0;
      dbru_port <= '0;
      dbru_alloc_id <= '0;
      dbru_report <= '0;
    end else if (pop) begin
      dbru_valid <= 1'b1;
      {dbru_port, dbru_alloc_id, dbru_report} <= head;
    end else if (dbru_ready) begin
      dbru_valid <= 1'b0;
    end
  end

endmodule
