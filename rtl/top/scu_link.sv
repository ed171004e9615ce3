// Network link

module scu_link (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         net_clk,
  input  logic         net_reset,
  input  logic         net_rst_n,
  input  logic         core_down,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [127:0] rs_data,
  output logic         rs_last,
  output logic         tr_poly_valid,
  input  logic         tr_poly_ready,
  output logic [95:0]  tr_poly_data,
  input  logic         tr_chal_valid,
  output logic         tr_chal_ready,
  input  logic [31:0]  tr_chal_data,

  output logic         core_ld_valid,
  output logic [127:0] core_ld_data,
  input  logic         core_ld_pop,
  output logic         core_chal_valid,
  output logic [31:0]  core_chal_data,
  input  logic         core_chal_pop,
  output logic         core_poly_ready,
  input  logic         core_poly_push,
  input  logic [95:0]  core_poly_data,
  output logic         core_rs_ready,
  input  logic         core_rs_push,
  input  logic [127:0] core_rs_data,
  input  logic         core_rs_last,
  input  logic         core_window_open,
  input  logic [12:0]  core_window_beats,
  input  logic         core_aborted,
  output logic         core_link_clean,
  output logic         core_net_reset
);

  logic       net_request;
  logic       net_acknowledge;
  logic       net_clear;
  logic       net_busy;
  logic       net_active;
  logic       net_open;
  logic       net_live;
  logic       core_flushing;
  logic       core_request;
  logic       core_acknowledge;
  logic       core_clear;
  logic       core_busy;
  logic       core_active;
  logic       net_flushing;
  logic       core_down_seen;
  logic       aborted_q;
  logic       aborted_seen;
  logic       flush_owed;
  logic       flush_seen;
  logic       net_quiet;
  logic       net_quiet_seen;
  logic [1:0] quiet_count;
  logic       load_net_empty;
  logic       load_core_empty;
  logic       transcript_net_empty;
  logic       transcript_core_empty;
  logic       result_net_empty;
  logic       result_core_empty;

  // Flush both sides of every FIFO
  scu_link_flush u_net_flush (
    .clk               (net_clk),
    .reset             (net_reset),
    .remote_request    (core_request),
    .remote_acknowledge(core_acknowledge),
    .request           (net_request),
    .acknowledge       (net_acknowledge),
    .clear             (net_clear),
    .busy              (net_busy),
    .remote_flushing   (core_flushing)
  );

  scu_link_flush u_core_flush (
    .clk               (core_clk),
    .reset             (core_reset),
    .remote_request    (net_request),
    .remote_acknowledge(net_acknowledge),
    .request           (core_request),
    .acknowledge       (core_acknowledge),
    .clear             (core_clear),
    .busy              (core_busy),
    .remote_flushing   (net_flushing)
  );

  assign core_active = !core_busy;
  assign core_net_reset = net_flushing;

  // Bring core-down and the abort flag to the network side
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aborted_q <= 1'b1;
    end else begin
      aborted_q <= core_aborted;
    end
  end

  scu_sync #(.WIDTH(2)) u_state_sync (
    .clk(net_clk),
    .d  ({core_down, aborted_q}),
    .q  ({core_down_seen, aborted_seen})
  );

  // Stay closed after core-down until the core has flushed
  // core_clk may be stopped while core-down is set, so the core's flush request can come much later.
  always_ff @(posedge net_clk) begin
    if (net_reset) begin
      flush_owed <= 1'b0;
      flush_seen <= 1'b0;
    end else if (core_down_seen) begin
      flush_owed <= 1'b1;
      flush_seen <= 1'b0;
    end else if (flush_owed && core_flushing) begin
      flush_seen <= 1'b1;
    end else if (flush_seen) begin
      flush_owed <= 1'b0;
      flush_seen <= 1'b0;
    end
  end

  assign net_active = !net_busy;
  // Close on an abort too, except for the results of a finished job
  assign net_live = net_active && !core_flushing && !core_down_seen && !flush_owed;
  assign net_open = net_live && !aborted_seen;

  // Channels
  scu_link_load u_load (
    .net_clk          (net_clk),
    .net_clear        (net_clear),
    .net_active       (net_active),
    .net_open         (net_open),
    .port_enable      (net_rst_n),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_data          (ld_data),
    .net_empty        (load_net_empty),
    .core_clk         (core_clk),
    .core_clear       (core_clear),
    .core_active      (core_active),
    .core_aborted     (core_aborted),
    .core_ld_valid    (core_ld_valid),
    .core_ld_data     (core_ld_data),
    .core_ld_pop      (core_ld_pop),
    .core_window_open (core_window_open),
    .core_window_beats(core_window_beats),
    .core_empty       (load_core_empty)
  );

  scu_link_transcript u_transcript (
    .net_clk        (net_clk),
    .net_reset      (net_reset),
    .net_clear      (net_clear),
    .net_active     (net_active),
    .net_open       (net_open),
    .port_enable    (net_rst_n),
    .tr_poly_valid  (tr_poly_valid),
    .tr_poly_ready  (tr_poly_ready),
    .tr_poly_data   (tr_poly_data),
    .tr_chal_valid  (tr_chal_valid),
    .tr_chal_ready  (tr_chal_ready),
    .tr_chal_data   (tr_chal_data),
    .net_empty      (transcript_net_empty),
    .core_clk       (core_clk),
    .core_clear     (core_clear),
    .core_active    (core_active),
    .core_aborted   (core_aborted),
    .core_poly_ready(core_poly_ready),
    .core_poly_push (core_poly_push),
    .core_poly_data (core_poly_data),
    .core_chal_valid(core_chal_valid),
    .core_chal_data (core_chal_data),
    .core_chal_pop  (core_chal_pop),
    .core_empty     (transcript_core_empty)
  );

  scu_link_result u_result (
    .net_clk      (net_clk),
    .net_reset    (net_reset),
    .net_clear    (net_clear),
    .net_active   (net_active),
    .net_open     (net_live),
    .net_aborted  (aborted_seen),
    .port_enable  (net_rst_n),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .net_empty    (result_net_empty),
    .core_clk     (core_clk),
    .core_clear   (core_clear),
    .core_active  (core_active),
    .core_aborted (core_aborted),
    .core_rs_ready(core_rs_ready),
    .core_rs_push (core_rs_push),
    .core_rs_data (core_rs_data),
    .core_rs_last (core_rs_last),
    .core_empty   (result_core_empty)
  );

  // Report a closed and empty network side to the core
  always_ff @(posedge net_clk) begin
    if (!net_active) begin
      net_quiet <= 1'b0;
    end else begin
      net_quiet <= aborted_seen && !core_flushing && !core_down_seen && !flush_owed && load_net_empty && transcript_net_empty && result_net_empty;
    end
  end

  scu_sync u_quiet_sync (
    .clk(core_clk),
    .d  (net_quiet),
    .q  (net_quiet_seen)
  );

  // Require four quiet cycles in a row, because the pointers and this flag cross separately
  always_ff @(posedge core_clk) begin
    if (core_busy || !net_quiet_seen) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign core_link_clean = core_aborted && core_active && !net_flushing && quiet_count == 2'd3 && load_core_empty && transcript_core_empty && result_core_empty;

endmodule
