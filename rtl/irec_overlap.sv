// Overlap smoother

module irec_overlap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [79:0]  res_data,
  input  logic [2:0]   res_index,
  input  logic [2:0]   res_block,
  input  logic [4:0]   res_info,
  input  logic         res_end,
  input  logic [7:0]   mb_cols,
  input  logic         overlap_en,
  input  logic         hsmooth,
  output logic         oram_req,
  output logic         oram_write,
  output logic [7:0]   oram_addr,
  output logic [383:0] oram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] oram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [79:0]  beat_data,
  output logic [15:0]  beat_tag,
  output logic         idle
);

  localparam logic [1:0] HELD_EMPTY  = 2'd0;
  localparam logic [1:0] HELD_SECOND = 2'd1;
  localparam logic [1:0] HELD_WAIT   = 2'd2;
  localparam logic [1:0] HELD_FULL   = 2'd3;

  localparam logic [5:0] ROWS = 6'd48;

  // Slots of luma lines 14 and 15 and chroma lines 6 and 7, which leave through the SRAM only
  localparam logic [47:0] BOTTOM_SLOTS = 48'hc0c0_f000_0000;

  // Saturate to ten bits
  function automatic logic [9:0] saturate(input logic signed [10:0] value);
    if (value[10] != value[9])
      return value[10] ? 10'h200 : 10'h1ff;
    return value[9:0];
  endfunction

  // Sum the four taps of one edge, shifted by three
  function automatic logic [43:0] edge_sums(input logic [39:0] quad, input logic odd);
    logic signed [13:0] a;
    logic signed [13:0] b;
    logic signed [13:0] c;
    logic signed [13:0] d;
    logic signed [13:0] r1;
    logic signed [13:0] r2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [13:0] sum_a;
    logic signed [13:0] sum_b;
    logic signed [13:0] sum_c;
    logic signed [13:0] sum_d;
    /* verilator lint_on UNUSEDSIGNAL */
    a = {{4{quad[9]}}, quad[9:0]};
    b = {{4{quad[19]}}, quad[19:10]};
    c = {{4{quad[29]}}, quad[29:20]};
    d = {{4{quad[39]}}, quad[39:30]};
    r1 = odd ? 14'sd3 : 14'sd4;
    r2 = odd ? 14'sd4 : 14'sd3;
    sum_a = (a <<< 3) - a + d + r1;
    sum_b = (b <<< 3) - b - a + c + d + r2;
    sum_c = (c <<< 3) - c + a + b - d + r1;
    sum_d = (d <<< 3) - d + a + r2;
    return {sum_d[13:3], sum_c[13:3], sum_b[13:3], sum_a[13:3]};
  endfunction

  // Smooth a, b | c, d across one edge
  function automatic logic [39:0] smooth_edge(input logic [39:0] quad, input logic odd);
    logic [43:0] sums;
    sums = edge_sums(quad, odd);
    for (int k = 0; k < 4; k++)
      smooth_edge[10*k +: 10] = saturate(sums[11*k +: 11]);
  endfunction

  // Find the operation that writes a held line
  function automatic logic [2:0] held_writer(input logic [2:0] line);
    if (line[2])
      return {2'b10, line[1]};
    return {1'b0, line[0], 1'b1};
  endfunction

  // Tell the inner-edge operations
  function automatic logic inner_op(input logic [2:0] operation);
    return operation == 3'd0 || operation == 3'd2;
  endfunction

  // Place a block row in picture-line order
  // Slot 2 * line + half holds luma, 32 + line Cb and 40 + line Cr.
  function automatic logic [5:0] row_slot(input logic [2:0] block, input logic [2:0] index,
                                          input logic fieldtx);
    if (block[2])
      return {2'b10, block[0], index};
    if (fieldtx)
      return {1'b0, index, block[1], block[0]};
    return {1'b0, block[1], index, block[0]};
  endfunction

  // Count rows of the right neighbor a slot waits for
  function automatic logic [5:0] slot_need(input logic [5:0] slot, input logic fieldtx);
    if (slot[5])
      return slot + 6'd1;
    if (!slot[0])
      return 6'd0;
    if (fieldtx)
      return {1'b0, slot[1], 1'b0, slot[4:2]} + 6'd1;
    return {1'b0, slot[4], 1'b0, slot[3:1]} + 6'd1;
  endfunction

  // Map an own beat of a group to its slot
  function automatic logic [5:0] beat_slot(input logic [5:0] beat);
    if (beat < 6'd36)
      return beat - 6'd8;
    if (beat < 6'd42)
      return beat - 6'd4;
    return beat - 6'd2;
  endfunction

  // Build the line tag of a beat
  function automatic logic [15:0] tag_of(input logic [5:0] beat, input logic [6:0] column,
                                         input logic above_intra, input logic own_intra);
    logic [5:0] slot;
    if (beat < 6'd8) begin
      if (beat[2])
        return {1'b1, above_intra, beat[1] ? 2'd2 : 2'd1, 3'b011, beat[0], 1'b0, column};
      return {1'b1, above_intra, 2'd0, 3'b111, beat[1], beat[0], column};
    end
    slot = beat_slot(beat);
    if (slot[5])
      return {1'b0, own_intra, slot[3] ? 2'd2 : 2'd1, 1'b0, slot[2:0], 1'b0, column};
    return {1'b0, own_intra, 2'd0, slot[4:1], slot[0], column};
  endfunction

  // Pick operand k of a horizontal edge operation
  // Operations 0 and 2 are the inner edge, the others the edge with the row above. They
  // alternate so that the engine never holds the store port for long.
  // The result is a held-line index when bit 6 is set and a slot otherwise.
  function automatic logic [6:0] edge_source(input logic [2:0] operation, input logic [1:0] k);
    case (operation)
      3'd0:    return {1'b0, 6'd12 + {3'd0, k, 1'b0}};
      3'd2:    return {1'b0, 6'd13 + {3'd0, k, 1'b0}};
      3'd1:    return {!k[1], 4'd0, k[0], 1'b0};
      3'd3:    return {!k[1], 4'd0, k[0], 1'b1};
      3'd4:    return k[1] ? {1'b0, 5'd16, k[0]} : {1'b1, 5'd2, k[0]};
      default: return k[1] ? {1'b0, 5'd20, k[0]} : {1'b1, 5'd3, k[0]};
    endcase
  endfunction

  // Pick the slot left of the vertical edge of a row
  function automatic logic [5:0] neighbor_of(input logic chroma, input logic right,
                                             input logic [5:0] target);
    if (chroma)
      return target;
    if (right)
      return {target[5:1], 1'b0};
    return {target[5:1], 1'b1};
  endfunction

  // Row stage
  logic         row_valid;
  logic [79:0]  row_data;
  logic [2:0]   row_index;
  logic [2:0]   row_block;
  logic [4:0]   row_info;
  logic         row_end;
  logic [47:0]  neighbor_select;

  // Edge stage
  logic         edge_valid;
  logic         edge_first;
  logic         edge_smooth;
  logic         edge_odd;
  logic         edge_buffer;
  logic [5:0]   edge_slot;
  logic         edge_neighbor_buffer;
  logic [5:0]   edge_neighbor_slot;
  logic [79:0]  edge_data;
  logic [19:0]  edge_neighbor;

  // Store stage
  logic         store_valid;
  logic         store_row;
  logic         store_first;
  logic         store_buffer;
  logic [79:0]  store_data;
  logic [19:0]  patch_data;
  logic [47:0]  store_select [2];
  logic [47:0]  patch_select [2];
  logic [1:0]   patch_parity [2];

  // Picture state
  logic         picture_open;
  logic         ending;
  logic         in_buffer;
  logic [6:0]   position_column;
  logic         position_top;
  logic [7:0]   flush_count;
  logic [6:0]   flush_column;

  // Macroblock of each buffer
  logic [6:0]   meta_column [2];
  logic [1:0]   meta_top;
  logic [1:0]   meta_intra;
  logic [1:0]   meta_overlap;
  logic [1:0]   meta_fieldtx;
  logic [1:0]   meta_closed;
  logic [1:0]   meta_smooth;

  // Fill state
  logic [1:0]   started;
  logic [5:0]   count [2];
  logic [47:0]  occupied [2];

  // Group in progress
  logic         group_active;
  logic         group_flush;
  logic         group_buffer;
  logic         group_intra;
  logic         group_closed;
  logic [6:0]   group_column;
  logic [5:0]   group_beat;
  logic [1:0]   group_seq;
  logic [5:0]   need_frame;
  logic [5:0]   need_field;

  // Read port
  logic [47:0]  read_select [2];
  logic [7:0]   read_held_select;
  logic         read_stream;
  logic [3:0]   read_operand;
  logic         read_last_held;
  logic [15:0]  read_tag;

  // Merge stage of the read port
  logic         merge_stream;
  logic [3:0]   merge_operand;
  logic         merge_last_held;
  logic [15:0]  merge_tag;
  logic [47:0]  merge_select [2];
  logic [79:0]  partial [7];

  // Horizontal edge engine
  logic [5:0]   engine_ops;
  logic [5:0]   engine_pending;
  logic [1:0]   engine_step;
  logic [2:0]   operand_op;
  logic         operand_ready;
  logic [2:0]   write_op;
  logic [3:0]   write_step;
  logic         engine_store;
  logic [79:0]  operand [4];
  logic [87:0]  engine_sum [4];

  // Held lines of the row above
  logic [1:0]   held_state;
  logic [6:0]   fetch_column;
  logic [4:0]   fetch_pipe;
  logic [4:0]   fetch_pipe_word;
  logic [79:0]  held [8];
  logic         above_intra;
  logic         above_overlap;
  logic         above_fieldtx;

  // SRAM write jobs
  logic [1:0]   job_pending;
  logic [1:0]   job_closed;
  logic [6:0]   job_column [2];
  logic [2:0]   job_flags [2];
  logic [1:0]   job_seq [2];
  logic         write_pointer;
  logic         write_word;

  // Buffer ports
  logic [1:0][2:0][79:0]    buffer_read;
  logic [1:0][19:0]         buffer_neighbor;
  logic [1:0][319:0]        buffer_word;

  // Row stage decode
  logic         row_first;
  logic         row_start;
  logic         row_drop;
  logic         row_go;
  logic         row_pass;
  logic         row_buffer;
  logic         row_top;
  logic         row_closed;
  logic         row_smooth;
  logic         row_odd;
  logic         row_neighbor_buffer;
  logic         row_neighbor_smooth;
  logic [6:0]   row_column;
  logic [5:0]   row_target;
  logic [5:0]   row_neighbor_slot;
  logic [7:0]   column_next;
  logic         advance;
  logic         edge_move;

  always_comb begin
    row_first = !row_end && row_block == 3'd0 && row_index == 3'd0;
    row_start = row_first && row_info[3];
    column_next = {1'b0, position_column} + 8'd1;
    row_column = position_column;
    row_top = position_top;
    if (row_start) begin
      row_column = 7'd0;
      row_top = 1'b1;
    end else if (row_first && column_next == mb_cols) begin
      row_column = 7'd0;
      row_top = 1'b0;
    end else if (row_first) begin
      row_column = column_next[6:0];
    end
    row_closed = {1'b0, row_column} + 8'd1 == mb_cols || row_info[4];
    row_buffer = row_first ? !in_buffer : in_buffer;
    row_target = row_slot(row_block, row_index, row_info[1]);
    row_smooth = row_info[0] && row_info[2] && overlap_en;
    row_odd = row_block[2] ? row_index[0] : row_target[1];
    row_neighbor_slot = neighbor_of(row_block[2], row_block[0], row_target);

    // Pick the buffer left of the edge
    if (!row_block[2] && row_block[0]) begin
      row_neighbor_buffer = row_buffer;
      row_neighbor_smooth = row_smooth;
    end else begin
      row_neighbor_buffer = !row_buffer;
      row_neighbor_smooth = row_smooth && row_column != 7'd0 && meta_smooth[!row_buffer];
    end

    // Drop rows outside a picture, hold them during the flush
    row_drop = row_end ? !picture_open : !(picture_open || row_start);
    row_go = row_drop || (!ending && (row_end || !occupied[row_buffer][row_target]));
    row_pass = row_valid && row_go && edge_move;
  end

  // Vertical edge of the row
  logic [39:0] edge_result;

  assign edge_result = smooth_edge({edge_data[19:0], edge_neighbor}, edge_odd);

  // Readiness against the right neighbor
  logic [1:0]   group_lead;
  logic [5:0]   right_progress;
  logic         right_fieldtx;

  assign group_lead = started - group_seq;
  assign right_fieldtx = meta_fieldtx[!group_buffer];

  always_comb begin
    right_progress = 6'd0;
    if (group_lead == 2'd3)
      right_progress = ROWS;
    else if (group_lead == 2'd2)
      right_progress = count[!group_buffer];
  end

  // Horizontal edge engine reads
  logic         engine_reading;
  logic [2:0]   engine_op;
  logic [6:0]   engine_source;
  logic         engine_read;
  logic         read_free;

  always_comb begin
    engine_op = 3'd0;
    for (int i = 5; i >= 0; i--) begin
      if (engine_ops[i])
        engine_op = 3'(i);
    end
  end

  // Stall both read stages while the beat in the merge stage waits for the formatter
  assign read_free = !merge_stream || !beat_valid || beat_ready;

  assign engine_reading = engine_ops != 6'd0;
  assign engine_source = edge_source(engine_op, engine_step);
  assign engine_read = engine_reading && read_free &&
                       (engine_source[6] || group_closed ||
                        right_progress >= slot_need(engine_source[5:0], right_fieldtx));

  // Horizontal edge engine writes
  logic [1:0]   write_index;
  logic [6:0]   write_target;
  logic         engine_held_write;
  logic [87:0]  write_sum;
  logic [79:0]  engine_value;

  // Write the results in the order a, c, b, d to space out the stores
  always_comb begin
    write_index = 2'd0;
    write_sum = '0;
    for (int p = 0; p < 4; p++) begin
      if (write_step[p])
        write_index = {p[0], p[1]};
      write_sum = write_sum | (write_step[p] ? engine_sum[{p[0], p[1]}] : 88'd0);
    end
    for (int j = 0; j < 8; j++)
      engine_value[10*j +: 10] = saturate(write_sum[11*j +: 11]);
  end

  assign write_target = edge_source(write_op, write_index);
  assign engine_held_write = write_step != 4'd0 && write_target[6];
  // Let rows fill the empty stages ahead of an engine store
  assign advance = !engine_store;
  assign edge_move = advance || !edge_valid;
  assign res_ready = !row_valid || (row_go && edge_move);

  // Stream of group beats
  logic         stream_held;
  logic [5:0]   stream_slot;
  logic         stream_read;
  logic         stream_last;
  logic         stream_capture;
  logic [5:0]   slot_next;
  logic [6:0]   read_source;

  assign stream_held = group_beat < 6'd8;
  assign stream_slot = beat_slot(group_beat);
  assign stream_last = group_beat == (group_flush ? 6'd7 : 6'd47);

  // Send a held line once its own operation is written, and the rest after the engine
  assign stream_read = group_active && !engine_reading && read_free &&
                       (stream_held ? !engine_pending[held_writer(group_beat[2:0])] :
                                      engine_pending == 6'd0) &&
                       (stream_held || group_closed ||
                        right_progress >= (right_fieldtx ? need_field : need_frame));
  assign stream_capture = merge_stream && (!beat_valid || beat_ready);

  // Address the read port two cycles ahead of its data
  always_comb begin
    if (engine_reading)
      read_source = engine_source;
    else if (stream_held)
      read_source = {1'b1, group_beat};
    else
      read_source = {1'b0, stream_slot};
  end

  // Next group to start
  logic         next_mb;
  logic         next_flush;
  logic         next_buffer;
  logic [6:0]   next_column;
  logic         next_top;
  logic         next_hazard;
  logic         fetch_first;
  logic         fetch_second;
  logic         group_done;
  logic         group_free;
  logic [1:0]   start_seq;
  logic [1:0]   start_lead;
  logic         start_buffer;
  logic         mb_start;
  logic         flush_start;
  logic         top_edge;
  logic         inner_edge;

  always_comb begin
    next_mb = 1'b0;
    next_flush = 1'b0;
    next_buffer = group_seq[0];
    next_column = flush_column;
    if (!group_active) begin
      next_mb = group_lead != 2'd0;
      next_flush = group_lead == 2'd0 && ending;
    end else if (!group_flush) begin
      next_mb = group_lead[1];
      next_buffer = !group_seq[0];
      next_flush = group_lead == 2'd1 && ending;
    end else begin
      next_flush = {1'b0, flush_column} + 8'd1 < flush_count;
      next_column = flush_column + 7'd1;
    end
    if (next_mb)
      next_column = meta_column[next_buffer];
    next_top = next_mb && meta_top[next_buffer];

    // Read a position only after the row above has written it
    next_hazard = (job_pending[0] && job_column[0] == next_column) ||
                  (job_pending[1] && job_column[1] == next_column);
    fetch_first = held_state == HELD_EMPTY && (next_mb || next_flush) && !next_top && !next_hazard;
    fetch_second = held_state == HELD_SECOND;
  end

  // Keep the old held lines until their last beat has been captured
  logic         held_full;

  assign held_full = held_state == HELD_FULL && !read_last_held && !merge_last_held;

  always_comb begin
    // Start the next macroblock group in the cycle of the last beat
    group_done = stream_read && stream_last;
    group_free = !group_active || (group_done && !group_flush);
    start_seq = group_seq + {1'b0, group_done};
    start_lead = started - start_seq;
    start_buffer = start_seq[0];
    mb_start = group_free && start_lead != 2'd0 && held_full &&
               (start_lead[1] || (meta_closed[start_buffer] && count[start_buffer] == ROWS));
    flush_start = group_free && start_lead == 2'd0 && ending && held_full;
    top_edge = hsmooth && !meta_top[start_buffer] && above_intra && above_overlap &&
               overlap_en && !above_fieldtx && meta_smooth[start_buffer] &&
               !meta_fieldtx[start_buffer];
    inner_edge = hsmooth && meta_smooth[start_buffer] && !meta_fieldtx[start_buffer];
  end

  assign slot_next = beat_slot(group_beat + 6'd1);

  // SRAM port
  logic [1:0]   write_lead;
  logic         write_final;
  logic         write_issue;
  logic [319:0] write_lines;

  assign write_lead = started - job_seq[write_pointer];
  assign write_final = job_closed[write_pointer] || write_lead == 2'd3 ||
                       (write_lead == 2'd2 && count[!write_pointer] == ROWS);
  assign write_issue = !fetch_first && !fetch_second && job_pending[write_pointer] && write_final;
  assign write_lines = buffer_word[write_pointer];

  assign oram_req = fetch_first || fetch_second || write_issue;
  assign oram_write = write_issue;
  assign oram_wdata = {32'd0, write_lines[319:160], 29'd0,
                       write_word ? 3'd0 : job_flags[write_pointer], write_lines[159:0]};

  always_comb begin
    if (fetch_first)
      oram_addr = {next_column, 1'b0};
    else if (fetch_second)
      oram_addr = {fetch_column, 1'b1};
    else
      oram_addr = {job_column[write_pointer], write_word};
  end

  // Line buffers, one clock gate per slot and part
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [79:0] lines [48];
    logic [19:0] edge_bus [2];

    // Share one edge-column bus among the slots of each parity
    // A row that patches its own buffer is stored in an odd slot and patches an even one, and
    // every other row patches the other buffer, so a store and a patch never share a bus.
    assign edge_bus[0] = patch_parity[b][0] ? patch_data : store_data[79:60];
    assign edge_bus[1] = patch_parity[b][1] ? patch_data : store_data[79:60];

    for (genvar s = 0; s < 48; s++) begin : g_slot
      logic        body_clk;
      logic        edge_clk;
      logic [59:0] body;
      logic [19:0] edge_columns;

      irec_clock_gate u_body_gate (
        .clk      (clk),
        .enable   (store_select[b][s]),
        .test_mode(test_mode),
        .gclk     (body_clk)
      );

      irec_clock_gate u_edge_gate (
        .clk      (clk),
        .enable   (store_select[b][s] || patch_select[b][s]),
        .test_mode(test_mode),
        .gclk     (edge_clk)
      );

      always_ff @(posedge body_clk)
        body <= store_data[59:0];

      always_ff @(posedge edge_clk)
        edge_columns <= edge_bus[s % 2];

      assign lines[s] = {edge_columns, body};
    end

    // Read through one-hot selects, one result for every 16 slots
    always_comb begin
      buffer_read[b] = '0;
      buffer_neighbor[b] = '0;
      for (int s = 0; s < 48; s++) begin
        buffer_read[b][s / 16] = buffer_read[b][s / 16] | (read_select[b][s] ? lines[s] : 80'd0);
        buffer_neighbor[b] = buffer_neighbor[b] | (neighbor_select[s] ? lines[s][79:60] : 20'd0);
      end
    end

    assign buffer_word[b] = write_word ? {lines[47], lines[39], lines[31], lines[30]} :
                                         {lines[46], lines[38], lines[29], lines[28]};
  end

  // Read of the held lines
  logic [79:0] held_read;

  always_comb begin
    held_read = '0;
    for (int e = 0; e < 8; e++)
      held_read = held_read | (read_held_select[e] ? held[e] : 80'd0);
  end

  // Read data
  logic [79:0] read_data;

  always_comb begin
    read_data = '0;
    for (int g = 0; g < 7; g++)
      read_data = read_data | partial[g];
  end

  // Row pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      edge_valid <= 1'b0;
      store_valid <= 1'b0;
      store_row <= 1'b0;
    end else begin
      if (res_ready)
        row_valid <= res_valid;
      if (edge_move)
        edge_valid <= row_valid && row_go && !row_drop && !row_end;
      store_valid <= edge_valid || !advance;
      store_row <= edge_valid && advance;
    end
  end

  // Decode the store and patch slots ahead of the slot clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_select[0] <= '0;
      store_select[1] <= '0;
      patch_select[0] <= '0;
      patch_select[1] <= '0;
      patch_parity[0] <= '0;
      patch_parity[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 48; s++) begin
          if (engine_store)
            store_select[b][s] <= group_buffer == 1'(b) && write_target[5:0] == 6'(s);
          else
            store_select[b][s] <= edge_valid && edge_buffer == 1'(b) && edge_slot == 6'(s);
          patch_select[b][s] <= advance && edge_valid && edge_smooth &&
                                edge_neighbor_buffer == 1'(b) && edge_neighbor_slot == 6'(s);
        end
        for (int p = 0; p < 2; p++)
          patch_parity[b][p] <= advance && edge_valid && edge_smooth &&
                                edge_neighbor_buffer == 1'(b) && edge_neighbor_slot[0] == 1'(p);
      end
    end
  end

  // Row pipeline data
  logic row_clk;
  logic edge_clk;
  logic store_clk;
  logic [5:0] input_target;

  irec_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (res_valid && res_ready),
    .test_mode(test_mode),
    .gclk     (row_clk)
  );

  irec_clock_gate u_edge_gate (
    .clk      (clk),
    .enable   (row_pass),
    .test_mode(test_mode),
    .gclk     (edge_clk)
  );

  irec_clock_gate u_store_gate (
    .clk      (clk),
    .enable   ((advance && edge_valid) || engine_store),
    .test_mode(test_mode),
    .gclk     (store_clk)
  );

  assign input_target = row_slot(res_block, res_index, res_info[1]);

  always_ff @(posedge row_clk) begin
    row_data <= res_data;
    row_index <= res_index;
    row_block <= res_block;
    row_info <= res_info;
    row_end <= res_end;
    for (int s = 0; s < 48; s++)
      neighbor_select[s] <= neighbor_of(res_block[2], res_block[0], input_target) == 6'(s);
  end

  always_ff @(posedge edge_clk) begin
    edge_first <= row_first;
    edge_smooth <= row_neighbor_smooth;
    edge_odd <= row_odd;
    edge_buffer <= row_buffer;
    edge_slot <= row_target;
    edge_neighbor_buffer <= row_neighbor_buffer;
    edge_neighbor_slot <= row_neighbor_slot;
    edge_data <= row_data;
    edge_neighbor <= buffer_neighbor[row_neighbor_buffer];
  end

  // Let the engine take the store port while the rows wait
  always_ff @(posedge store_clk) begin
    if (engine_store) begin
      store_buffer <= group_buffer;
      store_data <= engine_value;
    end else begin
      store_first <= edge_first;
      store_buffer <= edge_buffer;
      store_data <= edge_smooth ? {edge_data[79:20], edge_result[39:20]} : edge_data;
      patch_data <= edge_result[19:0];
    end
  end

  // Fill state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 2'd0;
      count[0] <= 6'd0;
      count[1] <= 6'd0;
      occupied[0] <= '0;
      occupied[1] <= '0;
    end else begin
      if (store_valid && store_row) begin
        count[store_buffer] <= store_first ? 6'd1 : count[store_buffer] + 6'd1;
        if (store_first)
          started <= started + 2'd1;
      end

      // Fill a slot with its row and free it once its beat has left the read port
      for (int b = 0; b < 2; b++) begin
        occupied[b] <= (occupied[b] | (store_row ? store_select[b] : 48'd0)) &
                       ~(stream_capture ? merge_select[b] : 48'd0);
      end

      // Free the held lines once they are in the SRAM
      if (write_issue) begin
        occupied[write_pointer][{4'd7, write_word, 1'b0}] <= 1'b0;
        occupied[write_pointer][{4'd7, write_word, 1'b1}] <= 1'b0;
        occupied[write_pointer][{5'b10011, write_word}] <= 1'b0;
        occupied[write_pointer][{5'b10111, write_word}] <= 1'b0;
      end
    end
  end

  // Picture, metadata and group control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_open <= 1'b0;
      ending <= 1'b0;
      in_buffer <= 1'b1;
      position_column <= 7'd0;
      position_top <= 1'b1;
      flush_count <= 8'd0;
      flush_column <= 7'd0;
      meta_column[0] <= 7'd0;
      meta_column[1] <= 7'd0;
      meta_top <= 2'b00;
      meta_intra <= 2'b00;
      meta_overlap <= 2'b00;
      meta_fieldtx <= 2'b00;
      meta_closed <= 2'b00;
      meta_smooth <= 2'b00;
      group_active <= 1'b0;
      group_flush <= 1'b0;
      group_buffer <= 1'b0;
      group_intra <= 1'b0;
      group_closed <= 1'b0;
      group_column <= 7'd0;
      group_beat <= 6'd0;
      group_seq <= 2'd0;
      need_frame <= 6'd0;
      need_field <= 6'd0;
      engine_ops <= 6'd0;
      engine_pending <= 6'd0;
      engine_step <= 2'd0;
    end else begin
      // Take a macroblock start or an end token
      if (row_pass && !row_drop) begin
        if (row_end) begin
          ending <= 1'b1;
          flush_count <= position_top ? {1'b0, position_column} + 8'd1 : mb_cols;
          meta_closed[in_buffer] <= 1'b1;
        end else if (row_first) begin
          picture_open <= 1'b1;
          in_buffer <= row_buffer;
          position_column <= row_column;
          position_top <= row_top;
          meta_column[row_buffer] <= row_column;
          meta_top[row_buffer] <= row_top;
          meta_intra[row_buffer] <= row_info[0];
          meta_fieldtx[row_buffer] <= row_info[1];
          meta_overlap[row_buffer] <= row_info[2];
          meta_closed[row_buffer] <= row_closed;
          meta_smooth[row_buffer] <= row_smooth;
        end
      end

      // Step the engine reads
      if (engine_read) begin
        engine_step <= engine_step + 2'd1;
        if (engine_step == 2'd3)
          engine_ops[engine_op] <= 1'b0;
      end
      if (write_step[3])
        engine_pending[write_op] <= 1'b0;

      // Send a beat and close the group after its last one
      if (stream_read) begin
        group_beat <= group_beat + 6'd1;
        if (stream_last) begin
          group_active <= 1'b0;
          if (!group_flush) begin
            group_seq <= group_seq + 2'd1;
          end else if ({1'b0, flush_column} + 8'd1 == flush_count) begin
            flush_column <= 7'd0;
            ending <= 1'b0;
            picture_open <= 1'b0;
          end else begin
            flush_column <= flush_column + 7'd1;
          end
        end
      end

      // Keep the right-neighbor rows that the next beat waits for
      // A group starts on a held line or on slot 0, and neither waits.
      if (mb_start || flush_start) begin
        need_frame <= 6'd0;
        need_field <= 6'd0;
      end else if (stream_read) begin
        need_frame <= slot_need(slot_next, 1'b0);
        need_field <= slot_need(slot_next, 1'b1);
      end

      // Start a group
      if (mb_start) begin
        group_active <= 1'b1;
        group_flush <= 1'b0;
        group_buffer <= start_buffer;
        group_intra <= meta_intra[start_buffer];
        group_closed <= meta_closed[start_buffer];
        group_column <= meta_column[start_buffer];
        group_beat <= meta_top[start_buffer] ? 6'd8 : 6'd0;
        engine_ops <= {top_edge, top_edge, top_edge, inner_edge, top_edge, inner_edge};
        engine_pending <= {top_edge, top_edge, top_edge, inner_edge, top_edge, inner_edge};
        engine_step <= 2'd0;
      end else if (flush_start) begin
        group_active <= 1'b1;
        group_flush <= 1'b1;
        group_closed <= 1'b1;
        group_column <= flush_column;
        group_beat <= 6'd0;
        engine_ops <= 6'd0;
        engine_pending <= 6'd0;
      end
    end
  end

  // Read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stream <= 1'b0;
      read_operand <= 4'd0;
      read_last_held <= 1'b0;
    end else begin
      if (read_free) begin
        read_stream <= stream_read;
        read_last_held <= stream_read && group_beat == 6'd7;
        for (int k = 0; k < 4; k++)
          read_operand[k] <= engine_read && engine_step == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 48; s++)
          read_select[b][s] <= !read_source[6] && group_buffer == 1'(b) &&
                               read_source[5:0] == 6'(s) && !BOTTOM_SLOTS[s];
      end
      for (int e = 0; e < 8; e++)
        read_held_select[e] <= read_source[6] && read_source[2:0] == 3'(e);
    end
    if (stream_read)
      read_tag <= tag_of(group_beat, group_column, above_intra, group_intra);
  end

  // Merge stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_stream <= 1'b0;
      merge_operand <= 4'd0;
      merge_last_held <= 1'b0;
    end else if (read_free) begin
      merge_stream <= read_stream;
      merge_operand <= read_operand;
      merge_last_held <= read_last_held;
    end
  end

  // Partial results of the read port
  // Register the read in seven groups, three per buffer and the held lines, so that the slot
  // wires and the final OR each have a cycle of their own.
  logic             merge_load;
  logic [6:0][79:0] group_read;

  assign merge_load = read_free && (read_stream || read_operand != 4'd0);
  assign group_read = {held_read, buffer_read[1], buffer_read[0]};

  for (genvar g = 0; g < 7; g++) begin : g_partial
    logic        partial_clk;
    logic [79:0] value;

    irec_clock_gate u_gate (
      .clk      (clk),
      .enable   (merge_load),
      .test_mode(test_mode),
      .gclk     (partial_clk)
    );

    always_ff @(posedge partial_clk)
      value <= group_read[g];

    assign partial[g] = value;
  end

  // Slots and tag of the beat in the merge stage
  logic merge_clk;

  irec_clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (read_free && read_stream),
    .test_mode(test_mode),
    .gclk     (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int b = 0; b < 2; b++)
      merge_select[b] <= read_select[b];
    merge_tag <= read_tag;
  end

  // Operands of the engine
  for (genvar k = 0; k < 4; k++) begin : g_operand
    logic        operand_clk;
    logic [79:0] value;

    irec_clock_gate u_gate (
      .clk      (clk),
      .enable   (merge_operand[k]),
      .test_mode(test_mode),
      .gclk     (operand_clk)
    );

    always_ff @(posedge operand_clk)
      value <= read_data;

    assign operand[k] = value;
  end

  // Engine pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_op <= 3'd0;
      operand_ready <= 1'b0;
      write_op <= 3'd0;
      write_step <= 4'd0;
      engine_store <= 1'b0;
    end else begin
      if (engine_read && engine_step == 2'd3)
        operand_op <= engine_op;
      operand_ready <= merge_operand[3];
      if (operand_ready)
        write_op <= operand_op;
      write_step <= {write_step[2:0], operand_ready};

      // Ops 0 and 2 store all four results, the others c and d
      engine_store <= (operand_ready && inner_op(operand_op)) || write_step[0] ||
                      (write_step[1] && inner_op(write_op)) || write_step[2];
    end
  end

  // Sums of the engine
  logic sum_clk;

  irec_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (operand_ready),
    .test_mode(test_mode),
    .gclk     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic [43:0] lane;
      lane = edge_sums({operand[3][10*j +: 10], operand[2][10*j +: 10],
                        operand[1][10*j +: 10], operand[0][10*j +: 10]}, j[0]);
      for (int k = 0; k < 4; k++)
        engine_sum[k][11*j +: 11] <= lane[11*k +: 11];
    end
  end

  // Beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (stream_capture)
      beat_valid <= 1'b1;
    else if (beat_ready)
      beat_valid <= 1'b0;
  end

  logic beat_clk;

  irec_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (stream_capture),
    .test_mode(test_mode),
    .gclk     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= read_data;
    beat_tag <= merge_tag;
  end

  // Fetch of the held lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_state <= HELD_EMPTY;
      fetch_column <= 7'd0;
      fetch_pipe <= 5'd0;
      fetch_pipe_word <= 5'd0;
    end else begin
      fetch_pipe <= {fetch_pipe[3:0], fetch_first || fetch_second};
      fetch_pipe_word <= {fetch_pipe_word[3:0], fetch_second};
      case (held_state)
        HELD_EMPTY: begin
          if (fetch_first) begin
            held_state <= HELD_SECOND;
            fetch_column <= next_column;
          end else if (next_mb && next_top) begin
            held_state <= HELD_FULL;
          end
        end
        HELD_SECOND:
          held_state <= HELD_WAIT;
        HELD_WAIT: begin
          if (fetch_pipe[4] && fetch_pipe_word[4])
            held_state <= HELD_FULL;
        end
        default: begin
          // Refill only after the last held beat has left the read port
          if ((mb_start && meta_top[start_buffer]) || (stream_capture && merge_last_held))
            held_state <= HELD_EMPTY;
        end
      endcase
    end
  end

  // Fill buses of the held lines, one per SRAM field
  // A fetch and an engine write never meet, because a fetch starts only after the last held
  // beat has left, and every engine write to a held line comes before that beat.
  logic [79:0] held_fill [4];

  for (genvar f = 0; f < 4; f++) begin : g_fill
    assign held_fill[f] = fetch_pipe[4] ? oram_rdata[(f < 2 ? 80 * f : 192 + 80 * (f - 2)) +: 80] :
                                          engine_value;
  end

  // Held lines
  for (genvar e = 0; e < 8; e++) begin : g_held
    logic        capture;
    logic        held_clk;
    logic [79:0] entry;

    // Word 0 holds line 14 and chroma line 6, word 1 line 15 and chroma line 7
    assign capture = fetch_pipe[4] && fetch_pipe_word[4] == (e < 4 ? 1'((e / 2) % 2) : 1'(e % 2));

    irec_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture || (engine_held_write && write_target[2:0] == 3'(e))),
      .test_mode(test_mode),
      .gclk     (held_clk)
    );

    always_ff @(posedge held_clk)
      entry <= held_fill[e < 4 ? e % 2 : 2 + (e / 2) % 2];

    assign held[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe[4] && !fetch_pipe_word[4]) begin
      above_intra <= oram_rdata[160];
      above_overlap <= oram_rdata[161];
      above_fieldtx <= oram_rdata[162];
    end
  end

  // SRAM write jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 2'b00;
      job_closed <= 2'b00;
      job_column[0] <= 7'd0;
      job_column[1] <= 7'd0;
      job_flags[0] <= 3'd0;
      job_flags[1] <= 3'd0;
      job_seq[0] <= 2'd0;
      job_seq[1] <= 2'd0;
      write_pointer <= 1'b0;
      write_word <= 1'b0;
    end else begin
      if (mb_start) begin
        job_pending[start_buffer] <= 1'b1;
        job_closed[start_buffer] <= meta_closed[start_buffer];
        job_column[start_buffer] <= meta_column[start_buffer];
        job_flags[start_buffer] <= {meta_fieldtx[start_buffer], meta_overlap[start_buffer],
                                    meta_intra[start_buffer]};
        job_seq[start_buffer] <= start_seq;
      end
      if (write_issue) begin
        write_word <= !write_word;
        if (write_word) begin
          job_pending[write_pointer] <= 1'b0;
          write_pointer <= !write_pointer;
        end
      end
    end
  end

  assign idle = !picture_open && !row_valid && !edge_valid && !store_valid && !beat_valid &&
                !read_stream && !merge_stream && !group_active && job_pending == 2'b00 &&
                fetch_pipe == 5'd0;

endmodule
