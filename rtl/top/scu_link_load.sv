// Load stream into the core

module scu_link_load (
  input  logic         net_clk,
  input  logic         net_clear,
  input  logic         net_active,
  input  logic         net_open,
  input  logic         port_enable,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         net_empty,

  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         core_active,
  input  logic         core_aborted,
  output logic         core_ld_valid,
  output logic [127:0] core_ld_data,
  input  logic         core_ld_pop,
  input  logic         core_window_open,
  input  logic [12:0]  core_window_beats,
  output logic         core_empty
);

  localparam int ADDR_WIDTH = 3;
  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                ready_q;
  logic                take;
  logic                stage_valid;
  logic [127:0]        stage_data;
  logic [ADDR_WIDTH:0] write_used;
  logic [ADDR_WIDTH+1:0] committed;
  logic [12:0]         remaining;
  logic [12:0]         remaining_next;
  logic                window_toggle;
  logic [12:0]         window_beats;
  logic                window_toggle_seen;
  logic                window_reference;
  logic                read_available;
  logic [127:0]        read_data;
  logic                read_pop;
  logic                valid_q;
  logic                take_core;
  logic                beats_left;
  logic                room_left;

  // Hold the window length for the network side
  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      window_toggle <= 1'b0;
    end else if (core_window_open) begin
      window_toggle <= !window_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_window_open) begin
      window_beats <= core_window_beats;
    end
  end

  scu_sync u_window_sync (
    .clk(net_clk),
    .d  (window_toggle),
    .q  (window_toggle_seen)
  );

  // Count the beats left in the window
  // A window that arrives while the side is closed is dropped, because it belongs to an aborted load.
  assign take = ld_valid && ready_q && port_enable;

  always_comb begin
    remaining_next = remaining;
    if (!net_open) begin
      remaining_next = '0;
    end else if (window_toggle_seen != window_reference) begin
      remaining_next = window_beats;
    end else if (take) begin
      remaining_next = remaining - 1'b1;
    end
  end

  always_ff @(posedge net_clk) begin
    remaining <= remaining_next;
    window_reference <= window_toggle_seen;
  end

  // Raise ready only with beats left and room for every beat already taken
  // Both tests are made for either value of take and then selected by it, so the port's valid input passes no
  // decrement or adder on its way to ready.
  assign committed = write_used + stage_valid;

  always_comb begin
    if (!net_open) begin
      beats_left = 1'b0;
    end else if (window_toggle_seen != window_reference) begin
      beats_left = window_beats != '0;
    end else if (take) begin
      beats_left = remaining != 13'd1;
    end else begin
      beats_left = remaining != '0;
    end
  end

  assign room_left = take ? committed < DEPTH - 1 : committed < DEPTH;

  always_ff @(posedge net_clk) begin
    if (!net_active) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= beats_left && room_left;
    end
  end

  assign ld_ready = ready_q && port_enable;

  // Register the beat at the port
  always_ff @(posedge net_clk) begin
    if (!net_active) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge net_clk) begin
    if (take) begin
      stage_data <= ld_data;
    end
  end

  scu_async_fifo #(.WIDTH(128), .ADDR_WIDTH(ADDR_WIDTH)) u_fifo (
    .write_clk     (net_clk),
    .write_clear   (net_clear),
    .write_enable  (stage_valid && net_active),
    .write_data    (stage_data),
    .write_used    (write_used),
    .read_clk      (core_clk),
    .read_clear    (core_clear),
    .read_pop      (read_pop),
    .read_available(read_available),
    .read_used     (),
    .read_data     (read_data)
  );

  assign net_empty = !ready_q && !stage_valid && write_used == '0;

  // Present one beat to the engine, or drop it while aborted
  assign take_core = valid_q && (core_ld_pop || core_aborted);
  assign read_pop = core_active && read_available && (!valid_q || take_core);

  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      valid_q <= 1'b0;
    end else if (read_pop) begin
      valid_q <= 1'b1;
    end else if (take_core) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pop) begin
      core_ld_data <= read_data;
    end
  end

  assign core_ld_valid = valid_q && !core_aborted;
  assign core_empty = !valid_q && !read_available;

endmodule
