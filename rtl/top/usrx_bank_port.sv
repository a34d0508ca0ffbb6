// Access arbiter and macro registers of one burst-buffer bank.
// Every write is taken at once, into the macro register or into a side register that goes to the macro
// in the next cycle, so a clash never stalls a message queue unless the side register is still taken.
module usrx_bank_port (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] wr_valid,
  input  logic [1:0][8:0] wr_addr,
  input  logic [1:0][7:0] wr_mask,
  input  logic [1:0][63:0] wr_data,
  output logic [1:0] wr_grant,

  input  logic rd_valid,
  input  logic [8:0] rd_addr,
  output logic rd_grant,
  output logic rd_return,
  output logic [63:0] rd_data,

  output logic sram_men,
  output logic sram_wen,
  output logic sram_ren,
  output logic [8:0] sram_addr,
  output logic [63:0] sram_din,
  output logic [7:0] sram_mask,
  input  logic [63:0] sram_dout
);

  logic side_valid;
  logic [8:0] side_addr;
  logic [7:0] side_mask;
  logic [63:0] side_data;
  logic prefer_second;
  logic first_to_macro;
  logic second_to_macro;
  logic first_to_side;
  logic second_to_side;
  logic read_to_macro;
  logic read_done;

  // The side register drains first. Otherwise a read may pass a single new write, which then waits
  // aside for a cycle, so that the stream is not starved by a steady write load. Of two new writes the
  // preferred one goes to the macro and the other aside. A write is never held back by a read.
  always_comb begin
    first_to_macro = 1'b0;
    second_to_macro = 1'b0;
    first_to_side = 1'b0;
    second_to_side = 1'b0;
    read_to_macro = 1'b0;
    if (side_valid) begin
      if (&wr_valid) begin
        first_to_side = !prefer_second;
        second_to_side = prefer_second;
      end else begin
        first_to_side = wr_valid[0];
        second_to_side = wr_valid[1];
      end
    end else if (&wr_valid) begin
      first_to_macro = !prefer_second;
      second_to_macro = prefer_second;
      first_to_side = prefer_second;
      second_to_side = !prefer_second;
    end else if (rd_valid) begin
      read_to_macro = 1'b1;
      first_to_side = wr_valid[0];
      second_to_side = wr_valid[1];
    end else begin
      first_to_macro = wr_valid[0];
      second_to_macro = wr_valid[1];
    end
  end

  // Written out from the cases above: a write waits only for the other one of a
  // pair while the side register drains, so the grant does not depend on the read.
  assign wr_grant[0] = wr_valid[0] && !(side_valid && wr_valid[1] && prefer_second);
  assign wr_grant[1] = wr_valid[1] && !(side_valid && wr_valid[0] && !prefer_second);
  assign rd_grant = read_to_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      if (&wr_valid) begin
        prefer_second <= !prefer_second;
      end
      side_valid <= first_to_side || second_to_side;
    end
  end

  always_ff @(posedge clk) begin
    if (first_to_side) begin
      side_addr <= wr_addr[0];
      side_mask <= wr_mask[0];
      side_data <= wr_data[0];
    end else if (second_to_side) begin
      side_addr <= wr_addr[1];
      side_mask <= wr_mask[1];
      side_data <= wr_data[1];
    end
  end

  // macro inputs, every one from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= side_valid || first_to_macro || second_to_macro || read_to_macro;
      sram_wen <= side_valid || first_to_macro || second_to_macro;
      sram_ren <= read_to_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (side_valid) begin
      sram_addr <= side_addr;
      sram_din <= side_data;
      sram_mask <= side_mask;
    end else if (first_to_macro) begin
      sram_addr <= wr_addr[0];
      sram_din <= wr_data[0];
      sram_mask <= wr_mask[0];
    end else if (second_to_macro) begin
      sram_addr <= wr_addr[1];
      sram_din <= wr_data[1];
      sram_mask <= wr_mask[1];
    end else if (read_to_macro) begin
      sram_addr <= rd_addr;
    end
  end

  // The macro's DOUT goes straight into this flop, which is placed at the macro's pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      rd_return <= 1'b0;
    end else begin
      read_done <= sram_ren;
      rd_return <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rd_data <= sram_dout;
    end
  end

endmodule
