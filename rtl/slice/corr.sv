// Preamble and access-address correlators
module corr #(
  parameter int CORR_PHASES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_active,
  input  logic        mf_sync_q,
  input  logic [7:0]  mf_count,
  input  logic [23:0] ch37,
  input  logic [23:0] ch38,
  input  logic [23:0] ch39,
  input  logic        ch_ready,
  input  logic [5:0]  aa_thresh,
  input  logic [13:0] pre_thresh,
  output logic        rec_valid,
  output logic [23:0] rec_word,
  input  logic        rec_ready,
  output logic        rec_pending
);

  localparam int CORRELATOR_LATENCY = 6;
  localparam int HOLD_OFF = 40;

  logic        running;
  logic        start;
  logic        clear;
  logic        sync_delayed;
  logic        go;
  logic [7:0]  sample_index;
  logic        step_first;
  logic        step_second;
  logic        step_third;
  logic        discriminate;
  logic [1:0]  discriminate_channel;
  logic [23:0] discriminate_sample;

  logic              soft_valid;
  logic [1:0]        soft_channel;
  logic signed [7:0] soft_value;

  logic               correlator_done [3][CORR_PHASES];
  logic signed [13:0] correlator_aa_metric [3][CORR_PHASES];
  logic [12:0]        correlator_aa_energy [3][CORR_PHASES];
  logic [10:0]        correlator_recent_energy [3][CORR_PHASES];
  logic signed [11:0] correlator_pre_metric [3][CORR_PHASES];

  logic        token_valid [CORRELATOR_LATENCY];
  logic [1:0]  token_channel [CORRELATOR_LATENCY];

  logic               metric_present;
  logic signed [13:0] metric_aa;
  logic [12:0]        metric_energy;
  logic [10:0]        metric_recent;
  logic signed [11:0] metric_pre;

  logic               tested_valid;
  logic [1:0]         tested_channel;
  logic [1:0]         tested_phase;
  logic               tested_detect;
  logic signed [13:0] tested_aa_metric;
  logic signed [11:0] tested_pre_metric;

  logic               collecting [3];
  logic [1:0]         window_count [3];
  logic [5:0]         hold_off [3];
  logic signed [13:0] best_aa_metric [3];
  logic [1:0]         best_phase [3];
  logic signed [11:0] best_pre_metric [3];
  logic [7:0]         best_index [3];

  logic               chosen_aa_positive;
  logic               improve;
  logic               take;
  logic signed [13:0] chosen_aa_metric;
  logic [1:0]         chosen_phase;
  logic signed [11:0] chosen_pre_metric;
  logic [7:0]         chosen_index;
  logic               push;
  logic [43:0]        record;

  // Phase served by each correlator
  function automatic logic [1:0] phase_of(input int k);
    return (CORR_PHASES == 2) ? 2'(2 * k) : 2'(k);
  endfunction

  // Detect the window start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= window_active;
    end
  end

  assign start = window_active && !running;
  assign clear = start || !rst_n;

  // Take the channel samples in slot 1
  // The index is read one cycle after the strobe, where it is the new multiframe's
  // count whichever edge the counter steps on. A closing window takes no sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_delayed <= 1'b0;
    end else begin
      sync_delayed <= mf_sync_q;
    end
  end

  assign go = sync_delayed && window_active && running && ch_ready;

  always_ff @(posedge clk) begin
    if (go) begin
      sample_index <= mf_count;
    end
  end

  // Step through the three channels
  always_ff @(posedge clk) begin
    if (clear) begin
      step_first <= 1'b0;
      step_second <= 1'b0;
      step_third <= 1'b0;
    end else begin
      step_first <= go;
      step_second <= step_first;
      step_third <= step_second;
    end
  end

  assign discriminate = step_first || step_second || step_third;

  always_comb begin
    if (step_first) begin
      discriminate_channel = 2'd0;
      discriminate_sample = ch37;
    end else if (step_second) begin
      discriminate_channel = 2'd1;
      discriminate_sample = ch38;
    end else begin
      discriminate_channel = 2'd2;
      discriminate_sample = ch39;
    end
  end

  corr_discriminator u_discriminator (
    .clk            (clk),
    .clear          (clear),
    .in_valid       (discriminate),
    .in_channel     (discriminate_channel),
    .in_sample      (discriminate_sample),
    .out_valid      (soft_valid),
    .out_channel    (soft_channel),
    .out_soft_value (soft_value)
  );

  // Correlators, one per channel and phase
  for (genvar c = 0; c < 3; c++) begin : g_channel
    for (genvar k = 0; k < CORR_PHASES; k++) begin : g_phase
      corr_phase u_phase (
        .clk           (clk),
        .clear         (clear),
        .shift         (soft_valid && soft_channel == 2'(c) && sample_index[1:0] == phase_of(k)),
        .soft_value    (soft_value),
        .done          (correlator_done[c][k]),
        .aa_metric     (correlator_aa_metric[c][k]),
        .aa_energy     (correlator_aa_energy[c][k]),
        .recent_energy (correlator_recent_energy[c][k]),
        .pre_metric    (correlator_pre_metric[c][k])
      );
    end
  end

  // Carry a token per channel sample past the correlators
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < CORRELATOR_LATENCY; k++) begin
        token_valid[k] <= 1'b0;
      end
    end else begin
      token_valid[0] <= soft_valid;
      for (int k = 1; k < CORRELATOR_LATENCY; k++) begin
        token_valid[k] <= token_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_channel[0] <= soft_channel;
    for (int k = 1; k < CORRELATOR_LATENCY; k++) begin
      token_channel[k] <= token_channel[k - 1];
    end
  end

  // Select the metrics of the correlator that finished
  always_comb begin
    metric_present = 1'b0;
    metric_aa = '0;
    metric_energy = '0;
    metric_recent = '0;
    metric_pre = '0;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < CORR_PHASES; k++) begin
        if (correlator_done[c][k]) begin
          metric_present = 1'b1;
          metric_aa = correlator_aa_metric[c][k];
          metric_energy = correlator_aa_energy[c][k];
          metric_recent = correlator_recent_energy[c][k];
          metric_pre = correlator_pre_metric[c][k];
        end
      end
    end
  end

  corr_threshold u_threshold (
    .clk              (clk),
    .clear            (clear),
    .in_valid         (token_valid[CORRELATOR_LATENCY - 1]),
    .in_channel       (token_channel[CORRELATOR_LATENCY - 1]),
    .in_phase         (sample_index[1:0]),
    .in_present       (metric_present),
    .in_aa_metric     (metric_aa),
    .in_aa_energy     (metric_energy),
    .in_recent_energy (metric_recent),
    .in_pre_metric    (metric_pre),
    .aa_thresh        (aa_thresh),
    .pre_thresh       (pre_thresh),
    .out_valid        (tested_valid),
    .out_channel      (tested_channel),
    .out_phase        (tested_phase),
    .out_detect       (tested_detect),
    .out_aa_metric    (tested_aa_metric),
    .out_pre_metric   (tested_pre_metric)
  );

  // Choose the largest aa_metric within four samples, the lowest phase on a tie
  assign improve = tested_aa_metric > best_aa_metric[tested_channel] || (tested_aa_metric == best_aa_metric[tested_channel] && tested_phase < best_phase[tested_channel]);
  assign take = tested_detect && (!collecting[tested_channel] || improve);
  assign chosen_aa_metric = take ? tested_aa_metric : best_aa_metric[tested_channel];
  assign chosen_phase = take ? tested_phase : best_phase[tested_channel];
  assign chosen_pre_metric = take ? tested_pre_metric : best_pre_metric[tested_channel];
  assign chosen_index = take ? sample_index : best_index[tested_channel];
  assign chosen_aa_positive = chosen_aa_metric > 14'sd0;

  // Send a record after the fourth sample of a collection
  assign push = tested_valid && hold_off[tested_channel] == 6'd0 && collecting[tested_channel] && window_count[tested_channel] == 2'd3;

  assign record = {tested_channel, chosen_phase, 18'(chosen_aa_metric), 14'(chosen_pre_metric), chosen_index};

  for (genvar c = 0; c < 3; c++) begin : g_selection
    always_ff @(posedge clk) begin
      if (clear) begin
        collecting[c] <= 1'b0;
        window_count[c] <= '0;
        hold_off[c] <= '0;
      end else if (tested_valid && tested_channel == 2'(c)) begin
        if (hold_off[c] != 6'd0) begin
          hold_off[c] <= hold_off[c] - 6'd1;
        end else if (!collecting[c]) begin
          collecting[c] <= tested_detect;
          window_count[c] <= 2'd1;
        end else if (window_count[c] == 2'd3) begin
          collecting[c] <= 1'b0;
          hold_off[c] <= 6'(HOLD_OFF);
        end else begin
          window_count[c] <= window_count[c] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tested_valid && tested_channel == 2'(c) && hold_off[c] == 6'd0 && take) begin
        best_aa_metric[c] <= tested_aa_metric;
        best_phase[c] <= tested_phase;
        best_pre_metric[c] <= tested_pre_metric;
        best_index[c] <= sample_index;
      end
    end
  end

  // Queue the records
  corr_record_fifo u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .record      (record),
    .rec_valid   (rec_valid),
    .rec_word    (rec_word),
    .rec_ready   (rec_ready),
    .rec_pending (rec_pending)
  );

  // A chosen record always has a positive metric
  assert property (@(posedge clk) disable iff (!rst_n) !push || chosen_aa_positive);

endmodule
