// Result stream

module scu_link_result (
  input  logic         net_clk,
  input  logic         net_reset,
  input  logic         net_clear,
  input  logic         net_active,
  input  logic         net_open,
  input  logic         net_aborted,
  input  logic         port_enable,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [127:0] rs_data,
  output logic         rs_last,
  output logic         net_empty,

  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         core_active,
  input  logic         core_aborted,
  output logic         core_rs_ready,
  input  logic         core_rs_push,
  input  logic [127:0] core_rs_data,
  input  logic         core_rs_last,
  output logic         core_empty
);

  localparam int ADDR_WIDTH = 1;
  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0] used;
  logic                available;
  logic [ADDR_WIDTH:0] read_used;
  logic [128:0]        read_data;
  logic [1:0]          aborted_age;
  logic                head_whole;
  logic                head_held;
  logic                drop;
  logic                pop;
  logic                load;
  logic                valid_q;
  logic                take;

  // Push result beats from the engine
  assign core_rs_ready = core_active && !core_aborted && used < DEPTH;

  scu_async_fifo #(.WIDTH(129), .ADDR_WIDTH(ADDR_WIDTH)) u_fifo (
    .write_clk     (core_clk),
    .write_clear   (core_clear),
    .write_enable  (core_rs_push && core_rs_ready),
    .write_data    ({core_rs_last, core_rs_data}),
    .write_used    (used),
    .read_clk      (net_clk),
    .read_clear    (net_clear),
    .read_pop      (pop),
    .read_available(available),
    .read_used     (read_used),
    .read_data     (read_data)
  );

  // Let the abort flag settle
  // An abort stops the pushes. The write pointer of the last beat pushed before it crosses ahead of the flag, and
  // two more cycles leave room for a synchronizer that resolves late.
  always_ff @(posedge net_clk) begin
    if (net_reset) begin
      aborted_age <= '0;
    end else begin
      aborted_age <= {aborted_age[0], net_aborted};
    end
  end

  // Keep a finished job's beats through an abort
  // After an abort only a beat 1, or a beat 0 with its beat 1 behind it, is offered. A beat 0 still last in the
  // FIFO once the flag has settled belongs to the job that the abort ended, and is dropped.
  assign head_whole = read_data[128] || read_used > 1;
  assign head_held = net_aborted && !head_whole;

  // Offer the next beat, or drop it while closed
  // An offered beat stays until it is taken, so only the network reset withdraws it.
  assign take = rs_valid && rs_ready;
  assign load = net_open && available && !head_held && (!valid_q || take);
  assign drop = net_active && available && (!net_open || (head_held && aborted_age == 2'b11));
  assign pop = load || drop;

  always_ff @(posedge net_clk) begin
    if (net_reset) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (take) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge net_clk) begin
    if (load) begin
      rs_last <= read_data[128];
      rs_data <= read_data[127:0];
    end
  end

  assign rs_valid = valid_q && port_enable;
  assign net_empty = !valid_q && !available;
  assign core_empty = used == '0;

endmodule
