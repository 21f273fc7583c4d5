// Refill words wait in a two-entry queue and leave through the fill output
// register, which lines up with the map engine output register. A grant in one
// cycle loads the oldest word in the next, with fill_en high for that cycle
// only. Two entries let the parser refill the queue from registered state while
// grants arrive every cycle.
module refill_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_push,
  input  logic [3:0]  word_partitions,
  input  logic [3:0]  word_bank,
  input  logic [7:0]  word_address,
  input  logic [63:0] word_data,
  output logic        queue_room,
  output logic        queue_empty,

  output logic        fill_req,
  input  logic        fill_grant,
  output logic [3:0]  fill_en,
  output logic [3:0]  fill_bank,
  output logic [7:0]  fill_addr,
  output logic [63:0] fill_data
);

  typedef struct packed {
    logic [3:0]  partitions;
    logic [3:0]  bank;
    logic [7:0]  address;
    logic [63:0] data;
  } fill_word_t;

  fill_word_t entries [2];
  logic       write_index;
  logic       read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       pop;

  assign pop = fill_grant && (count != 2'd0);

  always_comb begin
    count_next = count;
    if (word_push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !word_push) begin
      count_next = count - 2'd1;
    end
  end

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      fill_req <= 1'b0;
      queue_room <= 1'b1;
      queue_empty <= 1'b1;
    end else begin
      count <= count_next;
      fill_req <= count_next != 2'd0;
      queue_room <= count_next != 2'd2;
      queue_empty <= count_next == 2'd0;
      if (word_push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  // The free entry takes the parser's word in every cycle with room, and the
  // push only moves the pointer. This keeps the late push off 80 enables.
  always_ff @(posedge clk) begin
    if (queue_room) begin
      entries[write_index] <= '{word_partitions, word_bank, word_address, word_data};
    end
  end

  // Fill output register
  // Bank, address and data load every cycle and mean something only while
  // fill_en is high. This keeps the late fill_grant off 76 enables.
  always_ff @(posedge clk) begin
    fill_bank <= entries[read_index].bank;
    fill_addr <= entries[read_index].address;
    fill_data <= entries[read_index].data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_en <= 4'b0000;
    end else if (pop) begin
      fill_en <= entries[read_index].partitions;
    end else begin
      fill_en <= 4'b0000;
    end
  end

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Write slot checks
  slot_after_grant : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (fill_en != 4'b0000) |-> $past(fill_grant)
  );

  push_with_room : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    word_push |-> queue_room
  );

endmodule
