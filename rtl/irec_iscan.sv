// Inverse-scan buffer

module irec_iscan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [35:0] wr_data,
  input  logic [1:0]  wr_slots,
  input  logic [2:0]  wr_block,
  input  logic        wr_block_end,
  input  logic [31:0] wr_header,
  output logic [1:0]  buf_started,
  output logic [1:0]  buf_written,
  output logic [5:0]  buf_block,
  output logic [23:0] buf_dc,
  output logic [1:0]  buf_dc_known,
  input  logic        rd_enable,
  input  logic        rd_buffer,
  input  logic [2:0]  rd_row,
  input  logic        rd_transpose,
  input  logic        rd_release,
  output logic [95:0] rd_coef,
  output logic        idle
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  // Raster place of every scan position, sub-block origins included
  function automatic logic [383:0] scan_table(input int width, input int height, input int field);
    logic [383:0] places;
    int size;
    int across;
    int grid_width;
    int grid_height;
    int count;
    int low;
    int high;
    int row;
    int column;
    int origin_row;
    int origin_column;
    logic [5:0] place;
    places = '0;
    size = width * height;
    across = 8 / width;
    grid_width = (field != 0) ? height : width;
    grid_height = (field != 0) ? width : height;
    for (int sub = 0; sub < 64 / size; sub++) begin
      origin_row = (sub / across) * height;
      origin_column = (sub % across) * width;
      count = 0;
      for (int diagonal = 0; diagonal <= grid_width + grid_height - 2; diagonal++) begin
        low = (diagonal - grid_width + 1 > 0) ? diagonal - grid_width + 1 : 0;
        high = (diagonal < grid_height - 1) ? diagonal : grid_height - 1;
        for (int i = 0; i <= high - low; i++) begin
          row = (diagonal % 2 == 1) ? low + i : high - i;
          column = diagonal - row;
          if (field != 0) begin
            place = 6'((origin_row + column) * 8 + origin_column + row);
          end else begin
            place = 6'((origin_row + row) * 8 + origin_column + column);
          end
          places[(sub * size + count) * 6 +: 6] = place;
          count++;
        end
      end
    end
    return places;
  endfunction

  localparam logic [383:0] FRAME_8X8 = scan_table(8, 8, 0);
  localparam logic [383:0] FIELD_8X8 = scan_table(8, 8, 1);
  localparam logic [383:0] FRAME_8X4 = scan_table(8, 4, 0);
  localparam logic [383:0] FIELD_8X4 = scan_table(8, 4, 1);
  localparam logic [383:0] FRAME_4X8 = scan_table(4, 8, 0);
  localparam logic [383:0] FIELD_4X8 = scan_table(4, 8, 1);
  localparam logic [383:0] FRAME_4X4 = scan_table(4, 4, 0);
  localparam logic [383:0] FIELD_4X4 = scan_table(4, 4, 1);

  function automatic logic [5:0] raster_place(input logic [5:0] position, input logic direct,
                                              input logic [1:0] shape, input logic field);
    logic [5:0] place;
    case ({shape, field})
      3'b000:  place = FRAME_8X8[position * 6 +: 6];
      3'b001:  place = FIELD_8X8[position * 6 +: 6];
      3'b010:  place = FRAME_8X4[position * 6 +: 6];
      3'b011:  place = FIELD_8X4[position * 6 +: 6];
      3'b100:  place = FRAME_4X8[position * 6 +: 6];
      3'b101:  place = FIELD_4X8[position * 6 +: 6];
      3'b110:  place = FRAME_4X4[position * 6 +: 6];
      default: place = FIELD_4X4[position * 6 +: 6];
    endcase
    return direct ? position : place;
  endfunction

  logic [1:0][1:0]       state_q;
  logic                  write_buffer_q;
  logic [1:0][2:0]       block_q;
  logic [1:0][11:0]      dc_q;
  logic [1:0]            dc_seen_q;
  logic [1:0][63:0]      present_q;
  logic                  store_valid_q;
  logic                  store_buffer_q;
  logic                  store_first_q;
  logic [1:0]            store_slots_q;
  logic [5:0]            store_place0_q;
  logic [5:0]            store_place1_q;
  logic [11:0]           store_level0_q;
  logic [11:0]           store_level1_q;
  logic [1:0][1:0][7:0]  select_q;
  logic [31:0]           select_next;
  logic                  release_q;
  logic                  release_buffer_q;
  logic [95:0]           row_q;

  logic        fire;
  logic        first;
  logic        direct;
  logic        field;
  logic [1:0]  shape;
  logic [63:0] hit0;
  logic [63:0] hit1;
  logic [7:0][11:0] across [2];
  logic [7:0][11:0] down [2];

  // Pick the write order
  always_comb begin
    direct = wr_header[7] & wr_header[9];
    field = wr_header[8] & ~wr_block[2];
    shape = wr_header[7] ? 2'd0 : wr_header[16 + 2 * wr_block +: 2];
  end

  assign wr_ready = (state_q[write_buffer_q] != FULL);
  assign fire = wr_valid & wr_ready;
  assign first = (state_q[write_buffer_q] == FREE);

  // Buffer state and DC differential
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
      write_buffer_q <= 1'b0;
      block_q <= '0;
      dc_q <= '0;
      dc_seen_q <= '0;
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= fire;
      if (rd_enable && release_q) begin
        state_q[release_buffer_q] <= FREE;
        dc_seen_q[release_buffer_q] <= 1'b0;
      end
      if (fire) begin
        state_q[write_buffer_q] <= wr_block_end ? FULL : FILLING;
        if (first) begin
          block_q[write_buffer_q] <= wr_block;
        end

        // Take the DC from the first beat that carries a slot
        // Empty beats may open a block, so the DC waits for the first slot.
        if (first || !dc_seen_q[write_buffer_q]) begin
          dc_q[write_buffer_q] <= (wr_slots != 2'd0 && wr_data[5:0] == 6'd0) ? wr_data[17:6] : 12'd0;
          dc_seen_q[write_buffer_q] <= wr_slots != 2'd0;
        end
        if (wr_block_end) begin
          write_buffer_q <= ~write_buffer_q;
        end
      end
    end
  end

  // Look up both raster places
  // The levels land one cycle after the beat. A full buffer is read no earlier than two cycles
  // after its last beat, because its row select is registered, so the late write is never missed.
  always_ff @(posedge clk) begin
    if (fire) begin
      store_buffer_q <= write_buffer_q;
      store_first_q <= first;
      store_slots_q <= wr_slots;
      store_place0_q <= raster_place(wr_data[5:0], direct, shape, field);
      store_place1_q <= raster_place(wr_data[23:18], direct, shape, field);
      store_level0_q <= wr_data[17:6];
      store_level1_q <= wr_data[35:24];
    end
  end

  // Decode both places
  always_comb begin
    hit0 = '0;
    hit1 = '0;
    hit0[store_place0_q] = (store_slots_q != 2'd0);
    hit1[store_place1_q] = (store_slots_q == 2'd2);
  end

  // Mark the stored places
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
    end else if (store_valid_q) begin
      present_q[store_buffer_q] <= (store_first_q ? 64'd0 : present_q[store_buffer_q]) | hit0 | hit1;
    end
  end

  // Levels, each entry clocked only when a slot lands on it
  for (genvar b = 0; b < 2; b++) begin : g_buffer

    wire  [63:0][11:0] level;
    logic [63:0]       entry_clk;

    for (genvar i = 0; i < 64; i++) begin : g_entry

      irec_clock_gate u_gate (
        .clk      (clk),
        .enable   (store_valid_q && store_buffer_q == 1'(b) && (hit0[i] || hit1[i])),
        .test_mode(test_mode),
        .gclk     (entry_clk[i])
      );

      logic [11:0] level_q;

      always_ff @(posedge entry_clk[i]) begin
        level_q <= hit1[i] ? store_level1_q : store_level0_q;
      end

      assign level[i] = level_q;

    end

    // Pick a raster row and a stored column
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        across[b][j] = '0;
        down[b][j] = '0;
        for (int r = 0; r < 8; r++) begin
          if (select_q[b][0][r] && present_q[b][{3'(r), 3'(j)}]) begin
            across[b][j] = across[b][j] | level[{3'(r), 3'(j)}];
          end
          if (select_q[b][1][r] && present_q[b][{3'(j), 3'(r)}]) begin
            down[b][j] = down[b][j] | level[{3'(j), 3'(r)}];
          end
        end
      end
    end

  end

  // Decode the row select a cycle ahead
  // Each select line reaches 96 level bits, so it comes straight from a register. The buffer is
  // freed only once its last row has left the mux, one enabled cycle after the release request.
  // The decode is built flat, in the packed order of select_q, because Icarus takes no
  // variable index into a nested packed array on the left of a nonblocking assignment.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        select_next[16 * b + r] = rd_buffer == 1'(b) && !rd_transpose && rd_row == 3'(r);
        select_next[16 * b + 8 + r] = rd_buffer == 1'(b) && rd_transpose && rd_row == 3'(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      release_q <= 1'b0;
      release_buffer_q <= 1'b0;
    end else if (rd_enable) begin
      release_q <= rd_release;
      release_buffer_q <= rd_buffer;
      select_q <= select_next;
    end
  end

  // Register the row
  always_ff @(posedge clk) begin
    if (rd_enable) begin
      for (int j = 0; j < 8; j++) begin
        row_q[12 * j +: 12] <= across[0][j] | across[1][j] | down[0][j] | down[1][j];
      end
    end
  end

  assign rd_coef = row_q;

  // Hide a buffer from the reader as soon as its release is requested
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_started[b] = state_q[b] != FREE && !(release_q && release_buffer_q == 1'(b));
      buf_written[b] = state_q[b] == FULL && !(release_q && release_buffer_q == 1'(b));
    end
  end

  assign buf_block = block_q;
  assign buf_dc = dc_q;

  // A block's DC is known at its first slot or at its end
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_dc_known[b] = dc_seen_q[b] || state_q[b] == FULL;
    end
  end
  assign idle = (state_q[0] == FREE) && (state_q[1] == FREE);

endmodule
