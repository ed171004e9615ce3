// Asynchronous FIFO with Gray pointers

module scu_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 2
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDR_WIDTH:0]   write_used,

  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  read_pop,
  output logic                  read_available,
  output logic [ADDR_WIDTH:0]   read_used,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_seen;
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_seen;
  logic [ADDR_WIDTH:0] read_binary_seen;
  logic [ADDR_WIDTH:0] write_binary_seen;

  // Write side
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable && write_binary[ADDR_WIDTH-1:0] == entry[ADDR_WIDTH-1:0]) begin
        memory[entry] <= write_data;
      end
    end
  end

  // Read pointer into the write side
  scu_sync #(.WIDTH(ADDR_WIDTH + 1)) u_read_gray_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin
      read_binary_seen[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  assign write_used = write_binary - read_binary_seen;

  // Read side
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_available) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Write pointer into the read side
  scu_sync #(.WIDTH(ADDR_WIDTH + 1)) u_write_gray_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  // Decode the synchronized write pointer
  always_comb begin
    write_binary_seen[ADDR_WIDTH] = write_gray_seen[ADDR_WIDTH];
    for (int bit_index = ADDR_WIDTH - 1; bit_index >= 0; bit_index--) begin
      write_binary_seen[bit_index] = write_binary_seen[bit_index + 1] ^ write_gray_seen[bit_index];
    end
  end

  assign read_available = write_gray_seen != read_gray;
  assign read_used = write_binary_seen - read_binary;

  // Words are read only after read_available, which follows from the synchronized write pointer
  assign read_data = memory[read_binary[ADDR_WIDTH-1:0]];

endmodule
