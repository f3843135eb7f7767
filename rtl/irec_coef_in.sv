// Link input and core control

module irec_coef_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [35:0] coef_data,
  input  logic [1:0]  coef_slots,
  // Blocks are counted from the block ends, so the block number is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  coef_block,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        coef_block_end,
  input  logic        coef_mb_start,
  input  logic [31:0] coef_header,
  output logic        cfg_req,
  input  logic        cfg_ack_async,
  // Widths are whole macroblocks, so the low four bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_width_apb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cfg_mode_apb,
  output logic [7:0]  mb_cols,
  output logic        overlap_en,
  output logic        hsmooth,
  input  logic        bist_req_async,
  output logic        bist_ans,
  output logic        bist_grant,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        back_idle,
  output logic        core_busy,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [35:0] beat_data,
  output logic [1:0]  beat_slots,
  output logic [2:0]  beat_block,
  output logic        beat_block_end,
  output logic [31:0] beat_header,
  output logic        header_valid,
  output logic [31:0] header_next,
  input  logic        header_take,
  output logic        end_request,
  input  logic        front_idle
);

  localparam logic [2:0] CLOSED = 3'd0;
  localparam logic [2:0] ENDING = 3'd1;
  localparam logic [2:0] QUIET  = 3'd2;
  localparam logic [2:0] CONFIG = 3'd3;
  localparam logic [2:0] START  = 3'd4;
  localparam logic [2:0] OPEN   = 3'd5;
  localparam logic [2:0] BIST   = 3'd6;

  logic [2:0]       state_q;
  logic [1:0][71:0] skid_q;
  logic [1:0]       skid_count_q;
  logic             hold_q;
  logic             picture_last_q;
  logic [1:0]       quiet_count_q;
  logic             bist_seen_q;
  logic             answer_due_q;
  logic             s1_valid_q;
  logic [42:0]      s1_q;
  logic             s2_valid_q;
  logic [41:0]      s2_q;
  logic [2:0]       block_count_q;
  logic             mb_open_q;

  logic        ack_sync;
  logic        bist_req_sync;
  logic        push;
  logic        pop;
  logic        load;
  logic [1:0]  skid_count_next;
  logic        hold_next;
  logic [2:0]  state_next;
  logic        head_valid;
  logic        head_picture_start;
  logic        head_last;
  logic [31:0] head_header;
  logic        head_mb_start;
  logic        head_block_end;
  logic        fill;
  logic        drop;
  logic        block_closes;
  logic        s2_take;
  logic        s1_move;
  logic        s1_free;
  logic        quiet;
  logic        decide;
  logic        grant_ok;

  irec_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_ack_async),
    .q    (ack_sync)
  );

  irec_sync u_bist_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_req_async),
    .q    (bist_req_sync)
  );

  // Head of the skid buffer
  assign head_valid = (skid_count_q != 2'd0);
  assign head_header = skid_q[0][71:40];
  assign head_mb_start = skid_q[0][39];
  assign head_picture_start = head_mb_start && head_header[11];
  assign head_block_end = skid_q[0][38];

  // Repair the framing
  // Blocks are numbered here and coef_block is not read, so every later unit
  // sees blocks 0 to 5, each ended, in every macroblock. A macroblock start
  // that arrives early is held while empty ended blocks close the open
  // macroblock, and a beat outside any macroblock is dropped.
  assign fill = head_valid && head_mb_start && mb_open_q;
  assign drop = head_valid && !head_mb_start && !mb_open_q;
  assign block_closes = fill || head_block_end;
  assign head_last = block_count_q == 3'd5 && block_closes && picture_last_q;

  // Two-beat delay line
  assign s2_take = s2_valid_q && beat_ready;
  assign s1_move = s1_valid_q && (!s2_valid_q || s2_take);
  assign s1_free = !s1_valid_q || s1_move;

  // Discard, hold or pass the head beat
  always_comb begin
    pop = 1'b0;
    load = 1'b0;
    case (state_q)
      CLOSED: pop = head_valid && !head_picture_start;
      START: begin
        pop = head_valid && s1_free;
        load = pop;
      end
      OPEN: begin
        if (drop) begin
          pop = 1'b1;
        end else if (fill) begin
          load = s1_free;
        end else begin
          pop = head_valid && !head_picture_start && s1_free;
          load = pop;
        end
      end
      default: begin
      end
    endcase
  end

  assign push = coef_valid && coef_ready;
  assign skid_count_next = skid_count_q + {1'b0, push} - {1'b0, pop};
  assign quiet = !s1_valid_q && !s2_valid_q && front_idle && back_idle && !ack_sync;
  assign decide = bist_req_sync && !bist_ans && !answer_due_q;
  assign grant_ok = state_q == CLOSED && skid_count_q == 2'd0 && !s1_valid_q && !s2_valid_q &&
                    front_idle && back_idle && !cfg_req && !ack_sync && !push;

  // Next control state
  always_comb begin
    state_next = state_q;
    case (state_q)
      CLOSED: begin
        if (head_valid && head_picture_start) begin
          state_next = QUIET;
        end
        if (decide && grant_ok) begin
          state_next = BIST;
        end
      end
      ENDING: begin
        if (!s1_valid_q && !s2_valid_q && front_idle) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (quiet && quiet_count_q == 2'd3) begin
          state_next = CONFIG;
        end
      end
      CONFIG: begin
        if (ack_sync) begin
          state_next = START;
        end
      end
      START: begin
        if (load) begin
          state_next = head_last ? CLOSED : OPEN;
        end
      end
      OPEN: begin
        if (head_valid && head_picture_start && !mb_open_q) begin
          state_next = ENDING;
        end else if (load && head_last) begin
          state_next = CLOSED;
        end
      end
      default: begin
        if (bist_seen_q && !bist_running) begin
          state_next = CLOSED;
        end
      end
    endcase
  end

  // A picture start stops the link until its copy is taken
  assign hold_next = (hold_q && !(state_q == START && load)) || (push && coef_mb_start && coef_header[11]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLOSED;
      skid_count_q <= '0;
      hold_q <= 1'b0;
      coef_ready <= 1'b0;
      picture_last_q <= 1'b0;
      quiet_count_q <= '0;
      bist_seen_q <= 1'b0;
      answer_due_q <= 1'b0;
      cfg_req <= 1'b0;
      end_request <= 1'b0;
      mb_cols <= 8'd120;
      overlap_en <= 1'b1;
      hsmooth <= 1'b0;
      bist_ans <= 1'b0;
      bist_grant <= 1'b0;
      bist_start <= 1'b0;
      core_busy <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      header_valid <= 1'b0;
      block_count_q <= '0;
      mb_open_q <= 1'b0;
    end else begin
      state_q <= state_next;
      skid_count_q <= skid_count_next;
      hold_q <= hold_next;
      coef_ready <= skid_count_next != 2'd2 && !hold_next && state_next != BIST;
      end_request <= state_q == ENDING && state_next == QUIET;
      bist_start <= 1'b0;

      if (load && !fill && head_mb_start) begin
        picture_last_q <= head_header[12];
      end

      // Count the blocks of the open macroblock
      if (load) begin
        if (block_closes) begin
          block_count_q <= (block_count_q == 3'd5) ? 3'd0 : block_count_q + 3'd1;
        end
        mb_open_q <= !(block_closes && block_count_q == 3'd5);
      end

      // Wait for a quiet pipeline
      // Four idle cycles in a row are required, because back_idle can lag an accepted end token.
      if (state_q == QUIET && quiet) begin
        quiet_count_q <= quiet_count_q + 2'd1;
      end else begin
        quiet_count_q <= '0;
      end

      // Copy the configuration
      if (state_q == QUIET && state_next == CONFIG) begin
        cfg_req <= 1'b1;
      end
      if (state_q == CONFIG && ack_sync) begin
        cfg_req <= 1'b0;
        mb_cols <= cfg_width_apb[11:4];
        overlap_en <= cfg_mode_apb[0];
        hsmooth <= cfg_mode_apb[1];
      end

      // Answer a BIST request
      // The grant settles a cycle before the answer rises, so the register
      // file finds it final through its own synchronizer.
      answer_due_q <= decide;
      if (decide) begin
        bist_grant <= grant_ok;
        if (grant_ok) begin
          bist_start <= 1'b1;
          bist_seen_q <= 1'b0;
        end
      end
      if (answer_due_q) begin
        bist_ans <= 1'b1;
      end else if (bist_ans && !bist_req_sync) begin
        bist_ans <= 1'b0;
        bist_grant <= 1'b0;
      end
      if (bist_running) begin
        bist_seen_q <= 1'b1;
      end

      // Advance the delay line and announce headers
      if (s1_free) begin
        s1_valid_q <= load;
      end
      if (s1_move) begin
        s2_valid_q <= 1'b1;
      end else if (s2_take) begin
        s2_valid_q <= 1'b0;
      end
      if (header_take) begin
        header_valid <= 1'b0;
      end
      if (load && !fill && head_mb_start) begin
        header_valid <= 1'b1;
      end

      core_busy <= state_q != CLOSED || s1_valid_q || s2_valid_q || !front_idle || !back_idle ||
                   cfg_req || ack_sync;
    end
  end

  // Skid buffer and delay line data
  always_ff @(posedge clk) begin
    if (pop) begin
      skid_q[0] <= skid_q[1];
    end
    if (push) begin
      skid_q[skid_count_q - {1'b0, pop}] <= {coef_header, coef_mb_start, coef_block_end, coef_slots, coef_data};
    end
    if (load) begin
      s1_q <= fill ? {2'b01, block_count_q, 38'd0} : {skid_q[0][39:38], block_count_q, skid_q[0][37:0]};
    end
    if (load && !fill && head_mb_start) begin
      header_next <= head_header;
    end
    if (s1_move) begin
      s2_q <= s1_q[41:0];
      if (s1_q[42]) begin
        beat_header <= header_next;
      end
    end
  end

  assign beat_valid = s2_valid_q;
  assign beat_block_end = s2_q[41];
  assign beat_block = s2_q[40:38];
  assign beat_slots = s2_q[37:36];
  assign beat_data = s2_q[35:0];

endmodule
