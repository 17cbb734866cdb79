// ===========================================================================
// xcheck_tb.sv : no unknown output after power-up reset
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF   = 0.625;
  localparam real HCLK_HALF  = 2.0;
  localparam int  RESET_WAIT = 5;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;

  logic        dec_valid;
  logic [1:0]  dec_bits;
  logic        dec_first;
  logic        dec_last;
  logic [7:0]  dec_tag;
  logic [7:0]  scan_out;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  int          core_checked;
  int          fabric_checked;
  int          failures;
  string       order;

  // Design under test, one slave on the bus
  eq_slice u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (1'b0),
    .smp_start     (1'b0),
    .smp_data      (16'd0),
    .phase         (6'd0),
    .dec_valid     (dec_valid),
    .dec_bits      (dec_bits),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_tag       (dec_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks, fabric offset from core
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Output checks, armed a few cycles after each reset is released. Icarus
  // 13 gives $isunknown true for known vectors wider than 32 bits, so the
  // reduction XOR of each group is compared with X instead.
  initial begin
    core_checked = 0;
    wait (rst_n === 1'b1);
    repeat (RESET_WAIT) @(posedge clk);
    forever begin
      @(negedge clk);
      core_checked++;
      if ((^{dec_valid, dec_bits, dec_first, dec_last, dec_tag, scan_out}) === 1'bx) begin
        failures++;
        if (failures <= 10) begin
          $display("xcheck: %t core outputs unknown: dec_valid=%b dec_bits=%b dec_first=%b dec_last=%b dec_tag=%b scan_out=%b",
                   $realtime, dec_valid, dec_bits, dec_first, dec_last, dec_tag, scan_out);
        end
      end
    end
  end

  initial begin
    fabric_checked = 0;
    wait (hresetn === 1'b1);
    repeat (RESET_WAIT) @(posedge hclk);
    forever begin
      @(negedge hclk);
      fabric_checked++;
      if ((^{ahb_hreadyout, ahb_hresp, ahb_hrdata}) === 1'bx) begin
        failures++;
        if (failures <= 10) begin
          $display("xcheck: %t fabric outputs unknown: hreadyout=%b hresp=%b hrdata=%h",
                   $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end
      end
    end
  end

  // One AHB read, address phase then data phase
  task automatic ahb_read(input logic [11:0] address, input string name);
    int    waited;
    string response;
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waited     = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #0.2;
      waited++;
      if (waited > 200) begin
        $display("xcheck: %s read got no HREADYOUT in 200 hclk cycles", name);
        failures++;
        return;
      end
    end
    if ((^{ahb_hresp, ahb_hrdata}) === 1'bx) begin
      $display("xcheck: %s read returned unknown data: hresp=%b hrdata=%h", name, ahb_hresp, ahb_hrdata);
      failures++;
    end else begin
      response = ahb_hresp ? "ERROR" : "OKAY";
      $display("xcheck: %s read %s, data 0x%h, %0d wait cycles", name, response, ahb_hrdata, waited);
    end
  endtask

  initial begin
    failures   = 0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;

    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end

    // Power-up, ten cycles of the slower clock cover both. Either reset may
    // be released first, by 40 hclk cycles.
    repeat (10) @(posedge hclk);
    #0.2;
    // An access in the first cycle after hresetn rises, in every order
    case (order)
      "together": begin
        hresetn = 1'b1;
        rst_n   = 1'b1;
        ahb_read(12'h000, "first CTRL");
      end
      "core_first": begin
        rst_n = 1'b1;
        repeat (40) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
        ahb_read(12'h000, "first CTRL");
      end
      "fabric_first": begin
        hresetn = 1'b1;
        ahb_read(12'h000, "first CTRL");
        repeat (40) @(posedge hclk);
        #0.2;
        rst_n = 1'b1;
      end
      default: begin
        $display("xcheck: FAIL: unknown release order '%s'", order);
        $fatal(1);
      end
    endcase

    repeat (200) @(posedge clk);
    ahb_read(12'h004, "STATUS");
    ahb_read(12'h000, "CTRL");
    repeat (20) @(posedge clk);

    if (core_checked == 0 || fabric_checked == 0) begin
      $display("xcheck: outputs were never checked");
      failures++;
    end
    if (failures > 0) begin
      $display("xcheck: FAIL (%s release, %0d unknown samples or reads)", order, failures);
      $fatal(1);
    end
    $display("xcheck: PASS (%s release, %0d clk and %0d hclk cycles checked)", order, core_checked, fabric_checked);
    $finish;
  end

endmodule
