// Detection test on correlator metrics
module corr_threshold (
  input  logic               clk,
  input  logic               clear,
  input  logic               in_valid,
  input  logic [1:0]         in_channel,
  input  logic [1:0]         in_phase,
  input  logic               in_present,
  input  logic signed [13:0] in_aa_metric,
  input  logic [12:0]        in_aa_energy,
  input  logic [10:0]        in_recent_energy,
  input  logic signed [11:0] in_pre_metric,
  input  logic [5:0]         aa_thresh,
  input  logic [13:0]        pre_thresh,
  output logic               out_valid,
  output logic [1:0]         out_channel,
  output logic [1:0]         out_phase,
  output logic               out_detect,
  output logic signed [13:0] out_aa_metric,
  output logic signed [11:0] out_pre_metric
);

  logic               product_valid;
  logic [1:0]         product_channel;
  logic [1:0]         product_phase;
  logic               product_present;
  logic signed [13:0] product_aa_metric;
  logic signed [11:0] product_pre_metric;
  logic               product_pre_pass;
  logic               product_aa_positive;
  logic               product_recent_pass;
  logic [15:0]        product_low;
  logic [15:0]        product_high;

  logic               compare_valid;
  logic [1:0]         compare_channel;
  logic [1:0]         compare_phase;
  logic               compare_present;
  logic signed [13:0] compare_aa_metric;
  logic signed [11:0] compare_pre_metric;
  logic               compare_qualified;
  logic [18:0]        compare_product;
  logic signed [19:0] scaled_metric;

  // Form the threshold product in two halves
  always_ff @(posedge clk) begin
    product_low <= 16'(in_aa_energy) * 16'(aa_thresh[2:0]);
    product_high <= 16'(in_aa_energy) * 16'(aa_thresh[5:3]);
    product_pre_pass <= 14'(in_pre_metric) >= $signed(pre_thresh);
    product_aa_positive <= in_aa_metric > 14'sd0;
    product_recent_pass <= {in_recent_energy, 3'b000} >= 14'(in_aa_energy);
    product_channel <= in_channel;
    product_phase <= in_phase;
    product_present <= in_present;
    product_aa_metric <= in_aa_metric;
    product_pre_metric <= in_pre_metric;
  end

  // Join the halves
  always_ff @(posedge clk) begin
    compare_product <= 19'(product_low) + (19'(product_high) << 3);
    compare_qualified <= product_pre_pass && product_aa_positive && product_recent_pass;
    compare_channel <= product_channel;
    compare_phase <= product_phase;
    compare_present <= product_present;
    compare_aa_metric <= product_aa_metric;
    compare_pre_metric <= product_pre_metric;
  end

  // Compare 32 * aa_metric with the product
  assign scaled_metric = 20'(compare_aa_metric) <<< 5;

  always_ff @(posedge clk) begin
    out_detect <= compare_present && compare_qualified && scaled_metric >= $signed({1'b0, compare_product});
    out_channel <= compare_channel;
    out_phase <= compare_phase;
    out_aa_metric <= compare_aa_metric;
    out_pre_metric <= compare_pre_metric;
  end

  // Step the valid flags
  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
      compare_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      compare_valid <= product_valid;
      out_valid <= compare_valid;
    end
  end

endmodule
