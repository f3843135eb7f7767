// Fetch bus pipeline

module irec_fetch_pipe (
  input  logic         clk,
  input  logic         fetch_w_valid,
  input  logic [15:0]  fetch_w_tag,
  input  logic [127:0] fetch_w_data,
  output logic         fetch_w_credit,
  output logic         fetch_e_valid,
  output logic [15:0]  fetch_e_tag,
  output logic [127:0] fetch_e_data,
  input  logic         fetch_e_credit
);

  logic         stage1_valid;
  logic [15:0]  stage1_tag;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [15:0]  stage2_tag;
  logic [127:0] stage2_data;
  logic         credit_stage1;
  logic         credit_stage2;

  // Leave the stages without reset so a core reset drops no beat or credit
  always_ff @(posedge clk) begin
    stage1_valid  <= fetch_w_valid;
    stage1_tag    <= fetch_w_tag;
    stage1_data   <= fetch_w_data;
    stage2_valid  <= stage1_valid;
    stage2_tag    <= stage1_tag;
    stage2_data   <= stage1_data;
    credit_stage1 <= fetch_e_credit;
    credit_stage2 <= credit_stage1;
  end

  assign fetch_e_valid  = stage2_valid;
  assign fetch_e_tag    = stage2_tag;
  assign fetch_e_data   = stage2_data;
  assign fetch_w_credit = credit_stage2;

endmodule
