// Two-beam packet combiner
module combiner (
  // clock and reset
  input  logic               clk,
  input  logic               rst_n,

  // multiframe count and cycle count
  input  logic [7:0]         mf_count,
  input  logic [31:0]        cycle_count,

  // element bus input registers
  input  logic [7:0][26:0]   elem_q,

  // window request and hold
  input  logic               window_request,
  output logic               busy,

  // delay-line read ports by channel
  output logic [2:0]         dl_req,
  output logic [7:0]         dl_addr,
  input  logic [2:0]         dl_taken,
  input  logic [2:0]         dl_valid,
  input  logic [2:0][127:0]  dl_data,

  // packet records to report_tx
  output logic               rec_valid,
  output logic [63:0]        rec_data,
  output logic               rec_last,
  input  logic               rec_ready,

  // capture trigger to iq_logger
  output logic               log_trigger,
  input  logic               log_taken,
  input  logic [6:0]         log_id,

  // counters
  output logic [15:0]        detect_drops,
  output logic [15:0]        packets
);

  // Channel states
  localparam logic [2:0] CHANNEL_IDLE    = 3'd0;
  localparam logic [2:0] CHANNEL_COLLECT = 3'd1;
  localparam logic [2:0] CHANNEL_SELECT  = 3'd2;
  localparam logic [2:0] CHANNEL_DEMOD   = 3'd3;
  localparam logic [2:0] CHANNEL_DONE    = 3'd4;

  // Engine states
  localparam logic [3:0] ENGINE_IDLE     = 4'd0;
  localparam logic [3:0] ENGINE_SCAN     = 4'd1;
  localparam logic [3:0] ENGINE_START    = 4'd2;
  localparam logic [3:0] ENGINE_READ     = 4'd3;
  localparam logic [3:0] ENGINE_WAIT     = 4'd4;
  localparam logic [3:0] ENGINE_MULTIPLY = 4'd5;
  localparam logic [3:0] ENGINE_SUM      = 4'd6;
  localparam logic [3:0] ENGINE_SLICE    = 4'd7;
  localparam logic [3:0] ENGINE_BIT      = 4'd8;

  // Packet layout
  localparam logic [8:0] PDU_START_SYMBOL = 9'd40;
  localparam logic [7:0] READ_OFFSET      = 8'd160;
  localparam logic [7:0] COLLECT_SAMPLES  = 8'd8;
  localparam logic [5:0] LENGTH_LIMIT     = 6'd37;
  localparam logic [23:0] CRC_INIT        = 24'h555555;
  localparam logic [23:0] CRC_POLYNOMIAL  = 24'h00065b;

  // Start the whitening register with position 0 set and the channel index in
  // positions 1 to 6, its top bit in position 1
  function automatic logic [6:0] whitening_start(input logic [5:0] channel_index);
    logic [6:0] start;
    start[0] = 1'b1;
    for (int position = 1; position < 7; position++) begin
      start[position] = channel_index[6 - position];
    end
    return start;
  endfunction

  // Record assembly per slice
  logic [26:0] element_word [8];
  logic [1:0]  record_step [8];
  logic [1:0]  record_channel [8];
  logic [1:0]  record_phase [8];
  logic [17:0] record_metric [8];
  logic [7:0]       record_done;

  // Record table per channel and beam
  logic [7:0]       entry_valid [3];
  logic [17:0] entry_metric [3][8];
  logic [1:0]  entry_phase [3][8];
  logic [7:0]  entry_index [3][8];
  logic [7:0]       accept [3];
  logic [7:0]            drop;
  logic [2:0]            opening;
  logic [2:0]            collect_over;
  logic [3:0]            drop_count;

  // Channel contexts
  logic [2:0]   channel_state [3];
  logic [7:0]   collect_start [3];
  logic [31:0]  collect_end_cycle [3];
  logic [2:0]        log_started;
  logic [6:0]   log_number [3];
  logic [2:0]   best_beam [3];
  logic [2:0]   second_beam [3];
  logic [2:0]        two_beams;
  logic [7:0]   read_address [3];
  logic [2:0]        primed;
  logic [15:0]  previous_a [3];
  logic [15:0]  previous_b [3];
  logic [1:0]   symbol_sample [3];
  logic [19:0]  symbol_accumulator [3];
  logic [8:0]   symbol_count [3];
  logic [22:0]  frequency_offset [3];
  logic [6:0]   whitening [3];
  logic [23:0]  crc [3];
  logic [5:0]   pdu_length [3];
  logic [2:0]        length_cut;
  logic [2:0]        crc_correct;
  logic [6:0]   octet_bits [3];
  logic [335:0] pdu_octets [3];

  // Shared engine
  logic [3:0]        engine_state;
  logic [1:0]        engine_channel;
  logic [2:0]        engine_select;
  logic [1:0]        last_channel;
  logic [2:0]        want;
  logic [1:0]        chosen_channel;
  logic [3:0]        scan_beam;
  logic              candidate_valid;
  logic [2:0]        candidate_beam;
  logic [17:0]       candidate_metric;
  logic              scan_best_found;
  logic              scan_second_found;
  logic [2:0]        scan_best_beam;
  logic [2:0]        scan_second_beam;
  logic [17:0]       scan_best_metric;
  logic [17:0]       scan_second_metric;
  logic [15:0]       sample_a;
  logic [15:0]       sample_b;
  logic [2:0]        multiply_step;
  logic signed [7:0] multiply_left;
  logic signed [7:0] multiply_right;
  logic signed [7:0] operand_left;
  logic signed [7:0] operand_right;
  logic              operand_subtract;
  logic [19:0]       accumulator_current;
  logic [22:0]       offset_current;
  logic [15:0]       product;
  logic              product_subtract;
  logic signed [17:0] signed_product;
  logic [17:0]       discriminator;
  logic [19:0]       symbol_sum;
  logic              hard_bit;

  // Engine view of the selected context
  logic [127:0]      read_word;
  logic [15:0]       word_beam_a;
  logic [15:0]       word_beam_b;
  logic signed [19:0] accumulator_next;
  logic signed [22:0] offset_sum;
  logic signed [20:0] offset_difference;
  logic [8:0]        pdu_position;
  logic              in_pdu;
  logic              data_bit;
  logic [6:0]        whitening_next;
  logic              crc_feedback;
  logic [23:0]       crc_next;
  logic [7:0]        header_length;
  logic [8:0]        last_position;
  logic              finish;

  // Finished packets in order
  logic              multiframe_start;
  logic [2:0]        finishing;
  logic [2:0]        finished;
  logic [2:0]        ordered;
  logic              queue_push;
  logic [1:0]        queue_channel;
  logic [1:0]   finish_queue [3];
  logic [1:0]        finish_count;
  logic [2:0]        report_word;
  logic [2:0]        report_pdu_word;
  logic [1:0]        report_channel;
  logic [2:0]        report_last_word;
  logic              report_pop;
  logic [383:0]      report_pdu;
  logic [63:0]       report_octets;
  logic [5:0]        report_octet_count;
  logic [2:0]        report_best;
  logic [2:0]        report_second;

  // Capture trigger
  logic [1:0]        trigger_channel;
  logic [1:0]        answer_channel;
  logic              answer_due;

  // Follow each slice's record words in order
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      element_word[k] = elem_q[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      record_done[k] = element_word[k][26:24] == 3'd5 && element_word[k][23:22] == 2'd2 && record_step[k] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        record_step[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (element_word[k][26:24] == 3'd5) begin
          if (element_word[k][23:22] == 2'd0) begin
            record_step[k] <= 2'd1;
          end else if (element_word[k][23:22] == 2'd1 && record_step[k] == 2'd1) begin
            record_step[k] <= 2'd2;
          end else begin
            record_step[k] <= 2'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (element_word[k][26:24] == 3'd5 && element_word[k][23:22] == 2'd0) begin
        record_channel[k] <= element_word[k][21:20];
        record_phase[k]   <= element_word[k][19:18];
        record_metric[k]  <= element_word[k][17:0];
      end
    end
  end

  // Accept records into idle or collecting channels
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        accept[c][k] = record_done[k] && record_channel[k] == 2'(c) && window_request && (channel_state[c] == CHANNEL_IDLE || (channel_state[c] == CHANNEL_COLLECT && !entry_valid[c][k]));
      end
      opening[c] = channel_state[c] == CHANNEL_IDLE && |accept[c];
      collect_over[c] = channel_state[c] == CHANNEL_COLLECT && mf_count - collect_start[c] == COLLECT_SAMPLES;
    end
    for (int k = 0; k < 8; k++) begin
      drop[k] = record_done[k] && !(accept[0][k] || accept[1][k] || accept[2][k]);
    end
  end

  // Store accepted records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        entry_valid[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 8; k++) begin
          if (accept[c][k]) begin
            entry_valid[c][k] <= 1'b1;
          end else if (opening[c]) begin
            entry_valid[c][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (accept[c][k]) begin
          entry_metric[c][k] <= record_metric[k];
          entry_phase[c][k]  <= record_phase[k];
          entry_index[c][k]  <= element_word[k][7:0];
        end
      end
    end
  end

  // Count dropped records one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count   <= 4'd0;
      detect_drops <= 16'd0;
    end else begin
      drop_count <= 4'($countones(drop));
      detect_drops <= detect_drops + 16'(drop_count);
    end
  end

  // Step each channel through collection, demodulation and report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        channel_state[c] <= CHANNEL_IDLE;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        case (channel_state[c])
          CHANNEL_IDLE: begin
            if (opening[c]) begin
              channel_state[c] <= CHANNEL_COLLECT;
            end
          end
          CHANNEL_COLLECT: begin
            if (collect_over[c]) begin
              channel_state[c] <= CHANNEL_SELECT;
            end
          end
          CHANNEL_SELECT: begin
            if (engine_state == ENGINE_START && engine_select[c]) begin
              channel_state[c] <= CHANNEL_DEMOD;
            end
          end
          CHANNEL_DEMOD: begin
            if (engine_state == ENGINE_BIT && engine_select[c] && finish) begin
              channel_state[c] <= CHANNEL_DONE;
            end
          end
          default: begin
            if (report_pop && report_channel == 2'(c)) begin
              channel_state[c] <= CHANNEL_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (opening[c]) begin
        collect_start[c] <= mf_count;
      end
      if (collect_over[c]) begin
        collect_end_cycle[c] <= cycle_count;
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (channel_state[c] != CHANNEL_IDLE) begin
        busy = 1'b1;
      end
    end
  end

  // Trigger a capture for the lowest channel that opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_trigger <= 1'b0;
      answer_due  <= 1'b0;
    end else begin
      log_trigger <= |opening;
      answer_due  <= log_trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (opening[0]) begin
      trigger_channel <= 2'd0;
    end else if (opening[1]) begin
      trigger_channel <= 2'd1;
    end else begin
      trigger_channel <= 2'd2;
    end
    answer_channel <= trigger_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_started <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (opening[c]) begin
          log_started[c] <= 1'b0;
        end else if (answer_due && answer_channel == 2'(c)) begin
          log_started[c] <= log_taken;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (answer_due && answer_channel == 2'(c)) begin
        log_number[c] <= log_id;
      end
    end
  end

  // Serve channels in turn, a scan or one sample at a time
  // A sample is read only once the multiframe count has moved past its address,
  // so it has been written. Reading starts about 170 samples behind the writer
  // and takes well under 256 cycles a sample, so it catches up long before the
  // 256-sample line would overwrite an unread sample.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      want[c] = channel_state[c] == CHANNEL_SELECT || (channel_state[c] == CHANNEL_DEMOD && mf_count != read_address[c]);
    end
    chosen_channel = last_channel;
    case (last_channel)
      2'd0: begin
        if (want[1]) begin
          chosen_channel = 2'd1;
        end else if (want[2]) begin
          chosen_channel = 2'd2;
        end
      end
      2'd1: begin
        if (want[2]) begin
          chosen_channel = 2'd2;
        end else if (want[0]) begin
          chosen_channel = 2'd0;
        end
      end
      default: begin
        if (want[0]) begin
          chosen_channel = 2'd0;
        end else if (want[1]) begin
          chosen_channel = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_channel <= 2'd0;
      engine_select  <= 3'd0;
      last_channel   <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (want[chosen_channel]) begin
            engine_channel <= chosen_channel;
            engine_select  <= 3'b001 << chosen_channel;
            last_channel   <= chosen_channel;
            if (channel_state[chosen_channel] == CHANNEL_SELECT) begin
              engine_state <= ENGINE_SCAN;
            end else begin
              engine_state <= ENGINE_READ;
            end
          end
        end
        ENGINE_SCAN: begin
          if (scan_beam == 4'd8) begin
            engine_state <= ENGINE_START;
          end
        end
        ENGINE_READ: begin
          if (dl_taken[engine_channel]) begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (dl_valid[engine_channel]) begin
            if (primed[engine_channel]) begin
              engine_state <= ENGINE_MULTIPLY;
            end else begin
              engine_state <= ENGINE_IDLE;
            end
          end
        end
        ENGINE_MULTIPLY: begin
          if (multiply_step == 3'd4) begin
            engine_state <= ENGINE_SUM;
          end
        end
        ENGINE_SUM: begin
          if (symbol_sample[engine_channel] == 2'd3) begin
            engine_state <= ENGINE_SLICE;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_SLICE: begin
          engine_state <= ENGINE_BIT;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Read one table entry per cycle, then compare it in the next
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE) begin
      scan_beam       <= 4'd0;
      candidate_valid <= 1'b0;
    end else if (engine_state == ENGINE_SCAN) begin
      scan_beam        <= scan_beam + 4'd1;
      candidate_valid  <= !scan_beam[3] && entry_valid[engine_channel][scan_beam[2:0]];
      candidate_beam   <= scan_beam[2:0];
      candidate_metric <= entry_metric[engine_channel][scan_beam[2:0]];
    end
  end

  // Keep the two largest metrics, the lower beam on a tie
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE) begin
      scan_best_found   <= 1'b0;
      scan_second_found <= 1'b0;
    end else if (engine_state == ENGINE_SCAN && candidate_valid) begin
      if (!scan_best_found || $signed(candidate_metric) > $signed(scan_best_metric)) begin
        scan_best_found    <= 1'b1;
        scan_best_beam     <= candidate_beam;
        scan_best_metric   <= candidate_metric;
        scan_second_found  <= scan_best_found;
        scan_second_beam   <= scan_best_beam;
        scan_second_metric <= scan_best_metric;
      end else if (!scan_second_found || $signed(candidate_metric) > $signed(scan_second_metric)) begin
        scan_second_found  <= 1'b1;
        scan_second_beam   <= candidate_beam;
        scan_second_metric <= candidate_metric;
      end
    end
  end

  // Read the two beams from the delay line
  assign dl_addr = read_address[engine_channel];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      dl_req[c] = engine_state == ENGINE_READ && engine_select[c];
    end
  end

  assign read_word   = dl_data[engine_channel];
  assign word_beam_a = read_word[16 * best_beam[engine_channel] +: 16];
  assign word_beam_b = read_word[16 * second_beam[engine_channel] +: 16];

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_WAIT) begin
      sample_a <= word_beam_a;
      sample_b <= word_beam_b;
    end
  end

  // Form the discriminator Q[n]*I[n-1] - I[n]*Q[n-1] of each beam with one multiplier
  always_comb begin
    case (multiply_step[1:0])
      2'd0: begin
        multiply_left  = sample_a[7:0];
        multiply_right = previous_a[engine_channel][15:8];
      end
      2'd1: begin
        multiply_left  = sample_a[15:8];
        multiply_right = previous_a[engine_channel][7:0];
      end
      2'd2: begin
        multiply_left  = sample_b[7:0];
        multiply_right = previous_b[engine_channel][15:8];
      end
      default: begin
        multiply_left  = sample_b[15:8];
        multiply_right = previous_b[engine_channel][7:0];
      end
    endcase
    if (multiply_step[1] && !two_beams[engine_channel]) begin
      multiply_left = 8'sd0;
    end
  end

  assign signed_product = product_subtract ? -18'($signed(product)) : 18'($signed(product));

  always_ff @(posedge clk) begin
    if (engine_state != ENGINE_MULTIPLY) begin
      multiply_step <= 3'd0;
    end else begin
      multiply_step <= multiply_step + 3'd1;
    end
  end

  // Select operands, multiply and accumulate in three steps of a pipeline
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MULTIPLY) begin
      operand_left     <= multiply_left;
      operand_right    <= multiply_right;
      operand_subtract <= multiply_step[0];
      product          <= 16'(operand_left * operand_right);
      product_subtract <= operand_subtract;
      if (multiply_step < 3'd2) begin
        discriminator <= 18'd0;
      end else begin
        discriminator <= discriminator + signed_product;
      end
    end
  end

  // Hold the served channel's sums close to their adders
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MULTIPLY) begin
      accumulator_current <= symbol_accumulator[engine_channel];
    end
    if (engine_state == ENGINE_SUM) begin
      offset_current <= frequency_offset[engine_channel];
    end
  end

  // Add the last product and the sample into the symbol sum
  always_comb begin
    accumulator_next = $signed(accumulator_current) + 20'($signed(discriminator)) + 20'(signed_product);
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SUM) begin
      symbol_sum <= accumulator_next;
    end
  end

  // Remove the frequency offset and decide the bit
  always_comb begin
    offset_sum = $signed(offset_current) + 23'($signed(symbol_sum));
    offset_difference = 21'($signed(symbol_sum)) - 21'($signed(offset_current[19:0]));
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SLICE) begin
      hard_bit <= offset_difference > 21'sd0;
    end
  end

  // Dewhiten, check and store one bit
  always_comb begin
    pdu_position = symbol_count[engine_channel] - PDU_START_SYMBOL;
    in_pdu = symbol_count[engine_channel] >= PDU_START_SYMBOL;
    data_bit = hard_bit ^ whitening[engine_channel][6];

    whitening_next = {whitening[engine_channel][5:0], whitening[engine_channel][6]};
    whitening_next[4] = whitening[engine_channel][3] ^ whitening[engine_channel][6];

    crc_feedback = data_bit ^ crc[engine_channel][23];
    crc_next = {crc[engine_channel][22:0], 1'b0};
    if (crc_feedback) begin
      crc_next = crc_next ^ CRC_POLYNOMIAL;
    end

    header_length = {data_bit, octet_bits[engine_channel]};
    last_position = {pdu_length[engine_channel], 3'b111} + 9'd32;
    finish = in_pdu && pdu_position == last_position;
  end

  // Update the context of the served channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (engine_select[c]) begin
        case (engine_state)
          ENGINE_START: begin
            best_beam[c]          <= scan_best_beam;
            second_beam[c]        <= scan_second_found ? scan_second_beam : scan_best_beam;
            two_beams[c]          <= scan_second_found;
            // Start one sample early, as the previous sample of the first symbol
            read_address[c]       <= entry_index[c][scan_best_beam] - READ_OFFSET;
            primed[c]             <= 1'b0;
            symbol_sample[c]      <= 2'd0;
            symbol_accumulator[c] <= 20'd0;
            symbol_count[c]       <= 9'd0;
            frequency_offset[c]   <= 23'd0;
            whitening[c]          <= whitening_start(6'(37 + c));
            crc[c]                <= CRC_INIT;
            pdu_length[c]         <= LENGTH_LIMIT;
            length_cut[c]         <= 1'b0;
            crc_correct[c]        <= 1'b0;
          end
          ENGINE_WAIT: begin
            if (dl_valid[c] && !primed[c]) begin
              previous_a[c]   <= word_beam_a;
              previous_b[c]   <= word_beam_b;
              primed[c]       <= 1'b1;
              read_address[c] <= read_address[c] + 8'd1;
            end
          end
          ENGINE_SUM: begin
            previous_a[c]    <= sample_a;
            previous_b[c]    <= sample_b;
            read_address[c]  <= read_address[c] + 8'd1;
            symbol_sample[c] <= symbol_sample[c] + 2'd1;
            if (symbol_sample[c] == 2'd3) begin
              symbol_accumulator[c] <= 20'd0;
            end else begin
              symbol_accumulator[c] <= accumulator_next;
            end
          end
          ENGINE_SLICE: begin
            if (symbol_count[c] < 9'd8) begin
              if (symbol_count[c] == 9'd7) begin
                frequency_offset[c] <= offset_sum >>> 3;
              end else begin
                frequency_offset[c] <= offset_sum;
              end
            end
          end
          ENGINE_BIT: begin
            symbol_count[c] <= symbol_count[c] + 9'd1;
            if (in_pdu) begin
              whitening[c] <= whitening_next;
              crc[c] <= crc_next;
              if (pdu_position[2:0] == 3'd7) begin
                for (int octet = 0; octet < 42; octet++) begin
                  if (pdu_position[8:3] == 6'(octet)) begin
                    pdu_octets[c][8 * octet +: 8] <= {data_bit, octet_bits[c]};
                  end
                end
              end else begin
                octet_bits[c][pdu_position[2:0]] <= data_bit;
              end
              if (pdu_position == 9'd15) begin
                if (header_length > 8'(LENGTH_LIMIT)) begin
                  length_cut[c] <= 1'b1;
                end else begin
                  pdu_length[c] <= header_length[5:0];
                end
              end
              if (finish) begin
                crc_correct[c] <= crc_next == 24'd0;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Queue the channels that finish in one multiframe at the next multiframe start, lower
  // channel first. The engine has caught up with the writer long before a packet ends, so a
  // packet's last sample is read in the multiframe after it is written, and packets that end
  // in one sample finish in that multiframe in the engine's turn order.
  assign multiframe_start = cycle_count[7:0] == 8'd0;
  assign finishing = (engine_state == ENGINE_BIT && finish) ? engine_select : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 3'd0;
      ordered  <= 3'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        finished[c] <= finishing[c] || (finished[c] && !multiframe_start);
        ordered[c]  <= (multiframe_start && finished[c]) || (ordered[c] && queue_channel != 2'(c));
      end
    end
  end

  assign queue_push = |ordered;

  always_comb begin
    if (ordered[0]) begin
      queue_channel = 2'd0;
    end else if (ordered[1]) begin
      queue_channel = 2'd1;
    end else begin
      queue_channel = 2'd2;
    end
  end

  // Queue the ordered channels
  assign report_channel = finish_queue[0];
  assign report_pop = rec_valid && rec_ready && rec_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_count <= 2'd0;
      report_word  <= 3'd0;
      packets      <= 16'd0;
    end else begin
      if (queue_push && !report_pop) begin
        finish_count <= finish_count + 2'd1;
      end else if (report_pop && !queue_push) begin
        finish_count <= finish_count - 2'd1;
      end
      if (report_pop) begin
        report_word <= 3'd0;
        packets <= packets + 16'd1;
      end else if (rec_valid && rec_ready) begin
        report_word <= report_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_pop) begin
      finish_queue[0] <= finish_queue[1];
      finish_queue[1] <= finish_queue[2];
    end
    if (queue_push) begin
      if (report_pop) begin
        finish_queue[finish_count - 2'd1] <= queue_channel;
      end else begin
        finish_queue[finish_count] <= queue_channel;
      end
    end
  end

  // Build the packet record words
  assign rec_valid = finish_count != 2'd0;
  assign report_best = best_beam[report_channel];
  assign report_second = second_beam[report_channel];
  assign report_pdu = {48'd0, pdu_octets[report_channel]};
  assign report_octet_count = pdu_length[report_channel] + 6'd5;
  assign report_last_word = 3'(({2'd0, pdu_length[report_channel]} + 8'd12) >> 3) + 3'd1;
  assign rec_last = rec_valid && report_word == report_last_word;
  assign report_pdu_word = report_word - 3'd2;

  // Send only the octets received, zero after them
  always_comb begin
    report_octets = 64'd0;
    for (int word = 0; word < 6; word++) begin
      if (report_pdu_word == 3'(word)) begin
        report_octets = report_pdu[64 * word +: 64];
      end
    end
    for (int j = 0; j < 8; j++) begin
      if ({report_pdu_word, 3'(j)} >= report_octet_count) begin
        report_octets[8 * j +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    case (report_word)
      3'd0: begin
        rec_data = {4'd1, report_channel, report_best, report_second, crc_correct[report_channel], length_cut[report_channel], entry_phase[report_channel][report_best], 2'd0, pdu_length[report_channel] + 6'd2, log_started[report_channel], log_number[report_channel], collect_end_cycle[report_channel]};
      end
      3'd1: begin
        rec_data = {entry_metric[report_channel][report_best], entry_metric[report_channel][report_second], frequency_offset[report_channel][19:0], 8'd0};
      end
      default: begin
        rec_data = report_octets;
      end
    endcase
  end

endmodule
