// Inverse transform

module irec_xform #(
  parameter int TRANSFORM_POINTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [95:0] row_coef,
  input  logic [2:0]  row_index,
  input  logic [2:0]  row_block,
  input  logic [1:0]  row_ttype,
  input  logic [4:0]  row_info,
  input  logic        row_end,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [79:0] res_data,
  output logic [2:0]  res_index,
  output logic [2:0]  res_block,
  output logic [4:0]  res_info,
  output logic        res_end,
  output logic        idle
);

  localparam int QUADS = TRANSFORM_POINTS / 4;
  localparam int GROUPS = 8 / TRANSFORM_POINTS;
  localparam bit FULL_RATE = TRANSFORM_POINTS == 8;

  // Tags carry width 8, height 8, block, info and end, from the top bit down.
  // The transpose buffer drops the width flag and the saturation stage both flags.
  localparam int ROW_TAG = 11;
  localparam int COLUMN_TAG = 10;
  localparam int OUT_TAG = 9;

  function automatic logic [9:0] saturate(input logic [15:0] value);
    if (value[15:9] != {7{value[15]}}) begin
      return {value[15], {9{!value[15]}}};
    end
    return value[9:0];
  endfunction

  // Take rows

  logic                row_line_valid;
  logic                row_line_phase;
  logic                row_line_bank;
  logic [2:0]          row_line_index;
  logic [ROW_TAG-1:0]  row_line_tag;
  logic [95:0]         row_line_coef;
  logic                row_next_bank;
  logic                row_block_open;
  logic                row_go;
  logic                row_line_done;
  logic                row_take;
  logic                row_last;

  assign row_line_done = row_go & (FULL_RATE | row_line_phase);
  assign row_ready = !row_line_valid | row_line_done;
  assign row_take = row_ready & row_valid;
  assign row_last = row_end | row_index == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_line_valid <= 1'b0;
      row_line_phase <= 1'b0;
      row_next_bank <= 1'b0;
      row_block_open <= 1'b0;
    end else begin
      if (row_ready) begin
        row_line_valid <= row_valid;
        row_line_phase <= 1'b0;
      end else if (row_go & row_line_valid) begin
        row_line_phase <= 1'b1;
      end

      if (row_take) begin
        row_next_bank <= row_next_bank ^ row_last;
        row_block_open <= !row_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_line_coef <= row_coef;
      row_line_index <= row_index;
      row_line_bank <= row_next_bank;
      row_line_tag <= {!row_ttype[1], !row_ttype[0], row_block, row_info, row_end};
    end
  end

  // Advance the row pass

  logic                row_a_valid;
  logic                row_a_phase;
  logic                row_a_bank;
  logic [2:0]          row_a_index;
  logic [ROW_TAG-1:0]  row_a_tag;
  logic                row_b_valid;
  logic                row_b_phase;
  logic                row_b_bank;
  logic [2:0]          row_b_index;
  logic [ROW_TAG-1:0]  row_b_tag;
  logic [1:0]          transpose_full;
  logic                transpose_write;
  logic                transpose_complete;

  // Stall on the bank that stage B writes, so that the stall comes from flops only
  assign row_go = !(row_b_valid & transpose_full[row_b_bank]);
  assign transpose_write = row_b_valid & !transpose_full[row_b_bank] & !row_b_tag[0];
  assign transpose_complete = row_b_valid & !transpose_full[row_b_bank] &
                              (row_b_tag[0] | row_b_index == 3'd7) &
                              (FULL_RATE | row_b_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_a_valid <= 1'b0;
      row_b_valid <= 1'b0;
    end else if (row_go) begin
      row_a_valid <= row_line_valid;
      row_b_valid <= row_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_go & row_line_valid) begin
      row_a_phase <= row_line_phase;
      row_a_bank <= row_line_bank;
      row_a_index <= row_line_index;
      row_a_tag <= row_line_tag;
    end
    if (row_go & row_a_valid) begin
      row_b_phase <= row_a_phase;
      row_b_bank <= row_a_bank;
      row_b_index <= row_a_index;
      row_b_tag <= row_a_tag;
    end
  end

  // Read transpose columns

  logic [COLUMN_TAG-1:0] transpose_tag [2];
  logic [15:0]           transpose_word [2][8][8];
  logic                  read_bank;
  logic [2:0]            read_line;
  logic                  column_line_valid;
  logic                  column_line_phase;
  logic                  column_line_bank;
  logic [2:0]            column_line_index;
  logic [COLUMN_TAG-1:0] column_line_tag;
  logic [127:0]          column_line_coef;
  logic                  column_go;
  logic                  column_line_done;
  logic                  column_line_free;
  logic                  transpose_read;
  logic                  transpose_release;

  assign column_line_done = column_go & (FULL_RATE | column_line_phase);
  assign column_line_free = !column_line_valid | column_line_done;
  assign transpose_read = column_line_free & transpose_full[read_bank];
  assign transpose_release = transpose_read &
                             (read_line == 3'd7 | transpose_tag[read_bank][0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_line_valid <= 1'b0;
      column_line_phase <= 1'b0;
      read_bank <= 1'b0;
      read_line <= 3'd0;
    end else begin
      if (column_line_free) begin
        column_line_valid <= transpose_full[read_bank];
        column_line_phase <= 1'b0;
      end else if (column_go) begin
        column_line_phase <= 1'b1;
      end

      if (transpose_read) begin
        read_line <= transpose_release ? 3'd0 : read_line + 3'd1;
        read_bank <= read_bank ^ transpose_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transpose_read) begin
      for (int k = 0; k < 8; k++) begin
        column_line_coef[16*k +: 16] <= transpose_word[read_bank][k][read_line];
      end
      column_line_index <= read_line;
      column_line_bank <= read_bank;
      column_line_tag <= transpose_tag[read_bank];
    end
  end

  // Advance the column pass

  logic                  column_a_valid;
  logic                  column_a_phase;
  logic                  column_a_bank;
  logic [2:0]            column_a_index;
  logic [COLUMN_TAG-1:0] column_a_tag;
  logic                  column_b_valid;
  logic                  column_b_phase;
  logic                  column_b_bank;
  logic [2:0]            column_b_index;
  logic [COLUMN_TAG-1:0] column_b_tag;
  logic                  column_c_valid;
  logic                  column_c_phase;
  logic                  column_c_bank;
  logic [2:0]            column_c_index;
  logic [OUT_TAG-1:0]    column_c_tag;
  logic [1:0]            output_full;
  logic                  output_write;
  logic                  output_complete;

  assign column_go = !(column_c_valid & output_full[column_c_bank]);
  assign output_write = column_c_valid & !output_full[column_c_bank] & !column_c_tag[0];
  assign output_complete = column_c_valid & !output_full[column_c_bank] &
                           (column_c_tag[0] | column_c_index == 3'd7) &
                           (FULL_RATE | column_c_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_a_valid <= 1'b0;
      column_b_valid <= 1'b0;
      column_c_valid <= 1'b0;
    end else if (column_go) begin
      column_a_valid <= column_line_valid;
      column_b_valid <= column_a_valid;
      column_c_valid <= column_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_go & column_line_valid) begin
      column_a_phase <= column_line_phase;
      column_a_bank <= column_line_bank;
      column_a_index <= column_line_index;
      column_a_tag <= column_line_tag;
    end
    if (column_go & column_a_valid) begin
      column_b_phase <= column_a_phase;
      column_b_bank <= column_a_bank;
      column_b_index <= column_a_index;
      column_b_tag <= column_a_tag;
    end
    if (column_go & column_b_valid) begin
      column_c_phase <= column_b_phase;
      column_c_bank <= column_b_bank;
      column_c_index <= column_b_index;
      column_c_tag <= column_b_tag[OUT_TAG-1:0];
    end
  end

  // Compute both passes

  logic [1:0]  line_phase;
  logic [1:0]  line_eight;
  logic [1:0]  a_eight;
  logic [1:0]  b_eight;
  logic [1:0]  load_a;
  logic [1:0]  load_b;
  logic        load_c;
  logic [15:0] pass_result [2][8];

  assign line_phase = {column_line_phase, row_line_phase};
  assign line_eight = {column_line_tag[9], row_line_tag[10]};
  assign a_eight = {column_a_tag[9], row_a_tag[10]};
  assign b_eight = {column_b_tag[9], row_b_tag[10]};
  assign load_a = {column_go & column_line_valid, row_go & row_line_valid};
  assign load_b = {column_go & column_a_valid, row_go & row_a_valid};
  assign load_c = column_go & column_b_valid;

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    localparam int INPUT_WIDTH = pass == 0 ? 12 : 16;
    localparam int TERM_WIDTH = INPUT_WIDTH + 5;
    localparam int PART_WIDTH = INPUT_WIDTH + 6;
    localparam int SUM_WIDTH = INPUT_WIDTH + 7;
    localparam int SHIFT = pass == 0 ? 3 : 7;
    localparam int ROUND = pass == 0 ? 4 : 64;

    logic [TERM_WIDTH-1:0] coef [8];
    logic [15:0]           quad_result [4*QUADS];
    logic [15:0]           quad_output [4*QUADS];

    // Sign-extend the line
    for (genvar k = 0; k < 8; k++) begin : g_coef
      if (pass == 0) begin : g_row
        assign coef[k] = {{(TERM_WIDTH-INPUT_WIDTH){row_line_coef[12*k+11]}},
                          row_line_coef[12*k +: 12]};
      end else begin : g_column
        assign coef[k] = {{(TERM_WIDTH-INPUT_WIDTH){column_line_coef[16*k+15]}},
                          column_line_coef[16*k +: 16]};
      end
    end

    // A quad gives outputs 0, 3, 4 and 7 in phase 0 and outputs 1, 2, 5 and 6
    // in phase 1. At 8 points two quads run both phases in the same cycle.
    for (genvar g = 0; g < QUADS; g++) begin : g_quad
      logic                  phase;
      logic                  eight;
      logic [INPUT_WIDTH:0]  pair;
      logic [TERM_WIDTH-1:0] term [5];
      logic [INPUT_WIDTH:0]  a_pair;
      logic [TERM_WIDTH-1:0] a_term [5];
      logic [PART_WIDTH-1:0] wide_pair;
      logic [PART_WIDTH-1:0] wide_term [5];
      logic [PART_WIDTH-1:0] even [2];
      logic [PART_WIDTH-1:0] odd [2];
      logic [PART_WIDTH-1:0] b_even [2];
      logic [PART_WIDTH-1:0] b_odd [2];
      logic [SUM_WIDTH-1:0]  even_plus [2];
      logic [SUM_WIDTH-1:0]  even_minus [2];
      logic [SUM_WIDTH-1:0]  odd_wide [2];
      logic [SUM_WIDTH-1:0]  sum [4];
      logic                  round_up;

      assign phase = QUADS == 2 ? g == 1 : line_phase[pass];
      assign eight = line_eight[pass];

      // Form the first partial sums
      // Every odd output of T8 is 16a + 15b + 9c + 4e over a signed reordering
      // of d1, d3, d5 and d7, so the phase changes only the operand selection.
      // Operands are negated by inverting them and adding the count of
      // inverted operands as a constant.
      always_comb begin
        logic [TERM_WIDTH-1:0] x;
        logic [TERM_WIDTH-1:0] y;
        logic [TERM_WIDTH-1:0] z;
        logic                  flip;
        logic                  flip_last;

        // Add the even pair
        x = eight ? coef[4] : coef[2];
        pair = coef[0][INPUT_WIDTH:0] + (x[INPUT_WIDTH:0] ^ {(INPUT_WIDTH+1){phase}}) +
               (INPUT_WIDTH+1)'(phase);

        // Rotate d2 and d6, or add the right even pair
        x = phase ? coef[2] : coef[6];
        y = phase ? coef[6] : coef[2];
        term[0] = (eight ? x << 2 : coef[4]) + (eight ? x << 1 : '0) +
                  ((eight ? y << 4 : coef[6]) ^ {TERM_WIDTH{phase}}) + TERM_WIDTH'(phase);

        // Add 16a + 15b, or 10 times the left odd input
        x = phase ? coef[5] : coef[1];
        y = phase ? coef[1] : coef[3];
        term[1] = (eight ? (x << 4) ^ {TERM_WIDTH{phase}} : y << 3) +
                  (eight ? y << 4 : y << 1) + (eight ? ~y : '0) +
                  TERM_WIDTH'(eight & phase) + TERM_WIDTH'(eight);

        // Add 9c + 4e, or 22 times the other left odd input
        x = phase ? coef[7] : coef[5];
        y = phase ? coef[3] : coef[7];
        z = phase ? coef[3] : coef[1];
        term[2] = ((eight ? x << 3 : z << 4) ^ {TERM_WIDTH{phase}}) +
                  ((eight ? x : z << 2) ^ {TERM_WIDTH{phase}}) +
                  ((eight ? y << 2 : z << 1) ^ {TERM_WIDTH{phase}}) +
                  TERM_WIDTH'({phase, phase});

        // Add -16a + 15b, or 10 times the right odd input
        x = phase ? coef[3] : coef[7];
        y = phase ? coef[7] : coef[5];
        z = phase ? coef[5] : coef[7];
        term[3] = (eight ? ~(x << 4) : z << 3) + (eight ? y << 4 : z << 1) +
                  (eight ? ~y : '0) + TERM_WIDTH'({eight, 1'b0});

        // Add 9c + 4e, or 22 times the other right odd input
        x = phase ? coef[1] : coef[3];
        y = phase ? coef[5] : coef[1];
        z = phase ? coef[7] : coef[5];
        flip = phase ^ eight;
        flip_last = phase & !eight;
        term[4] = ((eight ? x << 3 : z << 4) ^ {TERM_WIDTH{flip}}) +
                  ((eight ? x : z << 2) ^ {TERM_WIDTH{flip}}) +
                  ((eight ? y << 2 : z << 1) ^ {TERM_WIDTH{flip_last}}) +
                  TERM_WIDTH'({flip, 1'b0}) + TERM_WIDTH'(flip_last);
      end

      always_ff @(posedge clk) begin
        if (load_a[pass]) begin
          a_pair <= pair;
          for (int t = 0; t < 5; t++) begin
            a_term[t] <= term[t];
          end
        end
      end

      // Form the even and odd parts
      assign wide_pair = {{(PART_WIDTH-INPUT_WIDTH-1){a_pair[INPUT_WIDTH]}}, a_pair};
      for (genvar t = 0; t < 5; t++) begin : g_wide
        assign wide_term[t] = {{(PART_WIDTH-TERM_WIDTH){a_term[t][TERM_WIDTH-1]}}, a_term[t]};
      end

      always_comb begin
        if (a_eight[pass]) begin
          even[0] = (wide_pair << 3) + (wide_pair << 2) + wide_term[0] + PART_WIDTH'(ROUND);
          even[1] = (wide_pair << 3) + (wide_pair << 2) + ~wide_term[0] + PART_WIDTH'(ROUND + 1);
        end else begin
          even[0] = (wide_pair << 4) + wide_pair + PART_WIDTH'(ROUND);
          even[1] = (wide_term[0] << 4) + wide_term[0] + PART_WIDTH'(ROUND);
        end
        odd[0] = wide_term[1] + wide_term[2];
        odd[1] = wide_term[3] + wide_term[4];
      end

      always_ff @(posedge clk) begin
        if (load_b[pass]) begin
          for (int h = 0; h < 2; h++) begin
            b_even[h] <= even[h];
            b_odd[h] <= odd[h];
          end
        end
      end

      // Add the butterflies
      // The even part is even at 8 points, so the column pass sets its bit 0
      // to add the extra 1 of outputs 4 to 7 without another adder.
      assign round_up = pass == 1 & b_eight[pass];
      for (genvar h = 0; h < 2; h++) begin : g_butterfly
        assign even_plus[h] = {{(SUM_WIDTH-PART_WIDTH){b_even[h][PART_WIDTH-1]}}, b_even[h]};
        assign even_minus[h] = {{(SUM_WIDTH-PART_WIDTH){b_even[h][PART_WIDTH-1]}},
                                b_even[h][PART_WIDTH-1:1], b_even[h][0] | round_up};
        assign odd_wide[h] = {{(SUM_WIDTH-PART_WIDTH){b_odd[h][PART_WIDTH-1]}}, b_odd[h]};
      end

      always_comb begin
        logic [SUM_WIDTH-1:0] plus_a;
        logic [SUM_WIDTH-1:0] minus_a;
        logic [SUM_WIDTH-1:0] plus_b;
        logic [SUM_WIDTH-1:0] minus_b;

        plus_a = even_plus[0] + odd_wide[0];
        minus_a = even_minus[0] - odd_wide[0];
        plus_b = even_plus[1] + odd_wide[1];
        minus_b = even_minus[1] - odd_wide[1];

        // Order outputs by position
        sum[0] = plus_a;
        sum[1] = b_eight[pass] ? plus_b : minus_a;
        sum[2] = b_eight[pass] ? minus_b : plus_b;
        sum[3] = b_eight[pass] ? minus_a : minus_b;
      end

      for (genvar k = 0; k < 4; k++) begin : g_result
        assign quad_result[4*g + k] = sum[k][SUM_WIDTH-1:SHIFT];
      end
    end

    // Register the column sums
    // The column pass saturates in its own stage, because the butterfly add,
    // saturation and bank write do not fit in one cycle together.
    if (pass == 1) begin : g_column_stage
      always_ff @(posedge clk) begin
        if (load_c) begin
          for (int k = 0; k < 4*QUADS; k++) begin
            quad_output[k] <= quad_result[k];
          end
        end
      end
    end else begin : g_row_stage
      assign quad_output = quad_result;
    end

    // Place quad outputs by column
    for (genvar p = 0; p < 8; p++) begin : g_place
      localparam int QUAD = QUADS == 2 ? (p ^ (p >> 1)) & 1 : 0;
      assign pass_result[pass][p] = quad_output[4*QUAD + p/2];
    end
  end

  // Store transpose lines
  // Gate the clock of every line and phase group. A line is written once in
  // 16 cycles at most, and the gate replaces the hold multiplexer of each flop.

  for (genvar b = 0; b < 2; b++) begin : g_transpose_bank
    for (genvar l = 0; l < 8; l++) begin : g_line
      logic gclk [GROUPS];

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic enable;

        assign enable = transpose_write & row_b_bank == 1'(b) & row_b_index == 3'(l) &
                        (GROUPS == 1 || row_b_phase == 1'(group));

        irec_clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (enable),
          .test_mode (test_mode),
          .gclk      (gclk[group])
        );
      end

      for (genvar p = 0; p < 8; p++) begin : g_word
        localparam int GROUP = GROUPS == 2 ? (p ^ (p >> 1)) & 1 : 0;
        logic [15:0] word;

        always_ff @(posedge gclk[GROUP]) begin
          word <= pass_result[0][p];
        end

        assign transpose_word[b][l][p] = word;
      end
    end
  end

  // Track transpose banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transpose_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (transpose_complete & row_b_bank == 1'(b)) begin
          transpose_full[b] <= 1'b1;
        end else if (transpose_release & read_bank == 1'(b)) begin
          transpose_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transpose_complete) begin
      transpose_tag[row_b_bank] <= row_b_tag[COLUMN_TAG-1:0];
    end
  end

  // Store output lines

  logic [9:0]         output_word [2][8][8];
  logic [OUT_TAG-1:0] output_tag [2];
  logic               out_bank;
  logic [2:0]         out_row;
  logic               out_load;
  logic               output_release;

  for (genvar b = 0; b < 2; b++) begin : g_output_bank
    for (genvar l = 0; l < 8; l++) begin : g_line
      logic gclk [GROUPS];

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic enable;

        assign enable = output_write & column_c_bank == 1'(b) & column_c_index == 3'(l) &
                        (GROUPS == 1 || column_c_phase == 1'(group));

        irec_clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (enable),
          .test_mode (test_mode),
          .gclk      (gclk[group])
        );
      end

      for (genvar p = 0; p < 8; p++) begin : g_word
        localparam int GROUP = GROUPS == 2 ? (p ^ (p >> 1)) & 1 : 0;
        logic [9:0] word;

        always_ff @(posedge gclk[GROUP]) begin
          word <= saturate(pass_result[1][p]);
        end

        assign output_word[b][l][p] = word;
      end
    end
  end

  // Track output banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (output_complete & column_c_bank == 1'(b)) begin
          output_full[b] <= 1'b1;
        end else if (output_release & out_bank == 1'(b)) begin
          output_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_complete) begin
      output_tag[column_c_bank] <= column_c_tag;
    end
  end

  // Send output rows
  // A two-entry queue drives the result port. Only its read slot and valid
  // flags depend on res_ready, because the smoother's ready arrives late.

  logic [1:0]         queue_valid;
  logic               queue_write;
  logic               queue_read;
  logic [79:0]        queue_data [2];
  logic [2:0]         queue_index [2];
  logic [OUT_TAG-1:0] queue_tag [2];
  logic               queue_pop;

  assign out_load = output_full[out_bank] & !queue_valid[queue_write];
  assign output_release = out_load & (out_row == 3'd7 | output_tag[out_bank][0]);
  assign queue_pop = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      out_bank <= 1'b0;
      out_row <= 3'd0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (out_load & queue_write == 1'(e)) begin
          queue_valid[e] <= 1'b1;
        end else if (queue_pop & queue_read == 1'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
      queue_write <= queue_write ^ out_load;
      queue_read <= queue_read ^ queue_pop;
      if (out_load) begin
        out_row <= output_release ? 3'd0 : out_row + 3'd1;
        out_bank <= out_bank ^ output_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (out_load & queue_write == 1'(e)) begin
        for (int j = 0; j < 8; j++) begin
          queue_data[e][10*j +: 10] <= output_word[out_bank][j][out_row];
        end
        queue_index[e] <= out_row;
        queue_tag[e] <= output_tag[out_bank];
      end
    end
  end

  // Read the oldest entry
  assign res_valid = |queue_valid;
  assign res_data = queue_data[queue_read];
  assign res_index = queue_index[queue_read];
  assign {res_block, res_info, res_end} = queue_tag[queue_read];

  assign idle = !(row_line_valid | row_block_open | row_a_valid | row_b_valid |
                  (|transpose_full) | column_line_valid | column_a_valid |
                  column_b_valid | column_c_valid | (|output_full) | res_valid);

endmodule
