// Codeword slots of the decoder: free set and completion queue
module usrx_slot_manager (
  input  logic clk,
  input  logic rst_n,

  // allocation by the syndrome unit
  input  logic alloc_take,
  output logic [2:0] alloc_slot,
  output logic alloc_ready,

  // syndromes stored
  input  logic push_valid,
  input  logic [2:0] push_slot,

  // solver
  output logic kes_valid,
  output logic [2:0] kes_slot,
  input  logic kes_take,
  input  logic kes_done,

  // coefficient load of the Chien/Forney unit
  output logic load_valid,
  output logic [2:0] load_slot,
  input  logic load_take,

  // codeword reads of the Chien/Forney unit
  output logic read_valid,
  output logic [2:0] read_slot,
  input  logic read_take,

  // status sent
  input  logic release_slot,

  output logic all_free
);

  logic [7:0] free_set;
  logic [7:0] free_next;
  logic [7:0] take_mask;
  logic [7:0] release_mask;
  logic [2:0] queue [8];

  // The queue holds slot numbers in completion order. Each stage walks it with its own pointer,
  // and the head is freed when the status goes out.
  logic [3:0] tail_ptr;
  logic [3:0] kes_ptr;
  logic [3:0] kes_done_ptr;
  logic [3:0] load_ptr;
  logic [3:0] read_ptr;
  logic [3:0] head_ptr;

  // lowest free slot
  always_comb begin
    alloc_slot = '0;
    for (int s = 7; s >= 0; s--)
      if (free_set[s])
        alloc_slot = 3'(s);
  end

  assign take_mask = alloc_take ? (8'd1 << alloc_slot) : 8'd0;
  assign release_mask = release_slot ? (8'd1 << queue[head_ptr[2:0]]) : 8'd0;
  assign free_next = (free_set & ~take_mask) | release_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_set <= 8'hFF;
      alloc_ready <= 1'b0;
      all_free <= 1'b1;
    end else begin
      free_set <= free_next;
      alloc_ready <= |free_next;
      all_free <= &free_next;
    end
  end

  // completion queue
  always_ff @(posedge clk) begin
    if (push_valid)
      queue[tail_ptr[2:0]] <= push_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      kes_ptr <= '0;
      kes_done_ptr <= '0;
      load_ptr <= '0;
      read_ptr <= '0;
      head_ptr <= '0;
    end else begin
      if (push_valid)
        tail_ptr <= tail_ptr + 4'd1;
      if (kes_take)
        kes_ptr <= kes_ptr + 4'd1;
      if (kes_done)
        kes_done_ptr <= kes_done_ptr + 4'd1;
      if (load_take)
        load_ptr <= load_ptr + 4'd1;
      if (read_take)
        read_ptr <= read_ptr + 4'd1;
      if (release_slot)
        head_ptr <= head_ptr + 4'd1;
    end
  end

  assign kes_valid = kes_ptr != tail_ptr;
  assign kes_slot = queue[kes_ptr[2:0]];
  assign load_valid = load_ptr != kes_done_ptr;
  assign load_slot = queue[load_ptr[2:0]];
  assign read_valid = read_ptr != tail_ptr;
  assign read_slot = queue[read_ptr[2:0]];

endmodule
