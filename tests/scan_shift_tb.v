`timescale 1ns/1ps

module scan_shift_tb;
`ifdef TOP_LEVEL
  localparam WIDTH = 41;
`else
  localparam WIDTH = 8;
`endif
  localparam DEPTH = 4096;

  reg clk;
  reg [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;

  reg [15:0] length [0:WIDTH-1];
  reg [WIDTH-1:0] sent [0:DEPTH-1];
  reg [WIDTH-1:0] seen [0:DEPTH-1];
  reg [63:0] draw;
  reg expected;
  reg [1023:0] lengths_file;
  integer cycles;
  integer seed;
  integer chain;
  integer cycle;
  integer errors;
  integer first_error;
  integer failed;
  integer longest;
  integer delay;
  integer polarity;
  integer observed;
  integer observed_polarity;
  integer wrong;

  // shift mode with scan_en and test_mode high and the resets asserted; every other input is left open
`ifdef TOP_LEVEL
  nolina_vrs dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .reg_clk   (clk),
    .reg_rst_n (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  nolina_lane dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("ERROR no +lengths file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(lengths_file, length);

    longest = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1) begin
      if (length[chain] === 16'hxxxx || length[chain] == 0) begin
        $display("ERROR chain %0d has no length", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 64;
    if (cycles > DEPTH) begin
      $display("ERROR chains of %0d flops exceed the bench depth", longest);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      draw = {$random(seed), $random(seed)};
      sent[cycle] = draw[WIDTH-1:0];
    end

    // seen[k] is scan_out after edge k, which carries sent[k - length + 1]
    scan_in = sent[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle + 1 < cycles)
        scan_in = sent[cycle + 1];
    end

    failed = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1) begin
      errors = 0;
      first_error = -1;
      for (cycle = length[chain] - 1; cycle < cycles; cycle = cycle + 1) begin
        expected = sent[cycle - length[chain] + 1][chain] ^ length[chain][0];
        if (seen[cycle][chain] !== expected) begin
          if (errors == 0)
            first_error = cycle;
          errors = errors + 1;
        end
      end
      if (errors == 0)
        $display("PASS chain %0d length %0d", chain, length[chain]);
      else begin
        // look for the length and polarity that the chain shows instead
        observed = 0;
        observed_polarity = 0;
        for (delay = 1; delay <= longest + 32 && observed == 0; delay = delay + 1)
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            wrong = 0;
            for (cycle = longest + 32; cycle < cycles; cycle = cycle + 1)
              if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ polarity))
                wrong = wrong + 1;
            if (wrong == 0 && observed == 0) begin
              observed = delay;
              observed_polarity = polarity;
            end
          end
        if (observed)
          $display("FAIL chain %0d length %0d: %0d of %0d bits wrong, first after edge %0d, shows length %0d%s",
                   chain, length[chain], errors, cycles - length[chain] + 1, first_error, observed,
                   observed_polarity ? " inverted" : " not inverted");
        else
          $display("FAIL chain %0d length %0d: %0d of %0d bits wrong, first after edge %0d, no length fits",
                   chain, length[chain], errors, cycles - length[chain] + 1, first_error);
        failed = failed + 1;
      end
    end
    $display("DONE %0d chains, %0d failed, %0d shift cycles", WIDTH, failed, cycles);
    $finish;
  end
endmodule
