// Transcript link

module scu_link_transcript (
  input  logic         net_clk,
  input  logic         net_reset,
  input  logic         net_clear,
  input  logic         net_active,
  input  logic         net_open,
  input  logic         port_enable,
  output logic         tr_poly_valid,
  input  logic         tr_poly_ready,
  output logic [95:0]  tr_poly_data,
  input  logic         tr_chal_valid,
  output logic         tr_chal_ready,
  input  logic [31:0]  tr_chal_data,
  output logic         net_empty,

  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         core_active,
  input  logic         core_aborted,
  output logic         core_poly_ready,
  input  logic         core_poly_push,
  input  logic [95:0]  core_poly_data,
  output logic         core_chal_valid,
  output logic [31:0]  core_chal_data,
  input  logic         core_chal_pop,
  output logic         core_empty
);

  localparam int ADDR_WIDTH = 1;
  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0] poly_used;
  logic                poly_available;
  logic [95:0]         poly_read_data;
  logic                poly_pop;
  logic                poly_load;
  logic                poly_valid_q;
  logic                poly_take;
  logic                owed;
  logic                owed_next;
  logic                chal_ready_q;
  logic                chal_take;
  logic [ADDR_WIDTH:0] chal_used;
  logic [ADDR_WIDTH+1:0] chal_committed;
  logic                chal_available;
  logic [31:0]         chal_read_data;
  logic                chal_pop;
  logic                chal_valid_q;
  logic                chal_take_core;

  // Push round polynomials from the engine
  assign core_poly_ready = core_active && !core_aborted && poly_used < DEPTH;

  scu_async_fifo #(.WIDTH(96), .ADDR_WIDTH(ADDR_WIDTH)) u_poly_fifo (
    .write_clk     (core_clk),
    .write_clear   (core_clear),
    .write_enable  (core_poly_push && core_poly_ready),
    .write_data    (core_poly_data),
    .write_used    (poly_used),
    .read_clk      (net_clk),
    .read_clear    (net_clear),
    .read_pop      (poly_pop),
    .read_available(poly_available),
    .read_used     (),
    .read_data     (poly_read_data)
  );

  // Offer the next polynomial, or drop it while closed
  // An offered polynomial stays until it is taken, so only the network reset withdraws it. The output register
  // loads only while empty, so tr_poly_ready reaches no data enable: the port path is one input delay of 500 ps
  // into a wide register, and one polynomial a round needs no back-to-back beats.
  assign poly_take = tr_poly_valid && tr_poly_ready;
  assign poly_load = net_open && poly_available && !poly_valid_q;
  assign poly_pop = poly_load || (net_active && !net_open && poly_available);

  always_ff @(posedge net_clk) begin
    if (net_reset) begin
      poly_valid_q <= 1'b0;
    end else if (poly_load) begin
      poly_valid_q <= 1'b1;
    end else if (poly_take) begin
      poly_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge net_clk) begin
    if (poly_load) begin
      tr_poly_data <= poly_read_data;
    end
  end

  assign tr_poly_valid = poly_valid_q && port_enable;

  // Track the challenge owed for a taken polynomial
  always_comb begin
    owed_next = owed;
    if (!net_open) begin
      owed_next = 1'b0;
    end else if (poly_take) begin
      owed_next = 1'b1;
    end else if (chal_take) begin
      owed_next = 1'b0;
    end
  end

  always_ff @(posedge net_clk) begin
    owed <= owed_next;
  end

  // Take a challenge only while one is owed
  assign chal_take = tr_chal_valid && tr_chal_ready;
  assign chal_committed = chal_used + chal_take;

  always_ff @(posedge net_clk) begin
    if (!net_active) begin
      chal_ready_q <= 1'b0;
    end else begin
      chal_ready_q <= net_open && owed_next && chal_committed < DEPTH;
    end
  end

  assign tr_chal_ready = chal_ready_q && port_enable;

  scu_async_fifo #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH)) u_chal_fifo (
    .write_clk     (net_clk),
    .write_clear   (net_clear),
    .write_enable  (chal_take && net_active),
    .write_data    (tr_chal_data),
    .write_used    (chal_used),
    .read_clk      (core_clk),
    .read_clear    (core_clear),
    .read_pop      (chal_pop),
    .read_available(chal_available),
    .read_used     (),
    .read_data     (chal_read_data)
  );

  assign net_empty = !poly_valid_q && !poly_available && !chal_ready_q && chal_used == '0;

  // Present one challenge to the engine, or drop it while aborted
  assign chal_take_core = chal_valid_q && (core_chal_pop || core_aborted);
  assign chal_pop = core_active && chal_available && (!chal_valid_q || chal_take_core);

  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      chal_valid_q <= 1'b0;
    end else if (chal_pop) begin
      chal_valid_q <= 1'b1;
    end else if (chal_take_core) begin
      chal_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (chal_pop) begin
      core_chal_data <= chal_read_data;
    end
  end

  assign core_chal_valid = chal_valid_q && !core_aborted;
  assign core_empty = !chal_valid_q && !chal_available && poly_used == '0;

endmodule
