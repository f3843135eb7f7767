// Output formatter

module irec_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [79:0] beat_data,
  input  logic [15:0] beat_tag,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [79:0] smp_data,
  output logic [15:0] smp_tag,
  output logic        idle
);

  logic        spare_valid;
  logic [79:0] spare_data;
  logic [15:0] spare_tag;
  logic [79:0] pixels;
  logic        take;
  logic        load;

  // Offset and clamp intra samples
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [10:0] level;
      level = {beat_data[10*k + 9], beat_data[10*k +: 10]} + 11'sd128;
      if (!beat_tag[14])
        pixels[10*k +: 10] = beat_data[10*k +: 10];
      else if (level < 11'sd0)
        pixels[10*k +: 10] = 10'd0;
      else if (level > 11'sd255)
        pixels[10*k +: 10] = 10'd255;
      else
        pixels[10*k +: 10] = {2'b00, level[7:0]};
    end
  end

  // Keep a spare register so that the ready from upstream is a flop
  assign beat_ready = !spare_valid;
  assign take = beat_valid && !spare_valid;
  assign load = !smp_valid || smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      smp_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load && spare_valid) begin
      smp_data <= spare_data;
      smp_tag <= spare_tag;
    end else if (load && take) begin
      smp_data <= pixels;
      smp_tag <= beat_tag;
    end
    if (!load && take) begin
      spare_data <= pixels;
      spare_tag <= beat_tag;
    end
  end

  assign idle = !smp_valid && !spare_valid;

endmodule
