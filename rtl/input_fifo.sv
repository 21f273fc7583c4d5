// The input FIFO carries stream beats from the fabric clock to the core clock
// through sixteen flop entries and Gray pointers. Each entry holds the 64 data
// bits, tlast and a start-of-packet bit that the fabric side derives from the
// previous accepted beat. Either side's reset clears its own pointer, and each
// side waits for the other to be out of reset before it writes or reads again.
module input_fifo (
  input  logic        s_axis_aclk,
  input  logic        fabric_rst_n,
  input  logic        fabric_clear_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear_n,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic        word_start,
  input  logic        word_take
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam int WORD_BITS = 66;

  logic [WORD_BITS-1:0] entries [DEPTH];

  logic                    fabric_reset;
  logic                    fabric_running;
  logic                    core_running_fabric;
  logic                    accept;
  logic                    next_is_start;
  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic                    beat_last;
  logic                    beat_start;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_fabric;
  logic [POINTER_BITS-1:0] read_binary_fabric;
  logic [POINTER_BITS-1:0] read_pointer_fabric;
  logic [POINTER_BITS-1:0] used;
  logic [POINTER_BITS:0]   committed;
  logic                    room;
  logic                    ready;

  logic                    core_reset;
  logic                    core_running;
  logic                    fabric_running_core;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [DEPTH-1:0]        read_select;
  logic [WORD_BITS-1:0]    read_word;
  logic                    filled;
  logic                    read;

  // Fabric side
  assign fabric_reset = !fabric_rst_n || !fabric_clear_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Ready is gated by the synchronized resets, so that it drops in their
  // first cycle and not one cycle later.
  assign s_axis_tready = ready && fabric_rst_n && fabric_clear_n;

  always_ff @(posedge s_axis_aclk) begin
    if (fabric_reset) begin
      fabric_running <= 1'b0;
    end else begin
      fabric_running <= 1'b1;
    end
  end

  // Only the stream reset sets the packet position, which a core reset keeps.
  always_ff @(posedge s_axis_aclk) begin
    if (!fabric_rst_n) begin
      next_is_start <= 1'b1;
    end else if (accept) begin
      next_is_start <= s_axis_tlast;
    end
  end

  // Input register
  always_ff @(posedge s_axis_aclk) begin
    if (fabric_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge s_axis_aclk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_start <= next_is_start;
  end

  // Entry write
  always_ff @(posedge s_axis_aclk) begin
    if (beat_valid) begin
      entries[write_pointer[POINTER_BITS-2:0]] <= {beat_start, beat_last, beat_data};
    end
  end

  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge s_axis_aclk) begin
    if (fabric_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Read pointer into the fabric clock
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    sync_bit u_sync (
      .clk (s_axis_aclk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_fabric[bit_index])
    );
  end

  always_comb begin
    read_binary_fabric[POINTER_BITS-1] = read_gray_fabric[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_fabric[bit_index] = read_binary_fabric[bit_index+1] ^ read_gray_fabric[bit_index];
    end
  end

  always_ff @(posedge s_axis_aclk) begin
    if (fabric_reset) begin
      read_pointer_fabric <= '0;
    end else begin
      read_pointer_fabric <= read_binary_fabric;
    end
  end

  sync_bit u_core_running_sync (
    .clk (s_axis_aclk),
    .d   (core_running),
    .q   (core_running_fabric)
  );

  // The count assumes a beat is accepted in the current cycle whenever ready
  // is high, which keeps tvalid off this path. The beat in the input register
  // and the one now on the port both still need an entry.
  assign used = write_pointer - read_pointer_fabric;
  assign committed = (POINTER_BITS + 1)'(used)
                   + (POINTER_BITS + 1)'(beat_valid)
                   + (POINTER_BITS + 1)'(ready);
  assign room = committed < (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge s_axis_aclk) begin
    if (fabric_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= fabric_running && core_running_fabric && room;
    end
  end

  // Core side
  assign core_reset = !rst_n || !core_clear_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );
  end

  sync_bit u_fabric_running_sync (
    .clk (clk),
    .d   (fabric_running),
    .q   (fabric_running_core)
  );

  // Output word register
  assign filled = write_gray_core != read_gray;
  assign read = fabric_running_core && filled && (!word_valid || word_take);
  assign read_next = read_pointer + 1'b1;

  // The entry is picked by a one-hot copy of the read pointer, which keeps a
  // decoder out of the path into the 66 word bits.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
      word_valid <= 1'b0;
    end else if (read) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | (entries[entry] & {WORD_BITS{read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      {word_start, word_last, word_data} <= read_word;
    end
  end

endmodule
