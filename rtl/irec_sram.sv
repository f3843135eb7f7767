// SRAM wrapper

module irec_sram #(
  parameter int STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        near_req;
  logic        near_write;
  logic [7:0]  near_addr;
  logic [63:0] near_wdata;
  logic        near_bist_mode;
  logic        near_bist_req;
  logic        near_bist_write;
  logic [7:0]  near_bist_addr;
  logic        near_bist_value;
  logic        near_bist_check;
  logic        near_bist_clear;

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_din;
  logic        pin_bist_en;
  logic        pin_bist_men;
  logic        pin_bist_wen;
  logic        pin_bist_ren;
  logic [7:0]  pin_bist_addr;
  logic        pin_bist_value;
  logic        pin_bist_check;

  logic [63:0] macro_dout;
  logic        check_returned;
  logic        expect_returned;
  logic [63:0] dout_q;
  logic        check_captured;
  logic        expect_captured;

  // Extra stage for a far macro
  if (STAGES == 1) begin : g_far

    logic        stage_req;
    logic        stage_write;
    logic [7:0]  stage_addr;
    logic [63:0] stage_wdata;
    logic        stage_bist_mode;
    logic        stage_bist_req;
    logic        stage_bist_write;
    logic [7:0]  stage_bist_addr;
    logic        stage_bist_value;
    logic        stage_bist_check;
    logic        stage_bist_clear;
    logic [63:0] stage_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_req        <= 1'b0;
        stage_bist_mode  <= 1'b0;
        stage_bist_req   <= 1'b0;
        stage_bist_check <= 1'b0;
        stage_bist_clear <= 1'b0;
      end else begin
        stage_req        <= req;
        stage_bist_mode  <= bist_mode;
        stage_bist_req   <= bist_req;
        stage_bist_check <= bist_check;
        stage_bist_clear <= bist_clear;
      end
    end

    always_ff @(posedge clk) begin
      stage_write      <= write;
      stage_addr       <= addr;
      stage_wdata      <= wdata;
      stage_bist_write <= bist_write;
      stage_bist_addr  <= bist_addr;
      stage_bist_value <= bist_value;
      stage_rdata      <= dout_q;
    end

    assign near_req        = stage_req;
    assign near_write      = stage_write;
    assign near_addr       = stage_addr;
    assign near_wdata      = stage_wdata;
    assign near_bist_mode  = stage_bist_mode;
    assign near_bist_req   = stage_bist_req;
    assign near_bist_write = stage_bist_write;
    assign near_bist_addr  = stage_bist_addr;
    assign near_bist_value = stage_bist_value;
    assign near_bist_check = stage_bist_check;
    assign near_bist_clear = stage_bist_clear;
    assign rdata           = stage_rdata;

  end else begin : g_near

    assign near_req        = req;
    assign near_write      = write;
    assign near_addr       = addr;
    assign near_wdata      = wdata;
    assign near_bist_mode  = bist_mode;
    assign near_bist_req   = bist_req;
    assign near_bist_write = bist_write;
    assign near_bist_addr  = bist_addr;
    assign near_bist_value = bist_value;
    assign near_bist_check = bist_check;
    assign near_bist_clear = bist_clear;
    assign rdata           = dout_q;

  end

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men        <= 1'b0;
      pin_wen        <= 1'b0;
      pin_ren        <= 1'b0;
      pin_bist_en    <= 1'b0;
      pin_bist_men   <= 1'b0;
      pin_bist_wen   <= 1'b0;
      pin_bist_ren   <= 1'b0;
      pin_bist_check <= 1'b0;
    end else begin
      pin_men        <= near_req;
      pin_wen        <= near_req & near_write;
      pin_ren        <= near_req & ~near_write;
      pin_bist_en    <= near_bist_mode;
      pin_bist_men   <= near_bist_req;
      pin_bist_wen   <= near_bist_req & near_bist_write;
      pin_bist_ren   <= near_bist_req & ~near_bist_write;
      pin_bist_check <= near_bist_check;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr       <= near_addr;
    pin_din        <= near_wdata;
    pin_bist_addr  <= near_bist_addr;
    pin_bist_value <= near_bist_value;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (pin_men),
    .A_WEN      (pin_wen),
    .A_REN      (pin_ren),
    .A_ADDR     (pin_addr),
    .A_DIN      (pin_din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (pin_bist_en),
    .A_BIST_MEN (pin_bist_men),
    .A_BIST_WEN (pin_bist_wen),
    .A_BIST_REN (pin_bist_ren),
    .A_BIST_ADDR(pin_bist_addr),
    .A_BIST_DIN ({64{pin_bist_value}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Track the read inside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_returned <= 1'b0;
      check_captured <= 1'b0;
    end else begin
      check_returned <= pin_bist_check;
      check_captured <= check_returned;
    end
  end

  always_ff @(posedge clk) begin
    expect_returned <= pin_bist_value;
    expect_captured <= expect_returned;
  end

  // Capture read data beside the pins
  // The macro's clock-to-output leaves about 2 ns of the period, so nothing
  // sits between A_DOUT and this register. A_DOUT keeps the last read word
  // through writes and idle cycles, so capturing every cycle holds it too.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  // Check the quiet cycles around a change of A_BIST_EN
  // The datasheet forbids any access in the cycle before and the cycle after
  // the switch between functional and BIST ports. These registers feed only
  // the assertions, so synthesis removes them. The reset level gates the
  // check because a simulation can start inside reset with no falling edge.
  logic checking;
  logic bist_en_seen;
  logic access_seen;
  logic switched_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bist_en_seen  <= pin_bist_en;
    access_seen   <= pin_men | pin_bist_men;
    switched_seen <= rst_n && checking && (pin_bist_en != bist_en_seen);
    if (rst_n && checking && (pin_bist_en != bist_en_seen)) begin
      assert (!(pin_men | pin_bist_men | access_seen));
    end
    if (rst_n && switched_seen) begin
      assert (!(pin_men | pin_bist_men));
    end
  end

  // Compare with the background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (near_bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_captured && (dout_q != {64{expect_captured}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
