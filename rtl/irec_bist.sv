// Memory BIST controller

module irec_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  output logic       running,
  output logic       done,
  output logic       bist_mode,
  output logic       bist_req,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_check,
  output logic       bist_clear,
  input  logic [9:0] fail,
  output logic [9:0] result,
  output logic       fail_any
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] MARCH = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Far wrappers return the last read six edges after it leaves this block.
  // The mode falls one edge later, and running one edge after the mode.
  localparam logic [2:0] MODE_OFF = 3'd5;
  localparam logic [2:0] FINISH   = 3'd6;

  logic       gclk;
  logic [1:0] state;
  logic [2:0] element;
  logic       phase;
  logic [2:0] drain_count;

  logic       descending;
  logic       element_last_op;
  logic       element_last_word;
  logic       march_end;
  logic [2:0] next_element;
  logic       next_phase;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_value;

  // Gate the clock between runs
  irec_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start | running),
    .test_mode(test_mode),
    .gclk     (gclk)
  );


  // Step through March C-
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign descending        = (element == 3'd3) || (element == 3'd4);
  assign element_last_op   = (element == 3'd0) || (element == 3'd5) || phase;
  assign element_last_word = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign march_end         = element_last_op && element_last_word && (element == 3'd5);

  always_comb begin
    next_element = element;
    next_phase   = 1'b0;
    next_addr    = bist_addr;
    if (!element_last_op) begin
      next_phase = 1'b1;
    end else if (!element_last_word) begin
      next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else begin
      next_element = element + 3'd1;
      next_addr    = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
    end
  end

  // Decode the operation
  // Single-operation elements write 0 (element 0) or read 0 (element 5).
  always_comb begin
    next_write = (next_element == 3'd0) || next_phase;
    case (next_element)
      3'd1, 3'd3: next_value = next_phase;
      3'd2, 3'd4: next_value = ~next_phase;
      default:    next_value = 1'b0;
    endcase
  end

  // Sequence the run
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      running     <= 1'b0;
      element     <= 3'd0;
      phase       <= 1'b0;
      drain_count <= 3'd0;
      done        <= 1'b0;
      fail_any    <= 1'b0;
      bist_mode   <= 1'b0;
      bist_req    <= 1'b0;
      bist_write  <= 1'b0;
      bist_addr   <= 8'd0;
      bist_value  <= 1'b0;
      bist_check  <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= SETUP;
            running     <= 1'b1;
            drain_count <= 3'd0;
            done        <= 1'b0;
            fail_any    <= 1'b0;
            bist_mode   <= 1'b1;
            bist_clear  <= 1'b1;
          end
        end

        // Keep two quiet cycles after the mode switch
        // The datasheet allows no access in the cycle after A_BIST_EN
        // changes, so the first access reaches the pins two cycles after it.
        SETUP: begin
          bist_clear  <= 1'b0;
          drain_count <= 3'd1;
          if (drain_count != 3'd0) begin
            state      <= MARCH;
            element    <= 3'd0;
            phase      <= 1'b0;
            bist_req   <= 1'b1;
            bist_write <= 1'b1;
            bist_addr  <= 8'd0;
            bist_value <= 1'b0;
            bist_check <= 1'b0;
          end
        end

        MARCH: begin
          if (march_end) begin
            state       <= DRAIN;
            drain_count <= 3'd0;
            bist_req    <= 1'b0;
            bist_write  <= 1'b0;
            bist_check  <= 1'b0;
          end else begin
            element    <= next_element;
            phase      <= next_phase;
            bist_addr  <= next_addr;
            bist_write <= next_write;
            bist_value <= next_value;
            bist_check <= ~next_write;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == MODE_OFF) begin
            bist_mode <= 1'b0;
          end
          if (drain_count == FINISH) begin
            state    <= IDLE;
            running  <= 1'b0;
            done     <= 1'b1;
            fail_any <= |fail;
          end
        end
      endcase
    end
  end

  // Hand over the wrappers' sticky flags, which hold until the next run
  assign result = fail;

endmodule
