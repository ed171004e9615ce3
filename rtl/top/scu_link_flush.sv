// FIFO flush handshake, one side

module scu_link_flush (
  input  logic clk,
  input  logic reset,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic busy,
  output logic remote_flushing
);

  typedef enum logic [2:0] {
    OWN_REQUEST,
    OWN_HOLD,
    OWN_DROP,
    OWN_SETTLE,
    OWN_IDLE
  } own_state_t;

  typedef enum logic [1:0] {
    ACK_IDLE,
    ACK_ACTIVE,
    ACK_SETTLE
  } ack_state_t;

  own_state_t own_state;
  ack_state_t ack_state;
  logic [1:0] own_count;
  logic [1:0] ack_count;
  logic       remote_request_seen;
  logic       remote_acknowledge_seen;
  logic       own_clear;
  logic       ack_clear;

  // Synchronize the remote side
  scu_sync #(.WIDTH(2)) u_remote_sync (
    .clk(clk),
    .d  ({remote_request, remote_acknowledge}),
    .q  ({remote_request_seen, remote_acknowledge_seen})
  );

  // Run this side's own flush after its reset
  // The pointers are cleared only once the remote side acknowledges, because until then it may still read them.
  // The request stays high two cycles after the clear so that the cleared pointers reach the remote side first.
  always_ff @(posedge clk) begin
    if (reset) begin
      own_state <= OWN_REQUEST;
      own_count <= '0;
      request <= 1'b1;
    end else begin
      case (own_state)
        OWN_REQUEST: begin
          own_count <= '0;
          if (remote_acknowledge_seen) begin
            own_state <= OWN_HOLD;
          end
        end
        OWN_HOLD: begin
          own_count <= own_count + 1'b1;
          if (own_count == 2'd2) begin
            own_state <= OWN_DROP;
            request <= 1'b0;
          end
        end
        OWN_DROP: begin
          own_count <= '0;
          if (!remote_acknowledge_seen) begin
            own_state <= OWN_SETTLE;
          end
        end
        OWN_SETTLE: begin
          own_count <= own_count + 1'b1;
          if (own_count == 2'd1) begin
            own_state <= OWN_IDLE;
          end
        end
        OWN_IDLE: begin
          own_count <= '0;
          request <= 1'b0;
        end
        default: begin
          own_state <= OWN_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Acknowledge a flush of the remote side
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_state <= ACK_IDLE;
      ack_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (ack_state)
        ACK_IDLE: begin
          ack_count <= '0;
          if (remote_request_seen) begin
            ack_state <= ACK_ACTIVE;
            acknowledge <= 1'b1;
          end
        end
        ACK_ACTIVE: begin
          ack_count <= '0;
          if (!remote_request_seen) begin
            ack_state <= ACK_SETTLE;
            acknowledge <= 1'b0;
          end
        end
        ACK_SETTLE: begin
          ack_count <= ack_count + 1'b1;
          if (ack_count == 2'd1) begin
            ack_state <= ACK_IDLE;
          end
        end
        default: begin
          ack_state <= ACK_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Decode the outputs
  assign own_clear = own_state == OWN_HOLD || own_state == OWN_DROP || own_state == OWN_SETTLE;
  assign ack_clear = ack_state == ACK_ACTIVE || ack_state == ACK_SETTLE;
  assign clear = own_clear || ack_clear;
  assign busy = reset || own_state != OWN_IDLE || ack_state != ACK_IDLE;
  assign remote_flushing = remote_request_seen || ack_state != ACK_IDLE;

endmodule
