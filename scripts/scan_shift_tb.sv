// ===========================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 8;
  localparam int MARGIN    = 64;
  localparam int MAX_SHIFT = 4096;

  logic        clk;
  logic        hclk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [31:0] chain_word [CHAINS];
  logic        pattern    [CHAINS][MAX_SHIFT];
  logic        observed   [CHAINS][MAX_SHIFT];

  // Design under test
  eq_slice u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_start     (1'b0),
    .smp_data      (16'd0),
    .phase         (6'd0),
    .dec_valid     (),
    .dec_bits      (),
    .dec_first     (),
    .dec_last      (),
    .dec_tag       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks, 100 MHz each
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #5 hclk = ~hclk;
  end

  // Delay of a chain as seen at its output, or -1
  function automatic int measured_delay(int chain, int cycles, int parity, int first);
    for (int delay = first; delay < cycles - MARGIN; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (observed[chain][t] !== (pattern[chain][t - delay] ^ parity[0])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string       chain_file;
    int          longest;
    int          cycles;
    int          failures;
    logic [31:0] lfsr;

    // Traced chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: FAIL: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 32'd0;
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (int'(chain_word[chain][15:0]) > longest) ? int'(chain_word[chain][15:0]) : longest;
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_SHIFT) begin
      $fatal(1, "scan_shift: FAIL: chains of %0d flops exceed the bench", longest);
    end

    // Pseudo-random patterns, one LFSR stream per chain
    lfsr = 32'h1ace_b00c;
    for (int t = 0; t < MAX_SHIFT; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][t] = lfsr[0];
      end
    end

    // Shift: inputs change and outputs are sampled at the falling edge
    scan_in = 8'd0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain]     = pattern[chain][t];
      end
    end

    // Compare with the trace
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    parity;
      int    delay;
      string clock_name;

      length     = int'(chain_word[chain][15:0]);
      parity     = int'(chain_word[chain][16]);
      clock_name = chain_word[chain][17] ? "hclk" : "clk";
      if (!chain_word[chain][31]) begin
        $display("scan_shift: chain %0d  missing from the trace  FAIL", chain);
        failures++;
        continue;
      end
      delay = measured_delay(chain, cycles, parity, 0);
      if (delay == length) begin
        $display("scan_shift: chain %0d  %-4s  %4d flops  %-13s  PASS", chain, clock_name, length,
                 parity ? "inverting" : "not inverting");
      end else begin
        int other;
        other = measured_delay(chain, cycles, 1 - parity, 0);
        $display("scan_shift: chain %0d  %-4s  %4d flops traced, shift shows %s  FAIL", chain, clock_name, length,
                 (delay >= 0) ? $sformatf("%0d flops", delay) :
                 (other >= 0) ? $sformatf("%0d flops of the other parity", other) : "no delayed pattern");
        failures++;
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
    end
    $display("scan_shift: PASS (%0d chains, %0d shift cycles)", CHAINS, cycles);
    $finish;
  end

endmodule
