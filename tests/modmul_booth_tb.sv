// Booth multiplier against the common multiplier

module modmul_booth_tb;

  localparam int LATENCY = 4;
  localparam logic [30:0] P = 31'h7fff_ffff;

  logic        clk = 1'b0;
  logic [30:0] a;
  logic [30:0] b;
  logic [30:0] reference;
  logic [30:0] booth;
  longint      pairs;
  longint      errors = 0;
  longint      cycle = 0;
  logic [30:0] corner [8] = '{31'd0, 31'd1, 31'd2, P, P - 31'd1, 31'h4000_0000, 31'h2aaa_aaaa, 31'h5555_5555};

  scu_modmul u_reference (.clk(clk), .a(a), .b(b), .product(reference));
  scu_modmul_booth u_booth (.clk(clk), .enable(1'b1), .a(a), .b(b), .product(booth));

  // Drive every pair of corner values, then random pairs
  initial begin
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 1000000;
    $display("modmul booth: %0d random pairs after the corners", pairs);
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        a = corner[first];
        b = corner[second];
        #1 clk = 1'b1;
        #1 clk = 1'b0;
      end
    end
    for (longint pair = 0; pair < pairs + LATENCY; pair++) begin
      a = 31'($urandom);
      b = 31'($urandom);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    $display("modmul booth: %0d cycles, %0d mismatches", cycle, errors);
    if (errors == 0) $display("modmul booth: PASS");
    else $display("modmul booth: FAIL");
    $finish;
  end

  // Compare once the pipelines are full
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > LATENCY && booth !== reference) begin
      if (errors < 10) $display("modmul booth: mismatch at cycle %0d, %h against %h", cycle, booth, reference);
      errors <= errors + 1;
    end
  end

endmodule
