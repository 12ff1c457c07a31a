// Preamble and access-address correlator of one phase
module corr_phase (
  input  logic               clk,
  input  logic               clear,
  input  logic               shift,
  input  logic signed [7:0]  soft_value,
  output logic               done,
  output logic signed [13:0] aa_metric,
  output logic [12:0]        aa_energy,
  output logic [10:0]        recent_energy,
  output logic signed [11:0] pre_metric
);

  // Access address, sent least significant bit first
  localparam logic [31:0] ACCESS_ADDRESS = 32'h8E89BED6;
  localparam int DEPTH = 40;

  logic signed [7:0] history [DEPTH];
  logic [5:0]        fill;
  logic              beat_busy;
  logic [1:0]        beat;

  logic signed [7:0] row_value [8];
  logic              row_sign [8];
  logic signed [7:0] aa_term [8];
  logic [6:0]        energy_term [8];
  logic              energy_carry [8];
  logic signed [7:0] pre_value [8];
  logic signed [7:0] pre_term [8];
  logic signed [10:0] aa_row_sum;
  logic [10:0]        energy_row_sum;
  logic signed [11:0] pre_sum;

  logic               row_valid;
  logic               row_first;
  logic               row_last;
  logic signed [10:0] aa_row;
  logic [10:0]        energy_row;

  // Shift in the newest soft value
  always_ff @(posedge clk) begin
    if (shift) begin
      history[0] <= soft_value;
      for (int k = 1; k < DEPTH; k++) begin
        history[k] <= history[k - 1];
      end
    end
  end

  // Count entries written since the window opened
  always_ff @(posedge clk) begin
    if (clear) begin
      fill <= '0;
    end else if (shift && fill != 6'(DEPTH)) begin
      fill <= fill + 6'd1;
    end
  end

  // Step four beats of eight access-address symbols
  always_ff @(posedge clk) begin
    if (clear) begin
      beat_busy <= 1'b0;
      beat <= '0;
    end else if (shift) begin
      beat_busy <= 1'b1;
      beat <= '0;
    end else if (beat_busy) begin
      beat_busy <= beat != 2'd3;
      beat <= beat + 2'd1;
    end
  end

  // Select one row and mask entries not yet written
  // A -1 weight uses the complement, and the count of such weights is added once.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row_value[j] = (6'({beat, 3'(j)}) < fill) ? history[{1'b0, beat, 3'(j)}] : 8'sd0;
      row_sign[j] = ACCESS_ADDRESS[31 - {beat, 3'(j)}];
      aa_term[j] = row_sign[j] ? row_value[j] : ~row_value[j];
      energy_term[j] = 7'(row_value[j] ^ {8{row_value[j][7]}});
      energy_carry[j] = row_value[j][7];
    end
  end

  always_comb begin
    aa_row_sum = '0;
    energy_row_sum = '0;
    for (int j = 0; j < 8; j++) begin
      aa_row_sum = aa_row_sum + 11'(aa_term[j]);
      energy_row_sum = energy_row_sum + 11'(energy_term[j]) + 11'(energy_carry[j]);
    end
  end

  // Weight the preamble, 01010101 in air order
  always_comb begin
    pre_sum = 12'sd4;
    for (int j = 0; j < 8; j++) begin
      pre_value[j] = (6'(32 + j) < fill) ? history[32 + j] : 8'sd0;
      pre_term[j] = (j % 2 == 0) ? pre_value[j] : ~pre_value[j];
      pre_sum = pre_sum + 12'(pre_term[j]);
    end
  end

  // Register the row sums
  always_ff @(posedge clk) begin
    if (clear) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= beat_busy;
    end
  end

  always_ff @(posedge clk) begin
    row_first <= beat == 2'd0;
    row_last <= beat == 2'd3;
    aa_row <= aa_row_sum;
    energy_row <= energy_row_sum;
    if (beat_busy && beat == 2'd0) begin
      pre_metric <= pre_sum;
    end
  end

  // Accumulate the rows
  // The access address has 14 zero bits, so 14 corrects the complemented terms.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      if (row_first) begin
        aa_metric <= 14'(aa_row) + 14'sd14;
        aa_energy <= 13'(energy_row);
      end else begin
        aa_metric <= aa_metric + 14'(aa_row);
        aa_energy <= aa_energy + 13'(energy_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      done <= 1'b0;
    end else begin
      done <= row_valid && row_last;
    end
  end

  // Give the energy of the newest 8 symbols from the row register
  // The beat rests at 0 once the last row is summed, so the register holds row 0 again
  // when done rises and keeps it until the next shift.
  assign recent_energy = energy_row;

  assert property (@(posedge clk) disable iff (clear) !(row_valid && row_last) || (!beat_busy && beat == 2'd0));

endmodule
