// AC/DC predictor and dequantizer

module irec_pred (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   mb_cols,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [35:0]  beat_data,
  input  logic [1:0]   beat_slots,
  input  logic [2:0]   beat_block,
  input  logic         beat_block_end,
  input  logic [31:0]  beat_header,
  input  logic         header_valid,
  input  logic [31:0]  header_next,
  output logic         header_take,
  input  logic         end_request,
  output logic         front_idle,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [95:0]  row_coef,
  output logic [2:0]   row_index,
  output logic [2:0]   row_block,
  output logic [1:0]   row_ttype,
  output logic [4:0]   row_info,
  output logic         row_end,
  output logic [3:0]   pram_req,
  output logic [3:0]   pram_write,
  output logic [31:0]  pram_addr,
  output logic [255:0] pram_wdata,
  input  logic [255:0] pram_rdata
);

  localparam logic [1:0] KIND_ABOVE  = 2'd0;
  localparam logic [1:0] KIND_CORNER = 2'd1;
  localparam logic [1:0] KIND_LEFT   = 2'd2;

  // Quantizer steps
  function automatic logic [4:0] quantizer(input logic [4:0] mquant);
    return (mquant == 5'd0) ? 5'd1 : mquant;
  endfunction

  function automatic logic [5:0] ac_step(input logic [4:0] m, input logic h);
    return {m, h};
  endfunction

  // AC predictors are rescaled with one step less than dequantization uses
  function automatic logic [5:0] rescale_step(input logic [4:0] m, input logic h);
    return {m, h} - 6'd1;
  endfunction

  function automatic logic [5:0] dc_step(input logic [4:0] m);
    if (m <= 5'd2) begin
      return {m, 1'b0};
    end else if (m <= 5'd4) begin
      return 6'd8;
    end
    return {2'b00, m[4:1]} + 6'd6;
  endfunction

  function automatic logic [64*19-1:0] reciprocal_table();
    logic [64*19-1:0] values;
    values = '0;
    for (int s = 1; s < 64; s++) begin
      values[s * 19 +: 19] = 19'((262144 + s / 2) / s);
    end
    return values;
  endfunction

  localparam logic [64*19-1:0] RECIPROCALS = reciprocal_table();

  function automatic logic [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'h7ff;
    end else if (value < -20'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Decode a rescale source into kind and index
  function automatic logic [3:0] source_decode(input logic [3:0] source);
    case (source)
      4'd0:    return {KIND_ABOVE, 2'd0};
      4'd1:    return {KIND_CORNER, 2'd0};
      4'd2:    return {KIND_LEFT, 2'd0};
      4'd3:    return {KIND_ABOVE, 2'd1};
      4'd4:    return {KIND_LEFT, 2'd1};
      4'd5:    return {KIND_ABOVE, 2'd2};
      4'd6:    return {KIND_CORNER, 2'd1};
      4'd7:    return {KIND_LEFT, 2'd2};
      4'd8:    return {KIND_ABOVE, 2'd3};
      4'd9:    return {KIND_CORNER, 2'd2};
      default: return {KIND_LEFT, 2'd3};
    endcase
  endfunction

  // First source of a neighbor group
  function automatic logic [3:0] group_base(input logic [2:0] group);
    case (group)
      3'd0:    return 4'd0;
      3'd1:    return 4'd3;
      3'd2:    return 4'd4;
      3'd3:    return 4'd5;
      default: return 4'd8;
    endcase
  endfunction

  // Map a top or left source to its availability flag
  function automatic logic [2:0] avail_slot(input logic [3:0] source);
    case (source)
      4'd0:    return 3'd0;
      4'd2:    return 3'd1;
      4'd3:    return 3'd2;
      4'd4:    return 3'd3;
      4'd5:    return 3'd4;
      4'd7:    return 3'd5;
      4'd8:    return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  // Column register of a block's left neighbor
  function automatic logic [1:0] column_place(input logic [2:0] block);
    return block[2] ? {1'b1, block[0]} : {1'b0, block[1]};
  endfunction

  // Above, corner, left and own neighbor data
  logic [6:0][11:0]      above_row_q [4];
  logic [3:0][11:0]      above_dc_q;
  logic [3:0][4:0]       above_m_q;
  logic [3:0]            above_h_q;
  logic [3:0]            above_intra_q;
  logic [3:0]            above_ready_q;
  logic [3:0]            above_tag_q;
  logic [2:0][11:0]      corner_dc_q;
  logic [2:0][4:0]       corner_m_q;
  logic [2:0]            corner_h_q;
  logic [2:0]            corner_intra_q;
  logic [6:0][11:0]      column_q [4];
  logic [5:0][11:0]      own_dc_q;
  logic [10:0][11:0]     neighbor_dc_q;
  logic [7:0]            neighbor_avail_q;

  // Rescale engine
  logic [31:0] engine_header_q;
  logic        engine_tag_q;
  logic        engine_fresh_q;
  logic [6:0]  engine_column_q;
  logic        engine_has_above_q;
  logic [4:0]  left_m_q;
  logic        left_h_q;
  logic        left_intra_q;
  logic [2:0]  issue_group_q;
  logic [1:0]  issue_source_q;
  logic [1:0]  issue_step_q;
  logic [3:0]  above_select_q;
  logic [3:0]  left_select_q;
  logic [3:0]  step_select_q;
  logic [2:0]  groups_done_q;
  logic [5:0]  current_dc_step_q;
  logic [5:0]  current_ac_step_q;
  logic [18:0] current_dc_recip_q;
  logic [18:0] current_ac_recip_q;

  logic [4:0]  stage_valid_q;
  logic [4:0]  stage_last_q;
  logic [4:0]  stage_avail_q;
  logic [4:0][3:0] stage_source_q;
  logic [4:0][1:0] stage_step_q;

  logic [1:0][11:0] e1_value_q;
  logic [1:0][5:0]  e1_step_q;
  logic [1:0][18:0] e1_recip_q;
  logic [1:0][5:0]  e1_current_q;
  logic [1:0][17:0] e2_scaled_q;
  logic [1:0][11:0] e2_value_q;
  logic [1:0][18:0] e2_recip_q;
  logic [1:0]       e2_same_q;
  logic [1:0][24:0] e3_low_q;
  logic [1:0][23:0] e3_middle_q;
  logic [1:0][23:0] e3_high_q;
  logic [1:0][11:0] e3_value_q;
  logic [1:0]       e3_same_q;
  logic [1:0][31:0] e4_sum_q;
  logic [1:0][23:0] e4_high_q;
  logic [1:0][11:0] e4_value_q;
  logic [1:0]       e4_same_q;
  logic [1:0][37:0] e5_total_q;
  logic [1:0][11:0] e5_value_q;
  logic [1:0]       e5_same_q;
  logic [11:0]      lane_result [2];
  logic [1:0]       result_kind;
  logic [1:0]       result_index;

  // DC loop
  logic        dc_buffer_q;
  logic        dc_tag_q;
  logic [1:0]  dc_done_q;
  logic [31:0] dc_header_q;
  logic [6:0]  dc_column_q;
  logic        l1_valid_q;
  logic [2:0]  l1_block_q;
  logic        l1_buffer_q;
  logic        l1_intra_q;
  logic [11:0] l1_diff_q;
  logic [11:0] l1_top_q;
  logic [11:0] l1_corner_q;
  logic [11:0] l1_left_q;
  logic        l1_top_avail_q;
  logic        l1_left_avail_q;
  logic        l2_valid_q;
  logic [2:0]  l2_block_q;
  logic        l2_buffer_q;
  logic        l2_intra_q;
  logic [11:0] l2_diff_q;
  logic [11:0] l2_pred_q;
  logic        l2_from_left_q;
  logic        l2_pred_avail_q;
  logic [1:0][11:0] block_dc_q;
  logic [1:0]  block_from_left_q;
  logic [1:0]  block_avail_q;

  // Readout
  logic        read_buffer_q;
  logic [2:0]  read_row_q;
  logic [31:0] read_header_q;
  logic [6:0]  read_column_q;
  logic        read_tag_q;
  logic [2:0]  done_blocks_q;
  logic        token_pending_q;

  logic        s_valid_q;
  logic        s_end_q;
  logic [2:0]  s_row_q;
  logic [2:0]  s_block_q;
  logic        s_from_left_q;
  logic        s_avail_q;
  logic [11:0] s_dc_q;
  logic        s_intra_q;
  logic        s_acpred_q;
  logic [4:0]  s_m_q;
  logic        s_h_q;
  logic        s_nonuniform_q;
  logic [4:0]  s_info_q;
  logic [1:0]  s_ttype_q;

  logic        x_valid_q;
  logic        x_end_q;
  logic [2:0]  x_row_q;
  logic [2:0]  x_block_q;
  logic        x_from_left_q;
  logic        x_avail_q;
  logic [11:0] x_dc_q;
  logic        x_intra_q;
  logic        x_acpred_q;
  logic [4:0]  x_m_q;
  logic        x_h_q;
  logic        x_nonuniform_q;
  logic [4:0]  x_info_q;
  logic [1:0]  x_ttype_q;
  logic [3:0]  x_top_select_q;
  logic [27:0] x_left_select_q;
  logic        x_keep_q;

  logic        p_valid_q;
  logic        p_end_q;
  logic [11:0] p_lane_q [8];
  logic [2:0]  p_row_q;
  logic [2:0]  p_block_q;
  logic        p_dc_lane_q;
  logic [5:0]  p_ac_step_q;
  logic [5:0]  p_dc_step_q;
  logic [4:0]  p_m_q;
  logic        p_nonuniform_q;
  logic [4:0]  p_info_q;
  logic [1:0]  p_ttype_q;
  logic        p_advance_q;
  logic [27:0] p_left_select_q;

  logic        m_valid_q;
  logic        m_end_q;
  logic [18:0] m_product_q [8];
  logic [7:0]  m_negative_q;
  logic [7:0]  m_nonzero_q;
  logic [2:0]  m_row_q;
  logic [2:0]  m_block_q;
  logic        m_dc_lane_q;
  logic [4:0]  m_m_q;
  logic        m_nonuniform_q;
  logic [4:0]  m_info_q;
  logic [1:0]  m_ttype_q;

  // SRAM sequencer
  logic [2:0]  ram_step_q;
  logic [1:0]  ram_index_q;
  logic [6:0]  ram_column_q;
  logic [6:0]  ram_next_q;
  logic        ram_tag_q;
  logic [42:0] ram_word1_q;
  logic [3:0]  pram_req_q;
  logic        pram_write_q;
  logic [7:0]  pram_addr_q;
  logic [63:0] pram_wdata_q;
  logic [4:0]  capture_valid_q;
  logic [4:0]  capture_word_q;
  logic [4:0]  capture_tag_q;
  logic [4:0][1:0] capture_index_q;
  logic [3:0]  fetch_select_q;
  logic        fetch_word_q;
  logic        fetch_tag_q;
  logic [59:0] fetch_data_q;
  logic [59:0] fetch_word;
  logic [3:0]  load_low_q;
  logic [3:0]  load_high_q;
  logic        load_tag_q;

  // Inverse-scan buffer
  logic [1:0]  buf_started;
  logic [1:0]  buf_written;
  logic [5:0]  buf_block;
  logic [23:0] buf_dc;
  logic [1:0]  buf_dc_known;
  logic [95:0] rd_coef;
  logic        scan_idle;
  logic        stall;
  logic        row_go;
  logic        token_go;
  logic        transpose;
  logic [2:0]  read_block;
  logic [31:0] row_header;

  irec_iscan u_iscan (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .wr_valid    (beat_valid),
    .wr_ready    (beat_ready),
    .wr_data     (beat_data),
    .wr_slots    (beat_slots),
    .wr_block    (beat_block),
    .wr_block_end(beat_block_end),
    .wr_header   (beat_header),
    .buf_started (buf_started),
    .buf_written (buf_written),
    .buf_block   (buf_block),
    .buf_dc      (buf_dc),
    .buf_dc_known(buf_dc_known),
    .rd_enable   (~stall),
    .rd_buffer   (read_buffer_q),
    .rd_row      (read_row_q),
    .rd_transpose(transpose),
    .rd_release  (row_go && read_row_q == 3'd7),
    .rd_coef     (rd_coef),
    .idle        (scan_idle)
  );

  // Rescale engine

  logic        previous_done;
  logic        group_ready;
  logic [1:0]  group_sources;
  logic [3:0]  issue_source_id;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_index;
  logic [1:0]  corner_ram;
  logic [11:0] source_dc;
  logic [6:0][11:0] source_ac;
  logic [7:0][11:0] source_elements;
  logic [4:0]  source_m;
  logic        source_h;
  logic        source_avail;
  logic [1:0]  source_steps;
  logic        issue;
  logic        issue_last_step;
  logic        issue_last_source;
  logic        engine_acpred;
  logic [2:0]  group_next;
  logic [1:0]  source_next;
  logic [1:0]  step_next;
  logic [1:0]  kind_next;
  logic [1:0]  index_next;

  assign engine_acpred = engine_header_q[9];
  assign previous_done = (read_tag_q == engine_tag_q);

  // Select the group's sources
  // Rescaled values overwrite the above and left registers in place, so a group waits until the
  // readout has finished with the blocks of the previous macroblock that own those registers.
  always_comb begin
    case (issue_group_q)
      3'd0: begin
        group_sources = 2'd3;
        group_ready = above_ready_q[0] && (previous_done || done_blocks_q >= 3'd3);
      end
      3'd1: begin
        group_sources = 2'd1;
        group_ready = above_ready_q[1] && (previous_done || done_blocks_q >= 3'd4);
      end
      3'd2: begin
        group_sources = 2'd1;
        group_ready = previous_done || done_blocks_q >= 3'd4;
      end
      3'd3: begin
        group_sources = 2'd3;
        group_ready = above_ready_q[2] && (previous_done || done_blocks_q >= 3'd5);
      end
      default: begin
        group_sources = 2'd3;
        group_ready = above_ready_q[3] && (previous_done || done_blocks_q == 3'd6);
      end
    endcase
    issue_source_id = group_base(issue_group_q) + {2'b00, issue_source_q};
    {issue_kind, issue_index} = source_decode(issue_source_id);
  end

  // Fetch the source vector
  always_comb begin
    corner_ram = issue_index + 2'd1;
    source_dc = above_dc_q[issue_index];
    source_m = above_m_q[issue_index];
    source_h = above_h_q[issue_index];
    source_avail = engine_has_above_q && above_intra_q[issue_index];
    source_steps = engine_acpred ? 2'd3 : 2'd0;
    case (issue_kind)
      KIND_CORNER: begin
        source_steps = 2'd0;
        // Until its RAM returns this macroblock's above data, the corner is still the above register.
        if (above_tag_q[corner_ram] == engine_tag_q) begin
          source_dc = corner_dc_q[issue_index];
          source_m = corner_m_q[issue_index];
          source_h = corner_h_q[issue_index];
          source_avail = engine_has_above_q && engine_column_q != 7'd0 && corner_intra_q[issue_index];
        end else begin
          source_dc = above_dc_q[corner_ram];
          source_m = above_m_q[corner_ram];
          source_h = above_h_q[corner_ram];
          source_avail = engine_has_above_q && engine_column_q != 7'd0 && above_intra_q[corner_ram];
        end
      end
      KIND_LEFT: begin
        case (issue_index)
          2'd0:    source_dc = own_dc_q[1];
          2'd1:    source_dc = own_dc_q[3];
          2'd2:    source_dc = own_dc_q[4];
          default: source_dc = own_dc_q[5];
        endcase
        source_m = left_m_q;
        source_h = left_h_q;
        source_avail = engine_column_q != 7'd0 && left_intra_q;
      end
      default: begin
      end
    endcase
  end

  assign source_elements = {source_ac, source_dc};

  // Pick the AC values through registered selects
  // The selects are decoded from the next counter state, because each reaches 84 register bits.
  always_comb begin
    source_ac = '0;
    for (int i = 0; i < 4; i++) begin
      if (above_select_q[i]) begin
        source_ac = source_ac | above_row_q[i];
      end
      if (left_select_q[i]) begin
        source_ac = source_ac | column_q[i];
      end
    end
  end

  assign issue = !engine_fresh_q && issue_group_q != 3'd5 && group_ready;
  assign issue_last_step = (issue_step_q == source_steps);
  assign issue_last_source = (issue_source_q == group_sources - 2'd1);
  assign header_take = header_valid && groups_done_q == 3'd5 && previous_done;

  // Step the group counters
  always_comb begin
    group_next = issue_group_q;
    source_next = issue_source_q;
    step_next = issue_step_q;
    if (header_take) begin
      group_next = header_next[7] ? 3'd0 : 3'd5;
      source_next = '0;
      step_next = '0;
    end else if (issue) begin
      step_next = issue_step_q + 2'd1;
      if (issue_last_step) begin
        step_next = '0;
        source_next = issue_source_q + 2'd1;
        if (issue_last_source) begin
          source_next = '0;
          group_next = issue_group_q + 3'd1;
        end
      end
    end
    {kind_next, index_next} = source_decode(group_base(group_next) + {2'b00, source_next});
  end

  // Take the next header and walk the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_header_q <= '0;
      engine_tag_q <= 1'b0;
      engine_fresh_q <= 1'b0;
      engine_column_q <= '0;
      engine_has_above_q <= 1'b0;
      left_m_q <= 5'd1;
      left_h_q <= 1'b0;
      left_intra_q <= 1'b0;
      issue_group_q <= 3'd5;
      issue_source_q <= '0;
      issue_step_q <= '0;
      above_select_q <= 4'b1000;
      left_select_q <= '0;
      step_select_q <= 4'b0001;
    end else begin
      issue_group_q <= group_next;
      issue_source_q <= source_next;
      issue_step_q <= step_next;
      for (int i = 0; i < 4; i++) begin
        above_select_q[i] <= kind_next == KIND_ABOVE && index_next == 2'(i);
        left_select_q[i] <= kind_next == KIND_LEFT && index_next == 2'(i);
        step_select_q[i] <= step_next == 2'(i);
      end
      engine_fresh_q <= 1'b0;
      if (header_take) begin
        engine_header_q <= header_next;
        engine_tag_q <= ~engine_tag_q;
        engine_fresh_q <= 1'b1;
        left_m_q <= quantizer(engine_header_q[4:0]);
        left_h_q <= engine_header_q[5];
        left_intra_q <= engine_header_q[7];
        if (header_next[11]) begin
          engine_column_q <= '0;
          engine_has_above_q <= 1'b0;
        end else if ({1'b0, engine_column_q} + 8'd1 == mb_cols) begin
          engine_column_q <= '0;
          engine_has_above_q <= 1'b1;
        end else begin
          engine_column_q <= engine_column_q + 7'd1;
        end
      end
    end
  end

  // Derive the current steps
  always_ff @(posedge clk) begin
    current_dc_step_q <= dc_step(quantizer(engine_header_q[4:0]));
    current_ac_step_q <= rescale_step(quantizer(engine_header_q[4:0]), engine_header_q[5]);
    current_dc_recip_q <= RECIPROCALS[dc_step(quantizer(engine_header_q[4:0])) * 19 +: 19];
    current_ac_recip_q <= RECIPROCALS[rescale_step(quantizer(engine_header_q[4:0]), engine_header_q[5]) * 19 +: 19];
  end

  // Tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_last_q <= '0;
      stage_avail_q <= '0;
      stage_source_q <= '0;
      stage_step_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], issue};
      stage_last_q <= {stage_last_q[3:0], issue_last_step && issue_last_source};
      stage_avail_q <= {stage_avail_q[3:0], source_avail};
      stage_source_q <= {stage_source_q[3:0], issue_source_id};
      stage_step_q <= {stage_step_q[3:0], issue_step_q};
    end
  end

  // Two rescale lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane

    logic [2:0]  element;
    logic [11:0] value;
    logic [5:0]  neighbor_step;
    logic [5:0]  current_step;
    logic [18:0] current_recip;
    logic signed [17:0] scaled;
    logic signed [37:0] total;

    // Pick the operand
    always_comb begin
      element = {issue_step_q, 1'(l)};
      value = '0;
      for (int step = 0; step < 4; step++) begin
        if (step_select_q[step]) begin
          value = value | source_elements[2 * step + l];
        end
      end
      neighbor_step = (element == 3'd0) ? dc_step(source_m) : rescale_step(source_m, source_h);
      current_step = (element == 3'd0) ? current_dc_step_q : current_ac_step_q;
      current_recip = (element == 3'd0) ? current_dc_recip_q : current_ac_recip_q;
    end

    assign scaled = 18'($signed(e1_value_q[l]) * $signed({1'b0, e1_step_q[l]}));
    assign total = 38'($signed(e4_sum_q[l])) + (38'($signed(e4_high_q[l])) <<< 13) + 38'sd131072;

    always_ff @(posedge clk) begin
      e1_value_q[l] <= value;
      e1_step_q[l] <= neighbor_step;
      e1_recip_q[l] <= current_recip;
      e1_current_q[l] <= current_step;

      // Scale by the neighbor step
      e2_scaled_q[l] <= scaled;
      e2_value_q[l] <= e1_value_q[l];
      e2_recip_q[l] <= e1_recip_q[l];

      // Compare the steps one stage after the pick, because the source decode leaves no time for it.
      e2_same_q[l] <= (e1_step_q[l] == e1_current_q[l]);

      // Multiply by the reciprocal in three slices
      e3_low_q[l] <= 25'($signed(e2_scaled_q[l]) * $signed({1'b0, e2_recip_q[l][6:0]}));
      e3_middle_q[l] <= 24'($signed(e2_scaled_q[l]) * $signed({1'b0, e2_recip_q[l][12:7]}));
      e3_high_q[l] <= 24'($signed(e2_scaled_q[l]) * $signed({1'b0, e2_recip_q[l][18:13]}));
      e3_value_q[l] <= e2_value_q[l];
      e3_same_q[l] <= e2_same_q[l];

      // Sum the slices
      e4_sum_q[l] <= 32'($signed(e3_low_q[l])) + (32'($signed(e3_middle_q[l])) <<< 7);
      e4_high_q[l] <= e3_high_q[l];
      e4_value_q[l] <= e3_value_q[l];
      e4_same_q[l] <= e3_same_q[l];

      // Add the top slice and the rounding bit
      e5_total_q[l] <= total;
      e5_value_q[l] <= e4_value_q[l];
      e5_same_q[l] <= e4_same_q[l];
    end

    // Round, saturate, or keep at an equal step
    assign lane_result[l] = e5_same_q[l] ? e5_value_q[l] : sat12($signed(e5_total_q[l][37:18]));

  end

  // DC loop

  logic [2:0]  dc_block;
  logic        dc_ready;
  logic        dc_issue;
  logic [2:0]  groups_needed;
  logic [11:0] pick_top;
  logic [11:0] pick_corner;
  logic [11:0] pick_left;
  logic        pick_top_avail;
  logic        pick_left_avail;
  logic [11:0] loop_top;
  logic [11:0] loop_corner;
  logic [11:0] loop_left;
  logic signed [12:0] gap_left;
  logic signed [12:0] gap_top;
  logic signed [12:0] gap_right;
  logic signed [12:0] gap_bottom;
  logic [12:0] size_left;
  logic [12:0] size_top;
  logic        from_left;
  logic [11:0] reconstructed;

  assign dc_block = buf_block[3 * dc_buffer_q +: 3];

  // Wait for the block's neighbors
  always_comb begin
    case (dc_block)
      3'd1:    groups_needed = 3'd2;
      3'd2:    groups_needed = 3'd3;
      3'd3:    groups_needed = 3'd3;
      3'd4:    groups_needed = 3'd4;
      default: groups_needed = 3'd5;
    endcase
    if (dc_block == 3'd0) begin
      dc_ready = (engine_tag_q != dc_tag_q) && groups_done_q != 3'd0;
    end else begin
      dc_ready = (engine_tag_q != dc_tag_q) || groups_done_q >= groups_needed;
    end
  end

  assign dc_issue = buf_started[dc_buffer_q] && buf_dc_known[dc_buffer_q] && !dc_done_q[dc_buffer_q] &&
                    !l1_valid_q && dc_ready;

  // Pick the other macroblocks' neighbors
  always_comb begin
    pick_top = neighbor_dc_q[0];
    pick_corner = neighbor_dc_q[1];
    pick_left = neighbor_dc_q[2];
    pick_top_avail = neighbor_avail_q[0];
    pick_left_avail = neighbor_avail_q[1];
    case (dc_block)
      3'd1: begin
        pick_top = neighbor_dc_q[3];
        pick_corner = neighbor_dc_q[0];
        pick_top_avail = neighbor_avail_q[2];
        pick_left_avail = 1'b1;
      end
      3'd2: begin
        pick_corner = neighbor_dc_q[2];
        pick_left = neighbor_dc_q[4];
        pick_top_avail = 1'b1;
        pick_left_avail = neighbor_avail_q[3];
      end
      3'd3: begin
        pick_top_avail = 1'b1;
        pick_left_avail = 1'b1;
      end
      3'd4: begin
        pick_top = neighbor_dc_q[5];
        pick_corner = neighbor_dc_q[6];
        pick_left = neighbor_dc_q[7];
        pick_top_avail = neighbor_avail_q[4];
        pick_left_avail = neighbor_avail_q[5];
      end
      3'd5: begin
        pick_top = neighbor_dc_q[8];
        pick_corner = neighbor_dc_q[9];
        pick_left = neighbor_dc_q[10];
        pick_top_avail = neighbor_avail_q[6];
        pick_left_avail = neighbor_avail_q[7];
      end
      default: begin
      end
    endcase
  end

  // Decide the direction
  // Both differences are formed in each order so that no negation follows the subtract.
  // Own blocks are read from own_dc_q here, one cycle after the previous block's sum lands.
  always_comb begin
    loop_top = l1_top_q;
    loop_corner = l1_corner_q;
    loop_left = l1_left_q;
    case (l1_block_q)
      3'd1: loop_left = own_dc_q[0];
      3'd2: loop_top = own_dc_q[0];
      3'd3: begin
        loop_top = own_dc_q[1];
        loop_corner = own_dc_q[0];
        loop_left = own_dc_q[2];
      end
      default: begin
      end
    endcase
    gap_left = $signed({loop_left[11], loop_left}) - $signed({loop_corner[11], loop_corner});
    gap_right = $signed({loop_corner[11], loop_corner}) - $signed({loop_left[11], loop_left});
    gap_top = $signed({loop_corner[11], loop_corner}) - $signed({loop_top[11], loop_top});
    gap_bottom = $signed({loop_top[11], loop_top}) - $signed({loop_corner[11], loop_corner});
    size_left = gap_left[12] ? 13'(gap_right) : 13'(gap_left);
    size_top = gap_top[12] ? 13'(gap_bottom) : 13'(gap_top);
    if (l1_top_avail_q) begin
      from_left = l1_left_avail_q && (size_left >= size_top);
    end else begin
      from_left = 1'b1;
    end
  end

  assign reconstructed = sat12(20'($signed(l2_diff_q)) + 20'($signed(l2_pred_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_buffer_q <= 1'b0;
      dc_tag_q <= 1'b0;
      dc_header_q <= '0;
      dc_column_q <= '0;
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
    end else begin

      // Issue a block
      l1_valid_q <= dc_issue;
      if (dc_issue) begin
        dc_buffer_q <= ~dc_buffer_q;
        if (dc_block == 3'd0) begin
          dc_header_q <= engine_header_q;
          dc_tag_q <= engine_tag_q;
          dc_column_q <= engine_column_q;
        end
      end

      l2_valid_q <= l1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_issue) begin
      l1_block_q <= dc_block;
      l1_buffer_q <= dc_buffer_q;
      l1_intra_q <= (dc_block == 3'd0) ? engine_header_q[7] : dc_header_q[7];
      l1_diff_q <= buf_dc[12 * dc_buffer_q +: 12];
      l1_top_q <= pick_top;
      l1_corner_q <= pick_corner;
      l1_left_q <= pick_left;
      l1_top_avail_q <= pick_top_avail;
      l1_left_avail_q <= pick_left_avail;
    end

    // Choose the predictor
    if (l1_valid_q) begin
      l2_block_q <= l1_block_q;
      l2_buffer_q <= l1_buffer_q;
      l2_intra_q <= l1_intra_q;
      l2_diff_q <= l1_diff_q;
      l2_pred_q <= from_left ? loop_left : loop_top;
      l2_from_left_q <= from_left;
      l2_pred_avail_q <= from_left ? l1_left_avail_q : l1_top_avail_q;
    end

    // Reconstruct the DC
    if (l2_valid_q) begin
      block_dc_q[l2_buffer_q] <= reconstructed;
      block_from_left_q[l2_buffer_q] <= l2_from_left_q;
      block_avail_q[l2_buffer_q] <= l2_pred_avail_q;
      if (l2_intra_q) begin
        own_dc_q[l2_block_q] <= reconstructed;
      end
    end
  end

  // Readout

  logic [1:0]       top_index;
  logic [6:0][11:0] top_vector;
  logic [11:0]      left_value;
  logic [7:0][11:0] level;
  logic [7:0][11:0] lane;
  logic             predict_top;
  logic             predict_left;
  logic             x_advance;
  logic [6:0]       next_column;

  assign stall = row_valid && !row_ready;
  assign read_block = buf_block[3 * read_buffer_q +: 3];
  assign row_header = (read_block == 3'd0 && read_row_q == 3'd0) ? dc_header_q : read_header_q;
  assign row_go = !stall && buf_written[read_buffer_q] && dc_done_q[read_buffer_q];
  assign token_go = !stall && !row_go && token_pending_q;
  assign transpose = row_header[7] && row_header[9] && block_from_left_q[read_buffer_q];

  // Issue rows and the end token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= 1'b0;
      read_row_q <= '0;
      read_header_q <= '0;
      read_column_q <= '0;
      dc_done_q <= '0;
      token_pending_q <= 1'b0;
      s_valid_q <= 1'b0;
      s_end_q <= 1'b0;
      x_valid_q <= 1'b0;
      x_end_q <= 1'b0;
    end else begin
      if (l2_valid_q) begin
        dc_done_q[l2_buffer_q] <= 1'b1;
      end
      if (token_go) begin
        token_pending_q <= 1'b0;
      end
      if (end_request) begin
        token_pending_q <= 1'b1;
      end
      if (!stall) begin
        s_valid_q <= row_go || token_go;
        s_end_q <= token_go;
        x_valid_q <= s_valid_q;
        x_end_q <= s_end_q;
      end
      if (row_go) begin
        read_row_q <= read_row_q + 3'd1;
        if (read_block == 3'd0 && read_row_q == 3'd0) begin
          read_header_q <= dc_header_q;
          read_column_q <= dc_column_q;
        end
        if (read_row_q == 3'd7) begin
          read_buffer_q <= ~read_buffer_q;
          dc_done_q[read_buffer_q] <= 1'b0;
          if (read_block == 3'd5 && row_header[12]) begin
            token_pending_q <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      s_row_q <= read_row_q;
      s_block_q <= read_block;
      s_from_left_q <= block_from_left_q[read_buffer_q];
      s_avail_q <= block_avail_q[read_buffer_q];
      s_dc_q <= block_dc_q[read_buffer_q];
      s_intra_q <= row_header[7];
      s_acpred_q <= row_header[7] && row_header[9];
      s_m_q <= quantizer(row_header[4:0]);
      s_h_q <= row_header[5];
      s_nonuniform_q <= row_header[6];
      s_info_q <= {row_header[12:10], row_header[8:7]};
      s_ttype_q <= row_header[7] ? 2'd0 : row_header[16 + 2 * read_block +: 2];
    end
  end

  // Wait for the row out of the inverse-scan buffer
  // The neighbor selects are decoded here, so that the predictor adders see them as flops.
  always_ff @(posedge clk) begin
    if (!stall) begin
      x_row_q <= s_row_q;
      x_block_q <= s_block_q;
      x_from_left_q <= s_from_left_q;
      x_avail_q <= s_avail_q;
      x_dc_q <= s_dc_q;
      x_intra_q <= s_intra_q;
      x_acpred_q <= s_acpred_q;
      x_m_q <= s_m_q;
      x_h_q <= s_h_q;
      x_nonuniform_q <= s_nonuniform_q;
      x_info_q <= s_info_q;
      x_ttype_q <= s_ttype_q;
      x_keep_q <= s_row_q == 3'd0 && s_block_q[2:1] == 2'd0;
      for (int i = 0; i < 4; i++) begin
        x_top_select_q[i] <= {s_block_q[2], s_block_q[0]} == 2'(i);
        for (int e = 0; e < 7; e++) begin
          x_left_select_q[7 * i + e] <= column_place(s_block_q) == 2'(i) && s_row_q == 3'(e + 1);
        end
      end
    end
  end

  // Add the DC and AC predictors
  always_comb begin
    top_index = {x_block_q[2], x_block_q[0]};
    top_vector = '0;
    left_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (x_top_select_q[i]) begin
        top_vector = top_vector | above_row_q[i];
      end
      for (int e = 0; e < 7; e++) begin
        if (x_left_select_q[7 * i + e]) begin
          left_value = left_value | column_q[i][e];
        end
      end
    end
    predict_top = x_acpred_q && !x_from_left_q && x_row_q == 3'd0;
    predict_left = x_acpred_q && x_from_left_q && x_row_q != 3'd0;
    for (int j = 0; j < 8; j++) begin
      level[j] = rd_coef[12 * j +: 12];
    end
    lane = level;
    if (x_intra_q && x_row_q == 3'd0) begin
      lane[0] = x_dc_q;
    end
    if (predict_left) begin
      lane[0] = sat12(20'($signed(level[0])) + 20'($signed(x_avail_q ? left_value : 12'd0)));
    end
    if (predict_top) begin
      for (int j = 1; j < 8; j++) begin
        lane[j] = sat12(20'($signed(level[j])) + 20'($signed(x_avail_q ? top_vector[j - 1] : 12'd0)));
      end
    end
  end

  assign x_advance = x_valid_q && !x_end_q && !stall;

  assign next_column = ({1'b0, read_column_q} + 8'd1 == mb_cols) ? 7'd0 : read_column_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
      p_end_q <= 1'b0;
      m_valid_q <= 1'b0;
      m_end_q <= 1'b0;
      row_valid <= 1'b0;
      row_end <= 1'b0;
      read_tag_q <= 1'b0;
      done_blocks_q <= 3'd6;
      p_advance_q <= 1'b0;
    end else begin
      if (!stall) begin
        p_valid_q <= x_valid_q;
        p_end_q <= x_end_q;
        m_valid_q <= p_valid_q;
        m_end_q <= p_end_q;
        row_valid <= m_valid_q;
        row_end <= m_end_q;
      end

      // Track readout progress
      // A block counts as done one cycle after its last row, when that row's
      // first-column write lands. A new macroblock's start wins over the
      // previous block's count.
      p_advance_q <= x_advance;
      if (p_advance_q && p_row_q == 3'd7) begin
        done_blocks_q <= p_block_q + 3'd1;
      end
      if (x_advance && x_block_q == 3'd0 && x_row_q == 3'd0) begin
        read_tag_q <= ~read_tag_q;
        done_blocks_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < 8; j++) begin
        p_lane_q[j] <= lane[j];
      end
      p_row_q <= x_row_q;
      p_block_q <= x_block_q;
      p_left_select_q <= x_left_select_q;
      p_dc_lane_q <= x_intra_q && x_row_q == 3'd0;
      p_ac_step_q <= ac_step(x_m_q, x_h_q);
      p_dc_step_q <= dc_step(x_m_q);
      p_m_q <= x_m_q;
      p_nonuniform_q <= x_nonuniform_q;
      p_info_q <= x_info_q;
      p_ttype_q <= x_ttype_q;
    end
  end

  // Dequantize

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < 8; j++) begin
        m_product_q[j] <= 19'($signed(p_lane_q[j]) *
                              $signed({1'b0, (j == 0 && p_dc_lane_q) ? p_dc_step_q : p_ac_step_q}));
        m_negative_q[j] <= p_lane_q[j][11];
        m_nonzero_q[j] <= (p_lane_q[j] != 12'd0);
      end
      m_row_q <= p_row_q;
      m_block_q <= p_block_q;
      m_dc_lane_q <= p_dc_lane_q;
      m_m_q <= p_m_q;
      m_nonuniform_q <= p_nonuniform_q;
      m_info_q <= p_info_q;
      m_ttype_q <= p_ttype_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < 8; j++) begin
        if (m_nonuniform_q && m_nonzero_q[j] && !(j == 0 && m_dc_lane_q)) begin
          row_coef[12 * j +: 12] <= sat12(20'($signed(m_product_q[j])) +
                                          (m_negative_q[j] ? -20'($signed({1'b0, m_m_q})) : 20'($signed({1'b0, m_m_q}))));
        end else begin
          row_coef[12 * j +: 12] <= sat12(20'($signed(m_product_q[j])));
        end
      end
      row_index <= m_row_q;
      row_block <= m_block_q;
      row_ttype <= m_ttype_q;
      row_info <= m_info_q;
    end
  end

  // Check that no row reads a column entry whose write is still pending
  always_ff @(posedge clk) begin
    if (rst_n && p_advance_q && x_valid_q && !x_end_q) begin
      assert ((p_left_select_q & x_left_select_q) == 28'd0);
    end
  end

  // Neighbor registers

  assign {result_kind, result_index} = source_decode(stage_source_q[4]);

  always_ff @(posedge clk) begin

    // Store the rescaled neighbors
    if (stage_valid_q[4]) begin
      if (stage_step_q[4] == 2'd0) begin
        neighbor_dc_q[stage_source_q[4]] <= stage_avail_q[4] ? lane_result[0] : 12'd0;
        if (result_kind != KIND_CORNER) begin
          neighbor_avail_q[avail_slot(stage_source_q[4])] <= stage_avail_q[4];
        end
      end
      if (engine_acpred) begin
        for (int l = 0; l < 2; l++) begin
          if ({stage_step_q[4], 1'(l)} != 3'd0) begin
            if (result_kind == KIND_ABOVE) begin
              above_row_q[result_index][{stage_step_q[4], 1'(l)} - 3'd1] <= lane_result[l];
            end
            if (result_kind == KIND_LEFT) begin
              column_q[result_index][{stage_step_q[4], 1'(l)} - 3'd1] <= lane_result[l];
            end
          end
        end
      end
    end

    // Keep the first row after prediction
    if (x_advance) begin
      for (int i = 0; i < 2; i++) begin
        if (x_keep_q && x_top_select_q[i]) begin
          for (int j = 1; j < 8; j++) begin
            above_row_q[i][j - 1] <= lane[j];
          end
        end
      end
    end

    // Keep the first column a cycle after prediction
    // Lane 0 reaches all 28 column entries, so it is written from its pipeline
    // register. The next read of an entry comes at least eight rows later.
    if (p_advance_q) begin
      for (int i = 0; i < 4; i++) begin
        for (int e = 0; e < 7; e++) begin
          if (p_left_select_q[7 * i + e]) begin
            column_q[i][e] <= p_lane_q[0];
          end
        end
      end
    end

    // Take the above data of the next position
    // The corner copy is taken with word 0, because word 1 overwrites the above flags.
    for (int i = 0; i < 4; i++) begin
      if (load_low_q[i]) begin
        if (i != 0) begin
          corner_dc_q[i - 1] <= above_dc_q[i];
          corner_m_q[i - 1] <= above_m_q[i];
          corner_h_q[i - 1] <= above_h_q[i];
          corner_intra_q[i - 1] <= above_intra_q[i];
        end
        above_dc_q[i] <= fetch_data_q[11:0];
        for (int j = 0; j < 4; j++) begin
          above_row_q[i][j] <= fetch_data_q[12 + 12 * j +: 12];
        end
      end
      if (load_high_q[i]) begin
        for (int j = 0; j < 3; j++) begin
          above_row_q[i][4 + j] <= fetch_data_q[12 * j +: 12];
        end
        above_m_q[i] <= fetch_data_q[40:36];
        above_h_q[i] <= fetch_data_q[41];
        above_intra_q[i] <= fetch_data_q[42];
      end
    end
  end

  // Count finished groups, track the above data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_done_q <= 3'd5;
      above_ready_q <= '1;
      above_tag_q <= '0;
    end else begin
      if (header_take) begin
        groups_done_q <= header_next[7] ? 3'd0 : 3'd5;
      end else if (stage_valid_q[4] && stage_last_q[4]) begin
        groups_done_q <= groups_done_q + 3'd1;
      end
      if (x_advance && x_row_q == 3'd0 && x_block_q >= 3'd2) begin
        above_ready_q[top_index] <= 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        if (load_low_q[i]) begin
          above_tag_q[i] <= load_tag_q;
        end
        if (load_high_q[i]) begin
          above_ready_q[i] <= 1'b1;
        end
      end
    end
  end

  // Store the block record and prefetch the next position

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_step_q <= '0;
      pram_req_q <= '0;
      pram_write_q <= 1'b0;
      capture_valid_q <= '0;
      fetch_select_q <= '0;
      load_low_q <= '0;
      load_high_q <= '0;
    end else begin
      pram_req_q <= '0;
      pram_write_q <= 1'b0;
      capture_valid_q <= {capture_valid_q[3:0], 1'b0};

      // Select the returning RAM, then the registers to load
      for (int i = 0; i < 4; i++) begin
        fetch_select_q[i] <= capture_valid_q[4] && capture_index_q[4] == 2'(i);
      end
      load_low_q <= fetch_select_q & {4{!fetch_word_q}};
      load_high_q <= fetch_select_q & {4{fetch_word_q}};

      case (ram_step_q)
        3'd1: begin
          pram_req_q[ram_index_q] <= 1'b1;
          pram_write_q <= 1'b1;
          ram_step_q <= 3'd2;
        end
        3'd2: begin
          pram_req_q[ram_index_q] <= 1'b1;
          pram_write_q <= 1'b1;
          ram_step_q <= 3'd3;
        end
        3'd3: begin
          pram_req_q[ram_index_q] <= 1'b1;
          capture_valid_q[0] <= 1'b1;
          ram_step_q <= 3'd4;
        end
        3'd4: begin
          pram_req_q[ram_index_q] <= 1'b1;
          capture_valid_q[0] <= 1'b1;
          ram_step_q <= 3'd0;
        end
        default: begin
        end
      endcase
      if (x_advance && x_row_q == 3'd0 && x_block_q >= 3'd2) begin
        ram_step_q <= 3'd1;
      end
    end
  end

  // Select the returning RAM
  always_comb begin
    fetch_word = '0;
    for (int i = 0; i < 4; i++) begin
      fetch_word = fetch_word | ({60{fetch_select_q[i]}} & pram_rdata[64 * i +: 60]);
    end
  end

  // Wait for the read data
  // The far RAMs return a read sampled at edge k at edge k + 5, so the request is tracked for
  // five cycles, the RAM is selected in the sixth and the word is registered in the seventh.
  // Only then does it fan out to the above registers, which sit far from the macros.
  always_ff @(posedge clk) begin
    capture_word_q <= {capture_word_q[3:0], ram_step_q == 3'd4};
    capture_tag_q <= {capture_tag_q[3:0], ram_tag_q};
    capture_index_q <= {capture_index_q[3:0], ram_index_q};
    fetch_word_q <= capture_word_q[4];
    fetch_tag_q <= capture_tag_q[4];
    load_tag_q <= fetch_tag_q;
    fetch_data_q <= fetch_word;
  end

  // Write the record from the registered lanes of row 0
  always_ff @(posedge clk) begin
    case (ram_step_q)
      3'd1: begin
        pram_addr_q <= {ram_column_q, 1'b0};
        pram_wdata_q <= {4'd0, p_lane_q[4], p_lane_q[3], p_lane_q[2], p_lane_q[1], p_lane_q[0]};
        ram_word1_q <= {p_info_q[0], p_ac_step_q[0], p_m_q, p_lane_q[7], p_lane_q[6], p_lane_q[5]};
      end
      3'd2: begin
        pram_addr_q <= {ram_column_q, 1'b1};
        pram_wdata_q <= {21'd0, ram_word1_q};
      end
      3'd3: pram_addr_q <= {ram_next_q, 1'b0};
      3'd4: pram_addr_q <= {ram_next_q, 1'b1};
      default: begin
      end
    endcase
    if (x_advance && x_row_q == 3'd0 && x_block_q >= 3'd2) begin
      ram_index_q <= top_index;
      ram_column_q <= read_column_q;
      ram_next_q <= next_column;
      ram_tag_q <= ~read_tag_q;
    end
  end

  assign pram_req = pram_req_q;
  assign pram_write = {4{pram_write_q}};
  assign pram_addr = {4{pram_addr_q}};
  assign pram_wdata = {4{pram_wdata_q}};

  assign front_idle = scan_idle && !l1_valid_q && !l2_valid_q && !s_valid_q && !x_valid_q &&
                      !p_valid_q && !m_valid_q && !row_valid && !token_pending_q &&
                      ram_step_q == 3'd0 && capture_valid_q == 5'd0 && fetch_select_q == 4'd0 &&
                      load_low_q == 4'd0 && load_high_q == 4'd0;

endmodule
