// APB register file

module irec_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [11:0] cfg_width,
  output logic [1:0]  cfg_mode,
  input  logic        cfg_req_async,
  output logic        cfg_ack,
  output logic        bist_req,
  input  logic        bist_ans_async,
  input  logic        bist_grant_async,
  input  logic        core_reset_async,
  input  logic        busy_async,
  input  logic        bist_run_async,
  input  logic        bist_done_async,
  input  logic        bist_fail_async,
  input  logic [9:0]  bist_result_async
);

  localparam logic [31:0] ID_VALUE    = 32'h4952_4543;
  localparam logic [11:0] WIDTH_RESET = 12'h780;
  localparam logic [1:0]  MODE_RESET  = 2'b01;

  localparam logic [2:0] IDLE             = 3'd0;
  localparam logic [2:0] RESPOND          = 3'd1;
  localparam logic [2:0] WAIT_CONFIG      = 3'd2;
  localparam logic [2:0] WAIT_BIST_IDLE   = 3'd3;
  localparam logic [2:0] WAIT_BIST_ANSWER = 3'd4;

  localparam int SEL_ID     = 0;
  localparam int SEL_WIDTH  = 1;
  localparam int SEL_MODE   = 2;
  localparam int SEL_CTRL   = 3;
  localparam int SEL_STATUS = 4;
  localparam int SEL_RESULT = 5;

  logic        cfg_req;
  logic        bist_ans;
  logic        core_reset;
  logic        busy;
  logic        bist_run;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_done_seen;
  logic        bist_grant;
  logic [9:0]  bist_flags;

  logic [2:0]  state;
  logic        error;
  logic [5:0]  read_select;
  logic        commit;
  logic [15:0] copy_count;
  logic [9:0]  bist_result;
  logic [11:0] width;
  logic [1:0]  mode;
  logic        copy_load;

  logic [9:0]  word;
  logic [5:0]  hit;
  logic        mapped;
  logic        decode;
  logic        width_valid;
  logic        config_write;
  logic        config_write_go;
  logic        bist_start_write;
  logic        bist_refuse_now;
  logic        bist_answered;
  logic        commit_set;
  logic        copy_end;
  logic [31:0] status_word;

  // Synchronize core state
  irec_sync u_sync_cfg_req    (.clk(pclk), .rst_n(rst_n), .d(cfg_req_async),    .q(cfg_req));
  irec_sync u_sync_bist_ans   (.clk(pclk), .rst_n(rst_n), .d(bist_ans_async),   .q(bist_ans));
  irec_sync u_sync_core_reset (.clk(pclk), .rst_n(rst_n), .d(core_reset_async), .q(core_reset));
  irec_sync u_sync_busy       (.clk(pclk), .rst_n(rst_n), .d(busy_async),       .q(busy));
  irec_sync u_sync_bist_run   (.clk(pclk), .rst_n(rst_n), .d(bist_run_async),   .q(bist_run));
  irec_sync u_sync_bist_done  (.clk(pclk), .rst_n(rst_n), .d(bist_done_async),  .q(bist_done));
  irec_sync u_sync_bist_fail  (.clk(pclk), .rst_n(rst_n), .d(bist_fail_async),  .q(bist_fail));
  irec_sync u_sync_bist_grant (.clk(pclk), .rst_n(rst_n), .d(bist_grant_async), .q(bist_grant));

  for (genvar i = 0; i < 10; i++) begin : g_flag
    irec_sync u_sync (.clk(pclk), .rst_n(rst_n), .d(bist_result_async[i]), .q(bist_flags[i]));
  end

  // Decode the address
  assign word = paddr[11:2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      hit[i] = word == 10'(i);
    end
  end

  assign mapped = |hit;
  assign decode = (state == IDLE) && psel;

  // Accept widths of 16 to 2048 in steps of 16
  assign width_valid = (pwdata[3:0] == 4'd0) && (pwdata[11:4] != 8'd0) &&
                       (!pwdata[11] || (pwdata[10:4] == 7'd0));

  // Hold configuration writes while the core copies
  assign config_write    = pwrite && (hit[SEL_WIDTH] || hit[SEL_MODE]);
  assign config_write_go = config_write && !cfg_ack && (decode || (state == WAIT_CONFIG));

  // BIST request
  assign bist_start_write = pwrite && hit[SEL_CTRL] && pwdata[1];
  assign bist_refuse_now  = core_reset || bist_run;
  assign bist_answered    = (state == WAIT_BIST_ANSWER) && bist_ans && !core_reset;

  // Sequence the transfer
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      error       <= 1'b0;
      read_select <= 6'd0;
      bist_req    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            state <= RESPOND;
            error <= 1'b0;
            if (!pwrite) begin
              read_select <= hit;
              error       <= !mapped;
            end else if (config_write) begin
              if (cfg_ack) begin
                state <= WAIT_CONFIG;
              end else begin
                error <= hit[SEL_WIDTH] && !width_valid;
              end
            end else if (bist_start_write) begin
              if (bist_refuse_now) begin
                error <= 1'b1;
              end else if (bist_ans) begin
                state <= WAIT_BIST_IDLE;
              end else begin
                state    <= WAIT_BIST_ANSWER;
                bist_req <= 1'b1;
              end
            end else if (!hit[SEL_CTRL]) begin
              error <= 1'b1;
            end
          end
        end

        RESPOND: begin
          if (penable) begin
            state       <= IDLE;
            read_select <= 6'd0;
          end
        end

        WAIT_CONFIG: begin
          if (!cfg_ack) begin
            state <= RESPOND;
            error <= hit[SEL_WIDTH] && !width_valid;
          end
        end

        // Let the previous four-phase handshake return to zero
        WAIT_BIST_IDLE: begin
          if (core_reset) begin
            state <= RESPOND;
            error <= 1'b1;
          end else if (!bist_ans) begin
            state    <= WAIT_BIST_ANSWER;
            bist_req <= 1'b1;
          end
        end

        // The grant is stable while the answer is high
        WAIT_BIST_ANSWER: begin
          if (core_reset) begin
            state    <= RESPOND;
            error    <= 1'b1;
            bist_req <= 1'b0;
          end else if (bist_ans) begin
            state    <= RESPOND;
            error    <= !bist_grant;
            bist_req <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      width <= WIDTH_RESET;
      mode  <= MODE_RESET;
    end else if (config_write_go) begin
      if (hit[SEL_WIDTH] && width_valid) begin
        width <= pwdata[11:0];
      end
      if (hit[SEL_MODE]) begin
        mode <= pwdata[1:0];
      end
    end
  end

  // Hold the acknowledged values for the core
  // These registers have no reset. presetn drops the acknowledge at once, but
  // the core can still see it for two cycles of its synchronizer, so what it
  // copies then must not change. They load only with a new acknowledge, which
  // needs COMMIT set again after presetn.
  assign copy_load = cfg_req && commit && !cfg_ack && !config_write_go;

  always_ff @(posedge pclk) begin
    if (copy_load) begin
      cfg_width <= width;
      cfg_mode  <= mode;
    end
  end

  // Configuration handshake
  // A core reset withdraws the request, which ends the copy like any other.
  assign copy_end   = cfg_ack && !cfg_req;
  assign commit_set = pwdata[0] && ((decode && pwrite && hit[SEL_CTRL] && !pwdata[1]) ||
                                    (bist_answered && bist_grant));

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      commit     <= 1'b0;
      copy_count <= 16'd0;
    end else begin
      if (copy_end) begin
        cfg_ack    <= 1'b0;
        copy_count <= copy_count + 16'd1;
      end else if (copy_load) begin
        cfg_ack <= 1'b1;
      end

      if (commit_set) begin
        commit <= 1'b1;
      end else if (copy_end) begin
        commit <= 1'b0;
      end
    end
  end

  // Take the fail flags once per run
  // Each flag settles at least a core cycle before done rises, so its
  // synchronized copy is final by the rise of the synchronized done.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_seen <= 1'b0;
      bist_result    <= 10'd0;
    end else begin
      bist_done_seen <= bist_done;
      if (!bist_done) begin
        bist_result <= 10'd0;
      end else if (!bist_done_seen) begin
        bist_result <= bist_flags;
      end
    end
  end

  // Read back
  assign status_word = {copy_count, 11'd0,
                        bist_fail && !core_reset,
                        bist_done_seen && !core_reset,
                        bist_run && !core_reset,
                        core_reset,
                        busy && !core_reset};

  assign prdata = ({32{read_select[SEL_ID]}}     & ID_VALUE) |
                  ({32{read_select[SEL_WIDTH]}}  & {20'd0, width}) |
                  ({32{read_select[SEL_MODE]}}   & {30'd0, mode}) |
                  ({32{read_select[SEL_CTRL]}}   & {31'd0, commit}) |
                  ({32{read_select[SEL_STATUS]}} & status_word) |
                  ({32{read_select[SEL_RESULT]}} & {22'd0, bist_result});

  assign pready  = (state == RESPOND) && penable;
  assign pslverr = pready && error;

endmodule
