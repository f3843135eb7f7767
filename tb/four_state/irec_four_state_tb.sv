// Four-state reset bench

`timescale 1ns / 1ps

module irec_four_state_tb;

  localparam real CORE_HALF = 3.759;
  localparam real APB_HALF = 10.0;
  localparam real CORE_RELEASE = 83.3;
  localparam real APB_RELEASE = 95.0;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_CYCLES = 100;
  localparam int FETCH_STAGES = 2;
  localparam int SHOWN_FAILURES = 20;
  localparam logic [31:0] ID_VALUE = 32'h4952_4543;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0000;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n;
  logic         presetn;

  logic         coef_valid;
  logic         coef_ready;
  logic [35:0]  coef_data;
  logic [1:0]   coef_slots;
  logic [2:0]   coef_block;
  logic         coef_block_end;
  logic         coef_mb_start;
  logic [31:0]  coef_header;
  logic         smp_valid;
  logic         smp_ready;
  logic [79:0]  smp_data;
  logic [15:0]  smp_tag;
  logic         fetch_w_valid;
  logic [15:0]  fetch_w_tag;
  logic [127:0] fetch_w_data;
  logic         fetch_w_credit;
  logic         fetch_e_valid;
  logic [15:0]  fetch_e_tag;
  logic [127:0] fetch_e_data;
  logic         fetch_e_credit;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  int failures = 0;
  int core_cycles = 0;
  int core_edges = 0;
  int apb_cycles = 0;
  int smp_unknown = 0;
  int fetch_unknown = 0;
  int first_fetch_known = -1;
  int prdata_unknown = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  irec u_irec (.*);

  // Clocks
  always #(CORE_HALF) clk_core = !clk_core;
  always #(APB_HALF) pclk = !pclk;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("four_state: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Core side control outputs
  always @(negedge clk_core) begin
    core_cycles++;
    if (unknown(coef_ready))
      fail($sformatf("coef_ready is %b", coef_ready));
    if (unknown(smp_valid))
      fail($sformatf("smp_valid is %b", smp_valid));
    if (unknown(scan_out))
      fail($sformatf("scan_out is %h", scan_out));
    if (!core_released && coef_ready !== 1'b0)
      fail("coef_ready is not low in reset");
    if (!core_released && smp_valid !== 1'b0)
      fail("smp_valid is not low in reset");

    // Data may be unknown only while its valid is low
    if (unknown(smp_data) || unknown(smp_tag)) begin
      smp_unknown++;
      if (smp_valid === 1'b1)
        fail("smp_data or smp_tag unknown with smp_valid high");
    end
  end

  // Fetch stages, known once both have been loaded
  always @(posedge clk_core)
    core_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= FETCH_STAGES) begin
      if (unknown(fetch_e_valid))
        fail($sformatf("fetch_e_valid is %b", fetch_e_valid));
      if (unknown(fetch_w_credit))
        fail($sformatf("fetch_w_credit is %b", fetch_w_credit));
    end
    if (unknown(fetch_e_data) || unknown(fetch_e_tag)) begin
      fetch_unknown++;
      if (fetch_e_valid === 1'b1)
        fail("fetch_e_data or fetch_e_tag unknown with fetch_e_valid high");
    end else if (first_fetch_known < 0) begin
      first_fetch_known = core_edges;
    end
  end

  // Register file outputs
  always @(negedge pclk) begin
    apb_cycles++;
    if (unknown(pready))
      fail($sformatf("pready is %b", pready));
    if (unknown(pslverr))
      fail($sformatf("pslverr is %b", pslverr));
    if (!apb_released && pready !== 1'b0)
      fail("pready is not low in reset");
    if (unknown(prdata)) begin
      prdata_unknown++;
      if (pready === 1'b1)
        fail("prdata unknown with pready high");
    end
  end

  task automatic apb_read(input logic [11:0] address, input string name, input logic [31:0] expected);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 50);
    if (pready !== 1'b1)
      fail($sformatf("read of %s never completed", name));
    else if (unknown(prdata) || unknown(pslverr))
      fail($sformatf("read of %s returned %h, pslverr %b", name, prdata, pslverr));
    else if (pslverr || prdata !== expected)
      fail($sformatf("read of %s returned %h, pslverr %b, expected %h", name, prdata, pslverr, expected));
    else
      $display("four_state: read %s = %h after %0d wait states", name, prdata, waits - 1);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Drive every input to a known value and assert both resets
  initial begin
    rst_core_n = 1'b0;
    presetn = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_slots = '0;
    coef_block = '0;
    coef_block_end = 1'b0;
    coef_mb_start = 1'b0;
    coef_header = '0;
    smp_ready = 1'b1;
    fetch_w_valid = 1'b0;
    fetch_w_tag = 16'h5a3c;
    fetch_w_data = {4{32'hc3a5_0f96}};
    fetch_e_credit = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("four_state: inputs known, both resets asserted");
  end

  // Release the core reset away from a clock edge
  initial begin
    #(CORE_RELEASE);
    rst_core_n = 1'b1;
    $display("four_state: rst_core_n released at %0.3f ns after %0d clk_core edges", $realtime, core_edges);
    @(negedge clk_core);
    core_released = 1'b1;
  end

  // Release the APB reset, then read ID and STATUS
  initial begin
    #(APB_RELEASE);
    presetn = 1'b1;
    $display("four_state: presetn released at %0.3f ns after %0d pclk cycles", $realtime, apb_cycles);
    @(negedge pclk);
    apb_released = 1'b1;
    repeat (10) @(posedge pclk);
    apb_read(12'h000, "ID", ID_VALUE);
    apb_read(12'h010, "STATUS", STATUS_IDLE);
  end

  // Report progress and finish
  initial begin
    wait (core_released);
    for (int cycle = REPORT_CYCLES; cycle <= RUN_CYCLES; cycle += REPORT_CYCLES) begin
      repeat (REPORT_CYCLES) @(negedge clk_core);
      $display("four_state: %0d clk_core cycles after reset, %0d failures", cycle, failures);
    end
    $display("four_state: data smp_data, smp_tag unknown in %0d of %0d clk_core cycles", smp_unknown, core_cycles);
    $display("four_state: data fetch_e_data, fetch_e_tag unknown in %0d cycles, known from clk_core edge %0d",
             fetch_unknown, first_fetch_known);
    $display("four_state: data prdata unknown in %0d of %0d pclk cycles", prdata_unknown, apb_cycles);
    $display("four_state: %0s with %0d failures", failures ? "FAILED" : "PASSED", failures);
    $finish;
  end

endmodule
