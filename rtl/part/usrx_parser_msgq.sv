// Buffer message queue of 16 entries in four banks of four, so that up to four messages enter in one cycle.
// The k-th valid message of a cycle goes to bank (write pointer + k) mod 4, so every bank takes at most one
// message a cycle and every entry is loaded from its bank alone. The head leaves every cycle, since the top
// never holds the partition's messages back.
module usrx_parser_msgq (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] push_valid,
  input  logic [3:0][85:0] push_message,
  output logic [4:0] count,

  output logic pm_valid,
  output logic [1:0] pm_op,
  output logic pm_port,
  output logic [5:0] pm_page,
  output logic [4:0] pm_addr,
  output logic [7:0] pm_mask,
  output logic [63:0] pm_data
);

  localparam int BANKS = 4;
  localparam int ROWS = 4;

  // entry {row, bank} holds slot {row, bank}
  logic [BANKS*ROWS-1:0][85:0] storage;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0][1:0] rank;
  logic [2:0] push_count;

  // rank of each message among the valid ones
  always_comb begin
    push_count = '0;
    for (int k = 0; k < 4; k++) begin
      rank[k] = push_count[1:0];
      push_count = push_count + 3'(push_valid[k]);
    end
  end

  // input crossbar
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][85:0] bank_message;
  logic [BANKS-1:0][1:0] bank_row;
  logic [BANKS-1:0][1:0] bank_rank;
  logic [BANKS-1:0][3:0] bank_slot;
  logic [BANKS-1:0][1:0] bank_source;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = 2'(b) - write_pointer[1:0];
      bank_slot[b] = write_pointer + 4'(bank_rank[b]);
      bank_row[b] = bank_slot[b][3:2];
      bank_write[b] = 1'b0;
      bank_source[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (push_valid[k] && rank[k] == bank_rank[b]) begin
          bank_write[b] = 1'b1;
          bank_source[b] = 2'(k);
        end
      end
      bank_message[b] = push_message[bank_source[b]];
    end
  end

  // storage, one load enable per entry
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b] && bank_row[b] == 2'(r)) begin
          storage[BANKS * r + b] <= bank_message[b];
        end
      end
    end
  end

  // pointers
  logic pop;
  assign pop = (count != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pm_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer <= read_pointer + 4'(pop);
      count <= count + 5'(push_count) - 5'(pop);
      pm_valid <= pop;
    end
  end

  // head
  always_ff @(posedge clk) begin
    {pm_op, pm_port, pm_page, pm_addr, pm_mask, pm_data} <= storage[read_pointer];
  end

endmodule
