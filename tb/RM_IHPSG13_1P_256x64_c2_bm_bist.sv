// SRAM macro model with fault injection

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam logic [7:0] FAULT_ADDR = 8'd165;
  localparam int FAULT_BIT = 37;
  localparam logic FAULT_VALUE = 1'b1;

  logic [63:0] memory [256];
  logic [63:0] read_word;

  // Select the port
  wire [7:0]  addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask   = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN : A_REN;

  assign A_DOUT = read_word;

  // Find a text inside another
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Match the path against a comma-separated list
  function automatic bit listed(input string list, input string path);
    int first = 0;

    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first && contains(path, list.substr(first, i - 1)))
          return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the fault from plusargs
  // +sram_fault=LIST names instances by parts of their paths, and
  // +sram_fault_run=N picks the BIST run, counted from 1, that sees the fault.
  string fault_list;
  bit faulty = 1'b0;
  int fault_run = 1;

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_list))
      faulty = listed(fault_list, $sformatf("%m"));
    void'($value$plusargs("sram_fault_run=%d", fault_run));
    if (faulty)
      $display("%m: word %0d bit %0d stuck at %0d during BIST run %0d", FAULT_ADDR, FAULT_BIT, FAULT_VALUE,
               fault_run);
  end

  // Count BIST runs
  bit bist_seen = 1'b0;
  int bist_runs = 0;

  // Read a word through the fault
  function automatic logic [63:0] stored(input logic [7:0] address);
    logic [63:0] word = memory[address];

    if (faulty && A_BIST_EN && bist_runs == fault_run && address == FAULT_ADDR)
      word[FAULT_BIT] = FAULT_VALUE;
    return word;
  endfunction

  // Access the array
  // Both clock pins trigger it, because the wrapper ties them to one net. With
  // the clock taken through the port mux, as in the kit's model, Verilator
  // ordered this block against the pin registers differently from build to
  // build, and the fault run lost its fail flag after unrelated RTL edits.
  // A read with a write passes the written word through, as in the kit's model.
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && !bist_seen)
      bist_runs++;
    bist_seen = A_BIST_EN === 1'b1;

    if (enable && write) begin
      memory[addr] <= (memory[addr] & ~mask) | (din & mask);
      if (read)
        read_word <= (memory[addr] & ~mask) | (din & mask);
    end else if (enable && read) begin
      read_word <= stored(addr);
    end
  end

endmodule
