`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire  [3:0]  host_data = 4'h0;
  wire         host_valid = 1'b0;
  wire         host_sof = 1'b0;
  wire         host_ready;
  wire         spi_sck = 1'b0;
  wire         spi_cs_n = 1'b1;
  wire         spi_mosi = 1'b0;
  wire         spi_miso;
  wire         pps = 1'b0;
  wire         alarm;
  wire         tx_clk;
  wire  [11:0] tx_data;
  wire         tx_strobe;
  logic        host_clk;

  carillon_exc dut (
    .clk, .rst_n, .test_mode, .scan_en, .scan_in, .scan_out,
    .host_clk, .host_data, .host_valid, .host_sof, .host_ready,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .pps, .alarm, .tx_clk, .tx_data, .tx_strobe
  );

  int length [4];
  int cycles;
  logic [3:0] pattern [MAX_LENGTH + EXTRA];
  logic [3:0] sample [MAX_LENGTH + EXTRA];
  int errors;

  initial begin
    clk = 1'b0;
    host_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // the delay at which the pattern shows best, for the report of a failing chain
  function automatic int best_delay(input int chain);
    int best;
    int best_hits;
    int hits;
    best = 0;
    best_hits = 0;
    for (int delay = 1; delay <= cycles - EXTRA / 2; delay++) begin
      hits = 0;
      for (int index = delay; index < cycles; index++)
        if (sample[index][chain] === pattern[index - delay][chain])
          hits++;
      if (best == 0 || hits * (cycles - best) > best_hits * (cycles - delay)) begin
        best = delay;
        best_hits = hits;
      end
    end
    return best;
  endfunction

  initial begin
    int seed;
    int given;
    int unknown;
    int wrong;
    logic bit_seen;
    errors = 0;
    for (int chain = 0; chain < 4; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1 || given > MAX_LENGTH) begin
        $display("error: no chain length for chain %0d", chain);
        $display("GATE SCAN FAIL");
        $finish;
      end
      length[chain] = given;
    end
    cycles = length[0];
    for (int chain = 1; chain < 4; chain++)
      if (length[chain] > cycles)
        cycles = length[chain];
    cycles += EXTRA;

    seed = 7;
    for (int index = 0; index < cycles; index++)
      pattern[index] = $random(seed);

    // shift mode from time zero, with rst_n high, so the chains start unknown
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = 4'h0;

    // bit n is driven 10 ns after edge n - 1 and sampled 1 ns before edge n
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      #10.0;
      scan_in = pattern[index];
      #(PERIOD_NS - 11.0);
      sample[index] = scan_out;
    end

    // a chain of length L returns bit n at sample n + L
    for (int chain = 0; chain < 4; chain++) begin
      unknown = 0;
      wrong = 0;
      for (int index = length[chain]; index < cycles; index++) begin
        // compared with 0 and 1 because $isunknown misreads a bit of an array word in this Icarus
        bit_seen = sample[index][chain];
        if (bit_seen !== 1'b0 && bit_seen !== 1'b1)
          unknown++;
        else if (bit_seen !== pattern[index - length[chain]][chain])
          wrong++;
      end
      if (unknown + wrong == 0)
        $display("chain %0d: %0d bits back after %0d cycles", chain, cycles - length[chain], length[chain]);
      else begin
        errors++;
        $display("error: chain %0d of %0d flops: %0d unknown and %0d wrong bits, pattern best seen after %0d cycles",
                 chain, length[chain], unknown, wrong, best_delay(chain));
      end
    end

    if (errors == 0)
      $display("GATE SCAN PASS");
    else
      $display("GATE SCAN FAIL");
    $finish;
  end

endmodule
