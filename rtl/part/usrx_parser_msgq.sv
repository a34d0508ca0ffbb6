// Buffer message queue, 32 entries in four banks so that four messages can enter in one cycle.
// The head leaves every cycle, since the top never holds the partition's messages back.
module usrx_parser_msgq (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] push_valid,
  input  logic [3:0][85:0] push_message,
  output logic [5:0] count,

  output logic pm_valid,
  output logic [1:0] pm_op,
  output logic pm_port,
  output logic [5:0] pm_page,
  output logic [4:0] pm_addr,
  output logic [7:0] pm_mask,
  output logic [63:0] pm_data
);

  logic [85:0] bank [4][8];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [3:0][4:0] slot_pointer;
  logic [2:0] push_count;

  // place of each pushed message, counted over the valid ones before it
  always_comb begin
    push_count = '0;
    for (int k = 0; k < 4; k++) begin
      slot_pointer[k] = write_pointer + 5'(push_count);
      push_count = push_count + 3'(push_valid[k]);
    end
  end

  logic pop;
  assign pop = (count != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pm_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(push_count);
      read_pointer <= read_pointer + 5'(pop);
      count <= count + 6'(push_count) - 6'(pop);
      pm_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (push_valid[k] && slot_pointer[k][1:0] == 2'(b)) begin
          bank[b][slot_pointer[k][4:2]] <= push_message[k];
        end
      end
    end
    {pm_op, pm_port, pm_page, pm_addr, pm_mask, pm_data} <= bank[read_pointer[1:0]][read_pointer[4:2]];
  end

endmodule
