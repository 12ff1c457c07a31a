// Peacock-BAE top-level testbench
module peacock_bae_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int LANES = 8;
  localparam int HISTORY = 4096;
  localparam int CASE_LINES = 65536;
  localparam int LOG_WORDS = 2049;
  localparam longint NOT_FOUND = -64'd1000000000;

  // Commas sent before the alignment multiframe, in symbols
  localparam int MIN_COMMAS = 40;

  // Top registers
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] WINDOW = 8'h01;
  localparam logic [7:0] RELEASE_DELAY = 8'h02;
  localparam logic [7:0] ALIGN_CTRL = 8'h03;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] LOG_CTRL = 8'h05;
  localparam logic [7:0] LOG_DELAY = 8'h06;
  localparam logic [7:0] LOG_STATUS = 8'h07;
  localparam logic [7:0] SNAPSHOT = 8'h08;
  localparam logic [7:0] SNAP_CYCLES_LO = 8'h09;
  localparam logic [7:0] SNAP_CYCLES_HI = 8'h0A;
  localparam logic [7:0] SNAP_ELEMENTS = 8'h0B;
  localparam logic [7:0] SNAP_BEAMSETS37 = 8'h0C;
  localparam logic [7:0] DL_SELECT = 8'h10;
  localparam logic [7:0] DL_DATA = 8'h11;
  localparam logic [7:0] DETECT_DROPS = 8'h12;
  localparam logic [7:0] PACKETS = 8'h13;
  localparam logic [7:0] LANE_EVENTS = 8'h14;

  // Slice registers
  localparam logic [7:0] SLICE_ID = 8'h00;
  localparam logic [7:0] LINK = 8'h01;
  localparam logic [7:0] CODE_ERRORS = 8'h02;
  localparam logic [7:0] LINK_CHANGES = 8'h03;
  localparam logic [7:0] OVERFLOWS = 8'h04;
  localparam logic [7:0] UNDERFLOWS = 8'h05;
  localparam logic [7:0] CLEAR = 8'h06;
  localparam logic [7:0] NCO_INC37 = 8'h08;
  localparam logic [7:0] AA_THRESH = 8'h0C;
  localparam logic [7:0] PRE_THRESH = 8'h0D;

  // Ring operations
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_REQUEST = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  // Sample sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_INDEX = 2;
  localparam int SOURCE_EDGE = 3;
  localparam int SOURCE_TONE = 4;
  localparam real TWO_PI = 6.283185307179586;

  // Ports. The resets start high and fall at time 0 in reset_all, so that
  // every reset synchronizer clears on that edge and no register starts from
  // a random value released before the first clock edge.
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [7:0]  rx_clk = 8'd0;
  logic [7:0]  rx_rst_n = 8'hFF;
  logic [19:0] lane_word [LANES];
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        log_valid;
  logic        log_ready = 1'b0;
  logic [63:0] log_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [12:0] scan_in = 13'd0;
  logic [12:0] scan_out;

  peacock_bae dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst0_n      (rx_rst_n[0]),
    .rx_rst1_n      (rx_rst_n[1]),
    .rx_rst2_n      (rx_rst_n[2]),
    .rx_rst3_n      (rx_rst_n[3]),
    .rx_rst4_n      (rx_rst_n[4]),
    .rx_rst5_n      (rx_rst_n[5]),
    .rx_rst6_n      (rx_rst_n[6]),
    .rx_rst7_n      (rx_rst_n[7]),
    .lane0_word     (lane_word[0]),
    .lane1_word     (lane_word[1]),
    .lane2_word     (lane_word[2]),
    .lane3_word     (lane_word[3]),
    .lane4_word     (lane_word[4]),
    .lane5_word     (lane_word[5]),
    .lane6_word     (lane_word[6]),
    .lane7_word     (lane_word[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .log_valid      (log_valid),
    .log_ready      (log_ready),
    .log_data       (log_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int unsigned prng = 32'h1234_5678;
  real core_period = 0.9765625;
  real rx_period = 5.2083333;
  real bit_period = 0.26041667;
  real ring_period = 20.0;
  real ring_phase = 3.0;
  real timeout_us = 400.0;

  // Lane transmitters
  real      lane_phase [LANES];
  int       lane_delay [LANES];
  real      drift_amplitude [LANES];
  real      drift_period [LANES];
  real      drift_offset [LANES];
  logic     lane_running [LANES];
  longint   ilas_start [LANES];
  longint   next_symbol [LANES];
  logic     disparity [LANES];
  longint   comma_at [LANES];
  longint   burst_at [LANES];
  int       burst_length [LANES];
  longint   flip_even_at [LANES];
  longint   flip_odd_at [LANES];
  logic     skip_start [LANES];
  longint   short_from [LANES];
  longint   short_commas_at [LANES];
  int       short_commas [LANES];
  logic     single_commas [LANES];
  logic     comma_parity [LANES];
  real      clock_scale [LANES];
  real      clock_base [LANES];
  longint   clock_base_index [LANES];
  longint   word_index [LANES];
  logic     bit_history [LANES][HISTORY];

  // Time at which each ADC instant has wholly reached a lane's port, for the fill estimate
  localparam int ARRIVALS = 8192;
  longint   word_last_bit [LANES];
  longint   arrival_high [LANES];
  longint   arrival_sample [LANES][ARRIVALS];
  real      arrival_time [LANES][ARRIVALS];
  int       data_source = SOURCE_ZERO;
  longint   case_start = 0;
  int       case_length = 0;
  logic     case_periodic = 1'b0;
  real      tone_mhz = 0.0;

  // Lane n sends element (n * lane_multiplier) % 8 turned by lane_rotation * n quarter turns,
  // which moves a plane wave in beam b to beam (b * lane_multiplier + 2 * lane_rotation) % 8
  int       lane_multiplier = 1;
  int       lane_rotation = 0;

  // Case files, with bit 192 marking lines that the file did not fill
  logic [192:0] case_elements [CASE_LINES];
  logic [63:0]  packet_file [4096];
  logic [127:0] tone_file [3][2049];
  int           expected_packets = 0;
  int           expected_start [16];
  int           expected_words [16];
  logic [63:0]  field_file [16384];
  int           field_outcomes = 0;

  // Core cycle and reset tracking
  longint core_cycles = 0;
  int     core_low_cycles = 0;
  int     ring_low_cycles = 0;
  real    core_release_time = 0.0;
  logic   trace = 1'b0;
  logic   failed = 1'b0;

  // Ring monitor
  logic [31:0] ring_returns [$];
  int          ring_bytes = 0;
  logic [31:0] ring_assembly = 32'd0;
  logic        ring_allow_loss = 1'b0;
  int          ring_lost = 0;

  // Report stream monitor
  logic [63:0] packet_words [$];
  int          packet_first [$];
  int          packet_count [$];
  logic [63:0] status_records [$];
  real         status_times [$];
  int          report_remaining = 0;
  int          report_events = 0;
  logic        rpt_hold = 1'b0;
  logic [63:0] rpt_hold_data = 64'd0;
  logic        rpt_low = 1'b0;
  int          rpt_percent = 100;
  int          words_moved = 0;

  // Log stream monitor
  logic [63:0] log_buffer [LOG_WORDS];
  logic [63:0] last_log [LOG_WORDS];
  int          log_fill = 0;
  int          logs_done = 0;
  logic        log_hold = 1'b0;
  logic [63:0] log_hold_data = 64'd0;
  logic        log_low = 1'b0;
  int          log_percent = 100;
  longint      log_words_moved = 0;

  // Log check results per lane
  int          zero_count [LANES];
  int          zero_first [LANES];
  int          zero_last [LANES];
  int          zero_runs [LANES];
  longint      log_sample_start = 0;

  // Bench state used across runs
  real         last_report_time = 0.0;
  int          last_report_seen = 0;
  logic [15:0] value_array [LANES];
  logic [15:0] overflow_counts [LANES];
  int          window_opened = 0;
  int          window_closed = 0;

  // Failure and random numbers

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 100000) / 100000.0;
  endfunction

  // Full-scale 12-bit value of a cosine or sine
  function automatic logic [11:0] full_scale(input real value);
    return 12'($rtoi($floor(2047.0 * value + 0.5)));
  endfunction

  // Sample of lane L at ADC instant g
  function automatic logic [23:0] sample_value(input int lane, input longint g);
    longint index;
    logic [12:0] count;
    logic [23:0] value;
    if (data_source == SOURCE_INDEX) begin
      count = 13'(g);
      return {count[7:0], 4'd0, 3'(lane), count[12:8], 4'd0};
    end

    // Steps of 5 reach every rounding and saturation edge within 1,024 instants
    if (data_source == SOURCE_EDGE)
      return {12'(5 * g + 523 * lane + 2000), 12'(5 * g + 1031 * lane + 7)};

    // Full-scale tone, the same on every lane, so all in beam 0
    if (data_source == SOURCE_TONE)
      return {full_scale($cos(TWO_PI * tone_mhz * real'(g) / 128.0)), full_scale($sin(TWO_PI * tone_mhz * real'(g) / 128.0))};

    if (data_source == SOURCE_CASE && case_length > 0) begin
      index = g - case_start;
      if (case_periodic) begin
        index = index % case_length;
        if (index < 0)
          index += case_length;
      end
      if (index >= 0 && index < case_length) begin
        value = case_elements[index][24 * ((lane * lane_multiplier) % LANES) +: 24];
        for (int turn = 0; turn < (lane * lane_rotation) % 4; turn++)
          value = {12'(-$signed(value[11:0])), value[23:12]};
        return value;
      end
    end
    return 24'd0;
  endfunction

  function automatic int mapped_beam(input int beam);
    return (beam * lane_multiplier + 2 * lane_rotation) % LANES;
  endfunction

  function automatic logic [15:0] expected_pair(input int lane, input longint g);
    return quantize_pair(sample_value(lane, g));
  endfunction

  // ADC instant now on the line, before skew
  function automatic longint sample_now();
    return longint'($floor($realtime / (30.0 * bit_period)));
  endfunction

  function automatic longint symbol_now();
    return longint'($floor($realtime / (10.0 * bit_period)));
  endfunction

  function automatic int skew_bits(input real skew_ns);
    return int'(skew_ns / bit_period);
  endfunction

  // Transmitter symbols

  function automatic void make_symbol(input int lane);
    longint     m;
    longint     index;
    logic [7:0] octet;
    logic       is_k;
    logic       bad;
    logic [10:0] coded;
    logic [9:0] symbol;
    logic [23:0] sample;
    logic       flip;

    m = next_symbol[lane];
    octet = 8'hBC;
    is_k = 1'b1;
    bad = 1'b0;
    flip = 1'b0;
    if (m >= burst_at[lane] && m < burst_at[lane] + burst_length[lane]) begin
      bad = 1'b1;
    end else if (m == comma_at[lane]) begin
      octet = 8'hBC;
    end else if (lane_running[lane] && short_from[lane] >= 0 && m >= short_from[lane] && m < ilas_start[lane]) begin
      // D.3.1 is neutral in both groups; D.3.0 before the commas leaves the running disparity positive
      is_k = m >= short_commas_at[lane] && m < short_commas_at[lane] + short_commas[lane];
      if (is_k)
        octet = 8'hBC;
      else if (m == short_commas_at[lane] - 1 && !disparity[lane])
        octet = 8'h03;
      else
        octet = 8'h23;
    end else if (lane_running[lane] && single_commas[lane] && m < ilas_start[lane] && m % 2 != comma_parity[lane]) begin
      // D21.5 between the commas puts K28.5 at one bit offset only
      octet = 8'hB5;
      is_k = 1'b0;
    end else if (lane_running[lane] && m >= ilas_start[lane]) begin
      index = m - ilas_start[lane];
      if (index == 0) begin
        octet = 8'h1C;
        is_k = !skip_start[lane];
      end else if (index == 95) begin
        octet = 8'h7C;
      end else if (index < 95) begin
        octet = 8'(index * 29 + 3);
        is_k = 1'b0;
      end else begin
        sample = sample_value(lane, m / 3);
        case (m % 3)
          0: octet = sample[23:16];
          1: octet = sample[15:8];
          default: octet = sample[7:0];
        endcase
        is_k = 1'b0;
      end
    end

    // A flip sends a data symbol whose 6b group has the wrong running disparity, once per parity
    if (!bad && !is_k && (octet[4:0] == 5'd7 || ones({4'd0, code6_minus(octet[4:0])}) != 3)) begin
      if (m % 2 == 0 && flip_even_at[lane] >= 0 && m >= flip_even_at[lane]) begin
        flip = 1'b1;
        flip_even_at[lane] = -1;
      end else if (m % 2 == 1 && flip_odd_at[lane] >= 0 && m >= flip_odd_at[lane]) begin
        flip = 1'b1;
        flip_odd_at[lane] = -1;
      end
    end

    if (bad) begin
      symbol = 10'd0;
    end else begin
      coded = encode(octet, is_k, disparity[lane] ^ flip);
      disparity[lane] = coded[10];
      symbol = coded[9:0];
    end

    for (int i = 0; i < 10; i++)
      bit_history[lane][int'((m * 10 + i) % HISTORY)] = symbol[9 - i];
    next_symbol[lane] = m + 1;
  endfunction

  function automatic logic line_bit(input int lane, input longint b);
    if (b < 0)
      return 1'b0;
    while (next_symbol[lane] * 10 <= b)
      make_symbol(lane);
    if (b < next_symbol[lane] * 10 - HISTORY)
      $display("BENCH FAIL: lane %0d bit history exceeded", lane);
    return bit_history[lane][int'(b % HISTORY)];
  endfunction

  // Word phase in bits of the lane's word clock
  function automatic int word_offset(input int lane);
    return int'($floor(lane_phase[lane] / bit_period)) % 20;
  endfunction

  function automatic logic [19:0] next_word(input int lane);
    longint first;
    logic [19:0] word;
    first = word_index[lane] * 20 + word_offset(lane) - lane_delay[lane];
    for (int j = 0; j < 20; j++)
      word[j] = line_bit(lane, first + j);
    word_last_bit[lane] = first + 19;
    return word;
  endfunction

  // Note the instants whose last bit the receiver takes at this edge. A longer line delay sends
  // bits again, and those instants are noted again when they arrive once more.
  function automatic void note_arrivals(input int lane);
    longint newest;
    longint first;
    if (word_last_bit[lane] < 29)
      return;
    newest = (word_last_bit[lane] - 29) / 30;
    first = arrival_high[lane] + 1;
    if (first < newest - ARRIVALS + 1)
      first = newest - ARRIVALS + 1;
    for (longint g = first; g <= newest; g++) begin
      arrival_sample[lane][int'(g % ARRIVALS)] = g;
      arrival_time[lane][int'(g % ARRIVALS)] = $realtime;
    end
    arrival_high[lane] = newest;
  endfunction

  // Instants from g on that had reached the lane's port by a given time. The buffer holds no
  // more than this, because its receiver pipeline and read path count here as held samples.
  function automatic int fill_at(input int lane, input real at, input longint g);
    longint h;
    if (g < 0)
      return 0;
    for (h = g + 63; h >= g; h--)
      if (arrival_sample[lane][int'(h % ARRIVALS)] == h && arrival_time[lane][int'(h % ARRIVALS)] <= at)
        return int'(h - g + 1);
    return 0;
  endfunction

  function automatic real drift(input int lane, input real t);
    real x;
    x = t / drift_period[lane] + drift_offset[lane];
    x = x - $floor(x);
    return drift_amplitude[lane] * (4.0 * ((x > 0.5) ? (1.0 - x) : x) - 1.0);
  endfunction

  // Recovered word clock and word of one lane
  task automatic run_lane(input int lane);
    real edge_time;
    forever begin
      edge_time = lane_phase[lane] + clock_base[lane] + real'(word_index[lane] - clock_base_index[lane]) * rx_period * clock_scale[lane] +
                  drift(lane, $realtime);
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      rx_clk[lane] = 1'b1;
      note_arrivals(lane);
      #(rx_period / 2.0);
      rx_clk[lane] = 1'b0;

      // Change the word on the falling edge, away from the receiver's edge
      word_index[lane] = word_index[lane] + 1;
      lane_word[lane] = next_word(lane);
    end
  endtask

  task automatic run_core_clock();
    longint half;
    half = 0;
    forever begin
      #((real'(half + 1) * core_period / 2.0) - $realtime);
      core_clk = ~core_clk;
      half++;
    end
  endtask

  task automatic run_ring_clock();
    longint half;
    half = 0;
    #(ring_phase);
    forever begin
      #(ring_phase + (real'(half + 1) * ring_period / 2.0) - $realtime);
      ring_clk = ~ring_clk;
      half++;
    end
  endtask

  // Start a link: commas, then the alignment multiframe on a multiframe boundary
  task automatic lane_restart(input int lane, input int delay_bits);
    longint start;
    lane_delay[lane] = delay_bits;
    start = next_symbol[lane] + MIN_COMMAS;
    ilas_start[lane] = ((start + 95) / 96) * 96;
    lane_running[lane] = 1'b1;
    comma_at[lane] = -1;
    burst_at[lane] = -1;
    skip_start[lane] = 1'b0;
    short_from[lane] = -1;
  endtask

  // Start a link with exactly the given number of commas between neutral symbols. With eight,
  // the words after the lock carry no disparity and the first unbalanced group is K28.0 at
  // positive disparity. With seven, four words hold a comma at one bit offset only.
  task automatic lane_short_restart(input int lane, input int commas);
    longint start;
    start = next_symbol[lane] + 2;
    ilas_start[lane] = ((start + 40 + 95) / 96) * 96;
    short_from[lane] = start;
    short_commas_at[lane] = ilas_start[lane] - 20;
    short_commas[lane] = commas;
    lane_running[lane] = 1'b1;
    comma_at[lane] = -1;
    burst_at[lane] = -1;
    skip_start[lane] = 1'b0;
  endtask

  // Change one lane's word clock rate without a jump in its edges
  task automatic set_clock_scale(input int lane, input real scale);
    clock_base[lane] = clock_base[lane] + real'(word_index[lane] - clock_base_index[lane]) * rx_period * clock_scale[lane];
    clock_base_index[lane] = word_index[lane];
    clock_scale[lane] = scale;
  endtask

  // Stop a link: commas only
  task automatic lane_stop(input int lane);
    lane_running[lane] = 1'b0;
  endtask

  // Inject a K28.5 at data sample position of the next multiframe on the line
  task automatic inject_comma(input int lane, input int position, output longint g);
    longint m;
    m = next_symbol[lane] + 200;
    g = ((m / 3 + 31) / 32) * 32 + position;
    comma_at[lane] = g * 3 + longint'(random_range(0, 2));
  endtask

  task automatic inject_burst(input int lane, input int symbols, output longint g);
    longint m;
    m = next_symbol[lane] + 200;
    burst_at[lane] = m;
    burst_length[lane] = symbols;
    g = m / 3;
  endtask

  // Core cycle count and stream monitors

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (!core_rst_n)
      core_low_cycles <= core_low_cycles + 1;
    else
      core_low_cycles <= 0;
  end

  function automatic int record_words(input logic [63:0] word0);
    return 2 + (int'(word0[47:40]) + 3 + 7) / 8;
  endfunction

  task automatic take_report(input logic [63:0] word);
    int evcount;
    if (report_remaining > 0) begin
      packet_words.push_back(word);
      report_remaining--;
      if (report_remaining == 0)
        $display("bench: packet report %0d received, %0d words", packet_first.size(), packet_count[$]);
      return;
    end
    case (word[63:60])
      4'd1: begin
        packet_first.push_back(packet_words.size());
        packet_count.push_back(record_words(word));
        packet_words.push_back(word);
        report_remaining = record_words(word) - 1;
      end
      4'd2: begin
        evcount = int'(word[47:32]);
        if (evcount != ((report_events + 1) & 16'hFFFF))
          fail($sformatf("status record %016h: LANE_EVENTS %0d after %0d", word, evcount, report_events));
        if (word[54:48] != 7'd0)
          fail($sformatf("status record %016h: reserved bits set", word));
        report_events = evcount;
        status_records.push_back(word);
        status_times.push_back($realtime);
        $display("bench: status record lane %0d event %0d count %0d", word[59:57], word[56:55], evcount);
      end
      default: fail($sformatf("report word %016h of unknown type", word));
    endcase
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_cycles >= 3 && rpt_valid)
        fail("rpt_valid high during core reset");
      if (core_low_cycles >= 3 && log_valid)
        fail("log_valid high during core reset");
      rpt_hold <= 1'b0;
      log_hold <= 1'b0;
      report_remaining = 0;
      report_events = 0;
      log_fill = 0;
    end else begin
      if (rpt_hold && !(rpt_valid && rpt_data == rpt_hold_data))
        fail("report word withdrawn or changed before it moved");
      if (log_hold && !(log_valid && log_data == log_hold_data))
        fail("log word withdrawn or changed before it moved");
      rpt_hold <= rpt_valid && !rpt_ready;
      rpt_hold_data <= rpt_data;
      log_hold <= log_valid && !log_ready;
      log_hold_data <= log_data;

      if (rpt_valid && rpt_ready) begin
        words_moved++;
        take_report(rpt_data);
      end

      if (log_valid && log_ready) begin
        log_words_moved++;
        if (log_fill == 0 && log_data[63:60] != 4'd3)
          fail($sformatf("log word %016h where a header was due", log_data));
        log_buffer[log_fill] = log_data;
        log_fill++;
        if (log_fill == LOG_WORDS) begin
          for (int i = 0; i < LOG_WORDS; i++)
            last_log[i] = log_buffer[i];
          log_fill = 0;
          logs_done++;
          $display("bench: log %0d complete, header %016h", logs_done, last_log[0]);
        end
      end
    end

    rpt_ready <= !rpt_low && (random32() % 100 < rpt_percent);
    log_ready <= !log_low && (random32() % 100 < log_percent);
  end

  // Ring monitor
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_cycles <= ring_low_cycles + 1;
      if (ring_low_cycles >= 2 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      ring_bytes = 0;
    end else begin
      ring_low_cycles <= 0;
      if (trace && (ring_out_valid || ring_in_valid))
        $display("bench: %0.1f ns ring in %0d %02h out %0d %02h", $realtime, ring_in_valid, ring_in_data, ring_out_valid,
                 ring_out_data);
      if (ring_out_valid) begin
        ring_assembly = {ring_assembly[23:0], ring_out_data};
        ring_bytes++;
        if (ring_bytes == 4) begin
          ring_returns.push_back(ring_assembly);
          ring_bytes = 0;
        end
      end else if (ring_bytes != 0) begin
        if (!ring_allow_loss)
          fail("ring frame cut short");
        ring_bytes = 0;
      end
    end
  end

  // Ring master

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  task automatic ring_send(input logic [1:0] op, input int hop, input logic [7:0] address, input logic [15:0] data);
    logic [31:0] frame;
    frame = {op, 1'b0, 5'(hop), address, data};
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end
  endtask

  // Wait for the next returned frame and check that it is the one sent
  task automatic ring_collect(input logic [1:0] op, input int hop, input logic [7:0] address, input logic [15:0] data,
                              output logic returned, output logic accepted, output logic [15:0] value);
    logic [31:0] frame;
    int waited;
    waited = 0;
    returned = 1'b0;
    accepted = 1'b0;
    value = 16'd0;
    while (ring_returns.size() == 0 && waited < 48) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_returns.size() == 0) begin
      ring_lost++;
      if (!ring_allow_loss)
        fail($sformatf("ring frame op %0d hop %0d address %02h lost", op, hop, address));
      return;
    end
    frame = ring_returns.pop_front();
    if (frame[31:30] != op || frame[28:24] != 5'(hop - 9) || frame[23:16] != address)
      fail($sformatf("ring frame %08h returned for op %0d hop %0d address %02h", frame, op, hop, address));
    if (op == OP_WRITE && frame[15:0] != data)
      fail($sformatf("ring write frame %08h returned with changed data", frame));
    if (op == OP_NONE && frame[29])
      fail($sformatf("ring frame %08h of no operation returned accepted", frame));
    returned = 1'b1;
    accepted = frame[29];
    value = frame[15:0];
  endtask

  task automatic ring_transfer(input logic [1:0] op, input int hop, input logic [7:0] address, input logic [15:0] data,
                               output logic returned, output logic accepted, output logic [15:0] value);
    ring_send(op, hop, address, data);
    ring_idle(1);
    ring_collect(op, hop, address, data, returned, accepted, value);
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic returned;
    logic accepted;
    logic [15:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_transfer(OP_WRITE, hop, address, data, returned, accepted, value);
      if (accepted)
        return;
      ring_idle(8);
    end
    fail($sformatf("ring write to hop %0d address %02h never accepted", hop, address));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic returned;
    logic accepted;
    logic lost;
    logic [15:0] value;
    int attempt;

    // Restart the read when a fetch is lost to a ring reset
    for (int restart = 0; restart < 8; restart++) begin
      attempt = 0;
      accepted = 1'b0;
      while (!accepted) begin
        ring_transfer(OP_REQUEST, hop, address, 16'd0, returned, accepted, value);
        attempt++;
        if (attempt > 40)
          fail($sformatf("ring read request to hop %0d address %02h never accepted", hop, address));
        if (!accepted)
          ring_idle(8);
      end
      lost = 1'b0;
      for (attempt = 0; attempt < 40 && !lost; attempt++) begin
        ring_transfer(OP_FETCH, hop, address, 16'd0, returned, accepted, value);
        if (accepted) begin
          data = value;
          return;
        end
        if (!returned && ring_allow_loss)
          lost = 1'b1;
        else
          ring_idle(8);
      end
      if (!lost)
        fail($sformatf("ring read of hop %0d address %02h never returned data", hop, address));
    end
    fail($sformatf("ring read of hop %0d address %02h lost too often", hop, address));
  endtask

  // One register of every slice, requests sent back to back
  task automatic ring_read_slices(input logic [7:0] address, output logic [15:0] data [LANES]);
    logic returned;
    logic accepted [LANES];
    logic fetched;
    logic [15:0] value;
    for (int k = 0; k < LANES; k++)
      ring_send(OP_REQUEST, k + 1, address, 16'd0);
    ring_idle(1);
    for (int k = 0; k < LANES; k++)
      ring_collect(OP_REQUEST, k + 1, address, 16'd0, returned, accepted[k], value);
    ring_idle(4);
    for (int k = 0; k < LANES; k++)
      if (accepted[k])
        ring_send(OP_FETCH, k + 1, address, 16'd0);
    ring_idle(1);
    for (int k = 0; k < LANES; k++) begin
      if (accepted[k]) begin
        ring_collect(OP_FETCH, k + 1, address, 16'd0, returned, fetched, value);
        if (fetched)
          data[k] = value;
        else
          ring_read(k + 1, address, data[k]);
      end else begin
        ring_read(k + 1, address, data[k]);
      end
    end
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value);
    logic [15:0] data;
    ring_read(hop, address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("hop %0d register %02h reads %04h, expected %04h under mask %04h", hop, address, data, value, mask));
  endtask

  // Waiting

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic wait_sample(input longint g);
    while (sample_now() < g)
      #(30.0 * bit_period);
  endtask

  task automatic wait_lanes(input logic [7:0] up, input logic [7:0] aligned, input real limit_us);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    status = 16'd0;
    while ($realtime < deadline) begin
      ring_read(0, LANE_STATUS, status);
      if (status == {aligned, up})
        return;
      wait_ns(300.0);
    end
    fail($sformatf("LANE_STATUS %04h, expected %04h", status, {aligned, up}));
  endtask

  task automatic expect_no_overflows();
    logic [15:0] values [LANES];
    ring_read_slices(OVERFLOWS, values);
    overflow_counts = values;
    for (int k = 0; k < LANES; k++)
      if (values[k] != 16'd0)
        fail($sformatf("slice %0d OVERFLOWS %0d", k, values[k]));
  endtask

  task automatic clear_counters();
    for (int k = 0; k < LANES; k++)
      ring_write(k + 1, CLEAR, 16'd1);
  endtask

  // Resets

  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 8'd0;
    wait_ns(200.0);
    rx_rst_n = 8'hFF;
    wait_ns(random_real(0.0, 7.0));
    ring_rst_n = 1'b1;
    wait_ns(random_real(0.0, 7.0));
    core_rst_n = 1'b1;
    core_release_time = $realtime;

    // A node that leaves reset inside a frame misreads it, so the ring stays idle for a few cycles
    ring_idle(4);
  endtask

  // Every reset together at its minimum length, from whatever state the registers hold
  task automatic reset_minimum();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 8'd0;
    fork
      begin
        wait_ns(60.0);
        rx_rst_n = 8'hFF;
      end
      begin
        wait_ns(120.0);
        ring_rst_n = 1'b1;
      end
      begin
        wait_ns(120.0);
        core_rst_n = 1'b1;
      end
    join
    core_release_time = $realtime;
    ring_idle(4);
  endtask

  task automatic bring_up(input real skew_low, input real skew_high);
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(random_real(skew_low, skew_high)));
    wait_lanes(8'hFF, 8'hFF, 6.0);
    $display("bench: all lanes aligned at %0.1f ns", $realtime);
  endtask

  // Logs

  task automatic wait_log(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (logs_done < count) begin
      if ($realtime > deadline)
        fail($sformatf("log %0d not received", count));
      wait_ns(100.0);
    end
  endtask

  function automatic logic [15:0] log_pair(input int lane, input int i);
    logic [63:0] word;
    word = last_log[1 + lane * 256 + i / 4];
    return word[16 * (i % 4) +: 16];
  endfunction

  // Find the ADC instant of the log's first sample from a lane that is aligned throughout
  function automatic longint find_log_start(input int reference);
    logic [15:0] first;
    longint g;
    longint low;
    longint high;
    logic   match;
    if (data_source == SOURCE_INDEX) begin
      for (int i = 0; i < 1024; i++)
        for (int k = 0; k < LANES; k++) begin
          first = log_pair(k, i);
          if (first != 16'd0 && int'(first[7:5]) == k) begin
            g = sample_now() - 8192 + 1;
            g = g + (((longint'({first[4:0], first[15:8]}) - i - g) % 8192 + 8192) % 8192);
            return g;
          end
        end
      return NOT_FOUND;
    end
    low = case_start - 2048;
    high = sample_now();
    for (g = low; g < high; g++) begin
      match = 1'b1;
      for (int i = 0; i < 24 && match; i++)
        if (log_pair(reference, i) != expected_pair(reference, g + i))
          match = 1'b0;
      if (match)
        return g;
    end
    return NOT_FOUND;
  endfunction

  // Lanes in gaps may show zero runs; every other lane must match exactly
  task automatic check_log(input logic [7:0] gaps, input int source);
    int reference;
    longint g0;
    logic [15:0] got;
    logic [15:0] want;
    logic in_zero;

    if (last_log[0][63:60] != 4'd3 || last_log[0][59] != 1'b0 || last_log[0][49:32] != 18'd0)
      fail($sformatf("log header %016h malformed", last_log[0]));
    if (int'(last_log[0][51:50]) != source)
      fail($sformatf("log header %016h: source %0d, expected %0d", last_log[0], last_log[0][51:50], source));

    reference = -1;
    for (int k = 0; k < LANES; k++)
      if (!gaps[k] && reference < 0)
        reference = k;
    if (reference < 0)
      reference = 0;
    g0 = find_log_start(reference);
    if (g0 == NOT_FOUND) begin
      for (int i = 0; i < 8; i++)
        $display("bench: log lane %0d sample %0d is %04h", reference, i, log_pair(reference, i));
      fail($sformatf("log samples of lane %0d match nothing sent", reference));
    end
    log_sample_start = g0;

    for (int k = 0; k < LANES; k++) begin
      zero_count[k] = 0;
      zero_first[k] = -1;
      zero_last[k] = -1;
      zero_runs[k] = 0;
      in_zero = 1'b0;
      for (int i = 0; i < 1024; i++) begin
        got = log_pair(k, i);
        want = expected_pair(k, g0 + i);
        if (got != want) begin
          if (!gaps[k] || got != 16'd0)
            fail($sformatf("log lane %0d sample %0d (instant %0d) is %04h, expected %04h", k, i, g0 + i, got, want));
          zero_count[k]++;
          if (zero_first[k] < 0)
            zero_first[k] = i;
          zero_last[k] = i;
          if (!in_zero)
            zero_runs[k]++;
          in_zero = 1'b1;
        end else if (want != 16'd0) begin
          in_zero = 1'b0;
        end
      end
    end
    $display("bench: log checked, first instant %0d, all lanes on the same sample", g0);
  endtask

  task automatic trigger_log();
    ring_write(0, LOG_CTRL, 16'd1);
  endtask

  task automatic capture_and_check(input logic [7:0] gaps);
    int count;
    count = logs_done + 1;
    trigger_log();
    wait_log(count, 30.0);
    check_log(gaps, 1);
  endtask

  // Snapshot counters
  task automatic snapshot(output longint cycles, output int elements, output int beams [3]);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] value;
    ring_write(0, SNAPSHOT, 16'd1);
    wait_core(300);
    ring_read(0, SNAP_CYCLES_LO, low);
    ring_read(0, SNAP_CYCLES_HI, high);
    cycles = longint'({high, low});
    ring_read(0, SNAP_ELEMENTS, value);
    elements = int'(value);
    for (int c = 0; c < 3; c++) begin
      ring_read(0, SNAP_BEAMSETS37 + 8'(c), value);
      beams[c] = int'(value);
    end
    $display("bench: snapshot cycles %0d elements %0d beam sets %0d %0d %0d", cycles, elements, beams[0], beams[1], beams[2]);
  endtask

  // Case files

  task automatic load_elements(input string name);
    for (int i = 0; i < CASE_LINES; i++)
      case_elements[i] = {1'b1, 192'd0};
    $readmemh(name, case_elements);
    case_length = 0;
    while (case_length < CASE_LINES && !case_elements[case_length][192])
      case_length++;
    if (case_length == 0)
      fail($sformatf("no lines in %s", name));
    $display("bench: %s holds %0d instants", name, case_length);
  endtask

  task automatic load_packets(input string name);
    int index;
    for (int i = 0; i < 4096; i++)
      packet_file[i] = '1;
    $readmemh({case_dir, "/", name, "/packets.hex"}, packet_file);
    expected_packets = int'(packet_file[0]);
    if (expected_packets < 1 || expected_packets > 16)
      fail("packets.hex holds no packet count");
    index = 1;
    for (int p = 0; p < expected_packets; p++) begin
      expected_words[p] = int'(packet_file[index]);
      expected_start[p] = index + 1;
      index += 1 + expected_words[p];
    end
  endtask

  // Expected report fields for every window start the bench cannot see
  task automatic load_fields(input string name);
    for (int i = 0; i < 16384; i++)
      field_file[i] = '0;
    $readmemh({case_dir, "/", name, "/fields.hex"}, field_file);
    field_outcomes = int'(field_file[0]);
    if (field_outcomes < 1 || 1 + field_outcomes * (3 + 2 * expected_packets) > 16384)
      fail("fields.hex holds no outcome count");
  endtask

  function automatic int file_packet_of_channel(input int channel);
    for (int p = 0; p < expected_packets; p++)
      if (int'(packet_file[expected_start[p]][59:58]) == channel)
        return p;
    return -1;
  endfunction

  // Move the beam fields of an expected word 0 to where the lane mapping puts them
  function automatic logic [63:0] map_word0(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    result[57:55] = 3'(mapped_beam(int'(word[57:55])));
    result[54:52] = 3'(mapped_beam(int'(word[54:52])));
    return result;
  endfunction

  // First multiframe boundary at least 160 instants ahead whose multiframe number is the given one modulo 4.
  // A line's delay-line address is its multiframe number plus an offset that the time of the core reset
  // fixes, so this choice sets the sample index offset at which the case meets the correlators.
  function automatic longint case_start_at(input int quarter);
    longint multiframe;
    multiframe = (sample_now() + 160) / 32;
    while (multiframe % 4 != quarter)
      multiframe++;
    return multiframe * 32;
  endfunction

  // Compare one received packet record with the case, masked fields aside
  task automatic check_packet(input int p);
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] mask;
    int f;
    f = file_packet_of_channel(int'(packet_words[packet_first[p]][59:58]));
    if (f < 0)
      fail($sformatf("packet %0d on channel %0d, which the case does not send", p, packet_words[packet_first[p]][59:58]));
    if (packet_count[p] != expected_words[f])
      fail($sformatf("packet %0d has %0d words, expected %0d", p, packet_count[p], expected_words[f]));
    for (int w = 0; w < expected_words[f]; w++) begin
      got = packet_words[packet_first[p] + w];
      want = packet_file[expected_start[f] + w];
      mask = '1;
      if (w == 0) begin
        want = map_word0(want);
        mask = 64'hFF8C_FF00_0000_0000;
      end
      if (w == 1)
        mask = 64'h0000_0000_0000_00FF;
      if ((got & mask) != (want & mask))
        fail($sformatf("packet %0d word %0d is %016h, expected %016h under mask %016h", p, w, got, want, mask));
    end
    $display("bench: packet %0d matches: channel %0d beam %0d length %0d", p, packet_words[packet_first[p]][59:58],
             packet_words[packet_first[p]][57:55], packet_words[packet_first[p]][47:40]);
  endtask

  // Metrics, cfo, phase and second beam of every received packet against one model outcome
  task automatic check_fields(input int offset, output int drops);
    int base;
    int found;
    int channel;
    logic match;
    logic [63:0] want0;
    logic [63:0] want1;
    logic [63:0] got0;
    logic [63:0] got1;
    found = -1;
    drops = 0;
    for (int e = 0; e < field_outcomes && found < 0; e++) begin
      base = 1 + e * (3 + 2 * expected_packets);
      match = 1'b1;
      for (int p = 0; p < packet_first.size() && match; p++) begin
        got0 = packet_words[packet_first[p]];
        got1 = packet_words[packet_first[p] + 1];
        channel = int'(got0[59:58]);
        match = 1'b0;
        for (int q = 0; q < expected_packets; q++) begin
          want0 = map_word0(field_file[base + 3 + 2 * q]);
          want1 = field_file[base + 4 + 2 * q];
          if (int'(want0[59:58]) == channel && got0[63:40] == want0[63:40] && got1 == want1)
            match = 1'b1;
        end
      end
      if (match) begin
        found = e;
        drops = int'(field_file[base + 1]);
      end
    end
    if (found < 0) begin
      for (int p = 0; p < packet_first.size(); p++)
        $display("bench: packet %0d words 0 and 1: %016h %016h", p, packet_words[packet_first[p]],
                 packet_words[packet_first[p] + 1]);
      fail("metrics, cfo, phase or second beam match no outcome of the reference model");
    end
    $display("bench: packet fields match the model with phases %0d, index offset %0d, NCO start %0d",
             field_file[1 + found * (3 + 2 * expected_packets)][23:16], field_file[1 + found * (3 + 2 * expected_packets)][15:8],
             field_file[1 + found * (3 + 2 * expected_packets)][7:0]);
    if (int'(field_file[1 + found * (3 + 2 * expected_packets)][15:8]) != offset)
      fail($sformatf("the case met the correlators at index offset %0d, where this run needs %0d",
                     field_file[1 + found * (3 + 2 * expected_packets)][15:8], offset));
  endtask

  // Only the packet of one channel started a capture, with the given log identifier
  task automatic check_log_flags(input int channel, input int id);
    logic [63:0] word;
    for (int p = 0; p < packet_first.size(); p++) begin
      word = packet_words[packet_first[p]];
      if (word[39] != (int'(word[59:58]) == channel))
        fail($sformatf("packet %0d on channel %0d: capture flag %0d", p, word[59:58], word[39]));
      if (word[39] && int'(word[38:32]) != id)
        fail($sformatf("packet %0d names log %0d, the capture it started is log %0d", p, word[38:32], id));
    end
  endtask

  // Status records of one lane since an index
  function automatic logic has_event(input int lane, input int event_code, input int since);
    for (int i = since; i < status_records.size(); i++)
      if (int'(status_records[i][59:57]) == lane && int'(status_records[i][56:55]) == event_code)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_events(input int lane, input int since, input logic down, input logic up);
    if (down && !has_event(lane, 0, since))
      fail($sformatf("no link-down record for lane %0d", lane));
    if (down && has_event(lane, 3, since))
      fail($sformatf("alignment-lost record for lane %0d, whose link loss must give link down alone", lane));
    if (up && !has_event(lane, 1, since))
      fail($sformatf("no link-up record for lane %0d", lane));
    if (up && !has_event(lane, 2, since))
      fail($sformatf("no aligned record for lane %0d", lane));
  endtask

  task automatic expect_quiet_lanes(input logic [7:0] lanes, input int since);
    for (int i = since; i < status_records.size(); i++)
      if (lanes[status_records[i][59:57]])
        fail($sformatf("status record %016h for a lane that was left alone", status_records[i]));
  endtask

  // Read one delay-line entry again and again until a case line while the combiner catches up
  // with a packet; the address is not rewritten meanwhile, so every read must return the same value
  task automatic hammer_delay_line(input int channel, input int beam, input longint until_line);
    logic [15:0] select;
    logic [15:0] first;
    logic returned;
    logic accepted;
    logic [15:0] value;
    int sent;
    int values;

    select = {3'(beam), 2'(channel), 8'(core_mf_estimate() - 6)};
    sent = 0;
    while (sample_now() < case_start + until_line) begin
      ring_send(OP_WRITE, 0, DL_SELECT, select);
      if (sent > 0)
        ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
      else
        ring_idle(4);
      ring_send(OP_REQUEST, 0, DL_DATA, 16'd0);

      // Vary the spacing, because 16 ring cycles are close to a whole number of the combiner's
      // read steps and would keep every read on one phase of them
      ring_idle(4 + random_range(0, 3));
      sent++;
    end
    ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
    ring_idle(1);

    values = 0;
    for (int i = 0; i < sent; i++) begin
      ring_collect(OP_WRITE, 0, DL_SELECT, select, returned, accepted, value);
      if (i > 0)
        check_hammer_fetch(select, values, first);
      ring_collect(OP_REQUEST, 0, DL_DATA, 16'd0, returned, accepted, value);
    end
    check_hammer_fetch(select, values, first);
    if (values < 2)
      fail($sformatf("only %0d delay-line reads returned while the combiner read", values));
    $display("bench: %0d reads of delay line %0d address %0d beam %0d agree while the combiner read", values, channel,
             select[7:0], beam);
  endtask

  task automatic check_hammer_fetch(input logic [15:0] select, inout int values, inout logic [15:0] first);
    logic returned;
    logic accepted;
    logic [15:0] value;
    ring_collect(OP_FETCH, 0, DL_DATA, 16'd0, returned, accepted, value);
    if (!accepted)
      return;
    if (values == 0)
      first = value;
    else if (value != first)
      fail($sformatf("DL_DATA of select %04h reads %04h after %04h with no write to that address", select, value, first));
    values++;
  endtask

  // Runs

  task automatic test_workload();
    longint cycles [2];
    int elements [2];
    int beams0 [3];
    int beams1 [3];
    int log_target;
    logic [15:0] value;
    real deadline;
    real lane_cycles;
    real beam_cycles;
    logic closed;
    int drops;
    int line_multiframe;
    logic [15:0] line_select;
    logic [15:0] line_first;

    load_elements({case_dir, "/packets/elements.hex"});
    load_packets("packets");
    load_fields("packets");
    bring_up(0.0, 40.0);

    // Meet the correlators at index offset 2, where each packet is detected by both phases
    ring_write(0, WINDOW, 16'd1);
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = case_start_at(1);
    $display("bench: packets case on beams %0d, %0d and %0d starts at instant %0d", mapped_beam(2), mapped_beam(5),
             mapped_beam(7), case_start);

    wait_sample(case_start + 640);
    snapshot(cycles[0], elements[0], beams0);

    // Keep one channel 37 sample of the packet's beam from before the packet, for the line length check
    line_multiframe = core_mf_estimate() - 3;
    line_select = {3'd0, 3'(mapped_beam(2)), 2'd0, 8'(line_multiframe)};
    ring_write(0, DL_SELECT, line_select);
    ring_read(0, DL_DATA, line_first);

    // Ring-triggered log while the case plays
    wait_sample(case_start + 2560);
    log_target = logs_done + 1;
    trigger_log();

    wait_sample(case_start + 6240);
    snapshot(cycles[1], elements[1], beams1);

    lane_cycles = 8.0 * real'(cycles[1] - cycles[0]) / real'((elements[1] - elements[0]) & 16'hFFFF);
    beam_cycles = real'(cycles[1] - cycles[0]) / real'((beams1[0] - beams0[0]) & 16'hFFFF);
    $display("FIGURE lane_sample_cycles %0.3f", lane_cycles);
    $display("FIGURE beam_set_cycles %0.3f", beam_cycles);
    for (int c = 1; c < 3; c++)
      if (((beams1[c] - beams0[c]) & 16'hFFFF) != ((beams1[0] - beams0[0]) & 16'hFFFF))
        fail($sformatf("channel %0d wrote %0d beam sets, channel 37 %0d", c, (beams1[c] - beams0[c]) & 16'hFFFF,
                       (beams1[0] - beams0[0]) & 16'hFFFF));
    if (lane_cycles > 8.001 || beam_cycles > 256.01)
      fail("throughput below the specification's rate");

    // Both snapshots fall on LMFC phase 0 with every lane aligned: one element per lane every 8 cycles
    if ((cycles[1] - cycles[0]) % 256 != 0)
      fail($sformatf("snapshots %0d cycles apart, not on one LMFC phase", cycles[1] - cycles[0]));
    if (((elements[1] - elements[0]) & 16'hFFFF) != int'((cycles[1] - cycles[0]) & 16'hFFFF))
      fail($sformatf("%0d element samples in %0d cycles from eight aligned lanes", (elements[1] - elements[0]) & 16'hFFFF,
                     cycles[1] - cycles[0]));
    if (((beams1[0] - beams0[0]) & 16'hFFFF) != int'((cycles[1] - cycles[0]) / 256))
      fail($sformatf("%0d beam sets in %0d cycles", (beams1[0] - beams0[0]) & 16'hFFFF, cycles[1] - cycles[0]));

    // Delay-line reads while the combiner catches up with the channel 37 packet
    hammer_packets(3'b001);

    // Clear the request around the channel 38 record only; channel 37 keeps the window open
    wait_sample(case_start + 32 * 260);
    ring_write(0, WINDOW, 16'd0);
    check_line_length(line_multiframe, line_select, line_first);
    wait_sample(case_start + 32 * 300);
    ring_read(0, WINDOW, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("WINDOW reads %04h with the request cleared during a packet", value));
    wait_sample(case_start + 32 * 320);
    ring_write(0, WINDOW, 16'd1);
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'd1);
    hammer_packets(3'b100);

    wait_log(log_target, 40.0);
    check_log(8'd0, 1);

    // Close the window once the first report is out: the rest are still in progress
    deadline = $realtime + 260000.0;
    while (packet_count.size() == 0 || report_remaining != 0) begin
      if ($realtime > deadline)
        fail("no packet report");
      wait_ns(200.0);
    end
    ring_write(0, WINDOW, 16'd0);
    $display("bench: window request cleared after the first report");
    closed = 1'b0;
    while (!closed) begin
      if ($realtime > deadline)
        fail($sformatf("%0d of %0d packet reports received", packet_count.size(), expected_packets - 1));
      ring_read(0, WINDOW, value);
      if (value[0])
        fail("WINDOW.request reads 1 after it was cleared");
      if (!value[1]) begin
        closed = 1'b1;
        wait_ns(1000.0);
        if (packet_count.size() < expected_packets - 1 || report_remaining != 0)
          fail($sformatf("window closed with %0d of %0d packets reported", packet_count.size(), expected_packets - 1));
      end else if (packet_count.size() == expected_packets - 1 && report_remaining == 0 &&
                   $realtime > last_report_time + 3000.0) begin
        fail("window stays open after every packet was reported");
      end else begin
        wait_ns(1000.0);
      end
    end

    if (packet_count.size() != expected_packets - 1)
      fail($sformatf("%0d packet reports, expected %0d", packet_count.size(), expected_packets - 1));
    for (int p = 0; p < expected_packets - 1; p++) begin
      check_packet(p);
      if (packet_words[packet_first[p]][59:58] == 2'd1)
        fail("the channel 38 record refused with the window request cleared was demodulated");
    end
    check_fields(2, drops);
    check_log_flags(-1, 0);
    expect_register(0, PACKETS, 16'hFFFF, 16'(expected_packets - 1));
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'(drops + 1));
    expect_no_overflows();
  endtask

  // A word stays in the delay line for exactly 256 multiframes (64 us), until the write of the next
  // multiframe with its count. Read the word again late in the 255th multiframe after it was written,
  // where it must be unchanged, and after the next write to its address, where the packet has
  // replaced it. DL_DATA refreshes itself at LMFC phase 16 of the multiframe that the address
  // names, so the request of the first read must land before that phase. The select write is
  // sent 50 core cycles before the multiframe starts and lands about 100 cycles later, and the
  // request follows it by 8 ring cycles (164 core cycles).
  task automatic check_line_length(input int multiframe, input logic [15:0] select, input logic [15:0] first);
    real at;
    logic returned;
    logic accepted [3];
    logic [15:0] value [3];
    logic [15:0] next;

    at = core_release_time + (256.0 * real'(multiframe + 255) - 50.0) * core_period;
    if ($realtime > at)
      fail($sformatf("line length check for multiframe %0d comes too late", multiframe));
    else
      wait_ns(at - $realtime);
    ring_send(OP_WRITE, 0, DL_SELECT, select);
    ring_idle(4);
    ring_send(OP_REQUEST, 0, DL_DATA, 16'd0);
    ring_idle(8);
    ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
    ring_idle(1);
    ring_collect(OP_WRITE, 0, DL_SELECT, select, returned, accepted[0], value[0]);
    ring_collect(OP_REQUEST, 0, DL_DATA, 16'd0, returned, accepted[1], value[1]);
    ring_collect(OP_FETCH, 0, DL_DATA, 16'd0, returned, accepted[2], value[2]);
    if (!accepted[0] || !accepted[1] || !accepted[2])
      fail("a timed delay-line read was refused");
    if (value[2] != first)
      fail($sformatf("delay-line select %04h reads %04h 255 multiframes after it was written, %04h at first", select,
                     value[2], first));

    at = core_release_time + (256.0 * real'(multiframe + 256) + 64.0) * core_period;
    if ($realtime < at)
      wait_ns(at - $realtime);
    ring_read(0, DL_DATA, next);
    if (next == first)
      fail($sformatf("delay-line select %04h still reads %04h 256 multiframes after it was written", select, first));
    $display("bench: delay-line select %04h holds %04h for 255 multiframes and %04h after 256", select, first, next);
  endtask

  // The split case on beams 4, 3 and 0, with a capture started by the first record
  task automatic test_packets();
    load_elements({case_dir, "/packets_split/elements.hex"});
    load_packets("packets_split");
    load_fields("packets_split");
    packets_pass(0);

    // Reset and send the case again at index offset 1, without a capture
    reset_all();
    packet_words.delete();
    packet_first.delete();
    packet_count.delete();
    packets_pass(1);

    // Two packets a channel, T_IFS apart, with the registers as reset
    interframe_pass();
  endtask

  task automatic packets_pass(input int offset);
    int drops;
    real deadline;
    int count;

    data_source = SOURCE_ZERO;
    bring_up(0.0, 40.0);

    // Let the first packet's record start a capture
    if (offset == 0) begin
      ring_write(0, LOG_DELAY, 16'd37);
      ring_write(0, LOG_CTRL, 16'd2);
    end
    count = logs_done + 1;

    // Open the window 64 multiframes ahead of the case, so that every correlator has taken far
    // more than its 40 soft values when the first access address ends
    ring_write(0, WINDOW, 16'd1);
    wait_ns(64.0 * 256.0 * core_period);

    // Meet the correlators at index offset 0, where the channel 38 and 39 records come from phase 0,
    // the channel 38 one ahead of a weaker phase 2 detection. At offset 1 beam 4 detects channel 37
    // at phase 2 and again, weaker, at phase 0 two samples later, so the record must keep the first
    // and stronger one.
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = case_start_at(offset == 0 ? 3 : 0);
    $display("bench: split case on beams %0d, %0d and %0d starts at instant %0d", mapped_beam(4), mapped_beam(5),
             mapped_beam(0), case_start);
    hammer_packets(3'b001);

    // Take no capture for later packets
    if (offset == 0) begin
      wait_log(count, 30.0);
      ring_write(0, LOG_CTRL, 16'd0);
      check_log(8'd0, 2);

      // Check when the capture starts. In the model the first channel 37 record comes from beam 4,
      // whose phase 0 detects at channel sample 200, so it is sent after sample 203. The capture
      // must begin LOG_DELAY element slots after that sample ends, with less than a multiframe of
      // latency.
      if (log_sample_start - case_start - 37 < 32 * 204 || log_sample_start - case_start - 37 >= 32 * 205)
        fail($sformatf("capture from the first record starts at line %0d, expected %0d to %0d", log_sample_start - case_start,
                       32 * 204 + 37, 32 * 205 + 36));
      $display("bench: capture from the first record starts at line %0d", log_sample_start - case_start);
    end
    hammer_packets(3'b110);

    deadline = $realtime + 200000.0;
    while (packet_count.size() < expected_packets || report_remaining != 0) begin
      if ($realtime > deadline)
        fail($sformatf("%0d of %0d packet reports received", packet_count.size(), expected_packets));
      wait_ns(500.0);
    end
    wait_ns(3000.0);
    if (packet_count.size() != expected_packets)
      fail($sformatf("%0d packet reports, expected %0d", packet_count.size(), expected_packets));
    for (int p = 0; p < expected_packets; p++)
      check_packet(p);
    check_fields(offset, drops);
    if (offset == 0)
      check_log_flags(0, int'(last_log[0][58:52]));
    expect_register(0, PACKETS, 16'hFFFF, 16'(expected_packets));
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'(drops));
  endtask

  // The channel 37 packet of the packets case, to read the delay line while the combiner catches up
  task automatic packet_catch_up();
    load_elements({case_dir, "/packets/elements.hex"});
    load_packets("packets");
    ring_write(0, WINDOW, 16'd1);
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = ((sample_now() + 160) / 32) * 32 - 1024;
    hammer_packets(3'b001);
  endtask

  // The model's records end their access addresses at these channel samples after line 0
  task automatic hammer_packets(input logic [2:0] channels);
    int record_sample [3];
    record_sample = '{203, 285, 367};
    for (int c = 0; c < 3; c++)
      if (channels[c]) begin
        wait_sample(case_start + 32 * (record_sample[c] + 7));
        hammer_delay_line(c, mapped_beam(int'(packet_file[expected_start[file_packet_of_channel(c)]][57:55])),
                          32 * (record_sample[c] + 20));
      end
  endtask

  // Reports from index first against the case's packets.hex, one for one in the order the packets end
  task automatic check_reports_in_order(input string name, input int first);
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] mask;
    string crc;
    int p;

    for (p = first; p < packet_first.size(); p++) begin
      got = packet_words[packet_first[p]];
      crc = got[51] ? "correct" : "wrong";
      if (got[50])
        crc = {crc, ", length cut"};
      $display("bench: %s report %0d: channel %0d beam %0d phase %0d length %0d, CRC %s, cycle %0d", name, p - first,
               37 + int'(got[59:58]), got[57:55], got[49:48], got[47:40], crc, got[31:0]);
    end

    // Stop at the first report that differs, since every later one is shifted
    for (int f = 0; f < expected_packets; f++) begin
      p = first + f;
      want = map_word0(packet_file[expected_start[f]]);
      if (p >= packet_first.size()) begin
        fail($sformatf("%s: %0d of %0d packet reports, the channel %0d packet from beam %0d is missing", name,
                       packet_first.size() - first, expected_packets, 37 + int'(want[59:58]), want[57:55]));
        return;
      end
      got = packet_words[packet_first[p]];
      if (got[59:55] != want[59:55]) begin
        fail($sformatf("%s: report %0d is channel %0d beam %0d, expected the channel %0d packet from beam %0d", name, f,
                       37 + int'(got[59:58]), got[57:55], 37 + int'(want[59:58]), want[57:55]));
        return;
      end
      if (packet_count[p] != expected_words[f]) begin
        fail($sformatf("%s: report %0d has %0d words, expected %0d", name, f, packet_count[p], expected_words[f]));
        return;
      end
      for (int w = 0; w < expected_words[f]; w++) begin
        got = packet_words[packet_first[p] + w];
        want = packet_file[expected_start[f] + w];
        mask = '1;
        if (w == 0) begin
          want = map_word0(want);
          mask = 64'hFF8C_FF00_0000_0000;
        end
        if (w == 1)
          mask = 64'h0000_0000_0000_00FF;
        if ((got & mask) != (want & mask)) begin
          fail($sformatf("%s: report %0d word %0d is %016h, expected %016h under mask %016h", name, f, w, got, want,
                         mask));
          return;
        end
      end
    end
    if (packet_first.size() - first != expected_packets) begin
      fail($sformatf("%s: %0d packet reports, expected %0d", name, packet_first.size() - first, expected_packets));
      return;
    end
    $display("bench: %s: %0d reports match the case in order", name, expected_packets);
  endtask

  task automatic wait_reports(input int first, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((packet_first.size() - first < expected_packets || report_remaining != 0) && $realtime < deadline)
      wait_ns(500.0);
  endtask

  // Each channel carries a packet and, 150 us (T_IFS) after its end, a second one from another beam.
  // Every register but WINDOW holds its reset value. The case goes on for 41 us of noise after the
  // last packet, so that the correlators' windows leave it. Silence that opened a collection would
  // take the channel for the next packet, or hold the window open after the last report.
  task automatic interframe_pass();
    int first;
    logic [15:0] drops [2];
    logic [15:0] reported [2];
    logic [15:0] value;

    load_elements({case_dir, "/interframe/elements.hex"});
    load_packets("interframe");
    lane_multiplier = 1;
    lane_rotation = 0;
    ring_read(0, DETECT_DROPS, drops[0]);
    ring_read(0, PACKETS, reported[0]);
    first = packet_first.size();

    ring_write(0, WINDOW, 16'd1);
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = case_start_at(3);
    $display("bench: interframe case starts at instant %0d", case_start);
    wait_sample(case_start + case_length);
    wait_reports(first, 20.0);

    // Clear the request, which closes the window at once unless a collection is open
    ring_write(0, WINDOW, 16'd0);
    wait_ns(2000.0);
    ring_read(0, WINDOW, value);
    ring_read(0, DETECT_DROPS, drops[1]);
    ring_read(0, PACKETS, reported[1]);
    $display("bench: interframe: WINDOW %04h, DETECT_DROPS %0d to %0d, PACKETS %0d to %0d", value, drops[0], drops[1],
             reported[0], reported[1]);

    check_reports_in_order("interframe", first);
    if (value[1])
      fail($sformatf("interframe: WINDOW reads %04h 2 us after the request was cleared, so a collection is open",
                     value));
    if (drops[1] != drops[0])
      fail($sformatf("interframe: DETECT_DROPS went from %0d to %0d", drops[0], drops[1]));
    if (reported[1] != reported[0] + 16'(expected_packets))
      fail($sformatf("interframe: PACKETS went from %0d to %0d, expected %0d more", reported[0], reported[1],
                     expected_packets));
  endtask

  // Packets that end in one channel sample: slot 0 holds channels 37, 38 and 39, slots 1 to 3 the pairs
  // 37 and 38, 37 and 39, 38 and 39. PRE_THRESH 500 keeps any detection in the silence after a packet
  // out of the case. Each slot's reports must leave lower channel first.
  task automatic tied_ends_pass();
    int first;
    logic [15:0] drops [2];
    logic [15:0] reported [2];

    load_elements({case_dir, "/tied_ends/elements.hex"});
    load_packets("tied_ends");
    lane_multiplier = 1;
    lane_rotation = 0;
    data_source = SOURCE_ZERO;
    for (int k = 0; k < LANES; k++)
      ring_write(k + 1, PRE_THRESH, 16'd500);
    ring_read(0, DETECT_DROPS, drops[0]);
    ring_read(0, PACKETS, reported[0]);
    first = packet_first.size();

    ring_write(0, WINDOW, 16'd1);
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = case_start_at(3);
    $display("bench: tied-end case starts at instant %0d", case_start);
    wait_sample(case_start + case_length);
    wait_reports(first, 20.0);
    ring_read(0, DETECT_DROPS, drops[1]);
    ring_read(0, PACKETS, reported[1]);
    $display("bench: tied-end: DETECT_DROPS %0d to %0d, PACKETS %0d to %0d", drops[0], drops[1], reported[0], reported[1]);

    check_reports_in_order("tied-end", first);
    if (drops[1] != drops[0])
      fail($sformatf("tied-end: DETECT_DROPS went from %0d to %0d", drops[0], drops[1]));
    if (reported[1] != reported[0] + 16'(expected_packets))
      fail($sformatf("tied-end: PACKETS went from %0d to %0d, expected %0d more", reported[0], reported[1],
                     expected_packets));
    ring_write(0, WINDOW, 16'd0);
  endtask


  always @(posedge core_clk)
    if (packet_count.size() != last_report_seen) begin
      last_report_seen = packet_count.size();
      last_report_time = $realtime;
    end

  // Time at which the design's cycle count holds a value. The count starts at 0 once two
  // synchronizer stages have released the core reset (Peacock-BAE plan, Resets).
  function automatic real cycle_time(input longint cycle);
    longint first_edge;
    first_edge = longint'($floor(core_release_time / core_period + 0.5)) + 1;
    return (real'(first_edge + 1 + cycle) - 0.5) * core_period;
  endfunction

  // Print one record line per lane for the round just checked. The release sample comes from the
  // lane's last aligned record and the round's log, which tie cycle counts to instants. The
  // buffer's fill is seen at no port or register, so the bench's own estimate stands for it, the
  // largest at the release and at every logged sample.
  task automatic realign_report(input int round, input logic [7:0] restarted, input int since);
    logic [15:0] underflows [LANES];
    longint start_cycle;
    longint release_cycle;
    longint release_sample;
    longint offset;
    int fill;
    int most;
    real release_time;

    ring_read_slices(OVERFLOWS, overflow_counts);
    ring_read_slices(UNDERFLOWS, underflows);
    start_cycle = longint'(last_log[0][31:0]);
    for (int k = 0; k < LANES; k++) begin
      release_cycle = -1;
      for (int i = status_records.size() - 1; i >= (restarted[k] ? since : 0) && release_cycle < 0; i--)
        if (int'(status_records[i][59:57]) == k && status_records[i][56:55] == 2'd2)
          release_cycle = longint'(status_records[i][31:0]);

      // Take the lane's release only when it falls on an element slot of the log
      release_sample = -1;
      release_time = $realtime;
      most = 0;
      if (release_cycle >= 0) begin
        offset = release_cycle - start_cycle;
        release_time = cycle_time(release_cycle);
        if (offset % 8 == 0)
          release_sample = log_sample_start + offset / 8;
      end
      if (restarted[k] && release_sample >= 0)
        most = fill_at(k, release_time, release_sample);
      for (int i = 0; i < 1024; i++) begin
        fill = fill_at(k, cycle_time(start_cycle + 8 * i), log_sample_start + i);
        if (fill > most)
          most = fill;
      end
      $display("REALIGN seed %0d round %0d lane %0d restarted %0d skew_ns %0.2f drift_ns %0.2f release_sample %0d max_fill %0d overflow %0d underflow %0d",
               seed, round, k, restarted[k], real'(lane_delay[k]) * bit_period, drift(k, release_time), release_sample, most,
               overflow_counts[k], underflows[k]);
    end

    // Fail on either count once every line of the round is out
    for (int k = 0; k < LANES; k++) begin
      if (overflow_counts[k] != 16'd0)
        fail($sformatf("realign round %0d lane %0d OVERFLOWS %0d", round, k, overflow_counts[k]));
      if (underflows[k] != 16'd0)
        fail($sformatf("realign round %0d lane %0d UNDERFLOWS %0d", round, k, underflows[k]));
    end
  endtask

  // Restart lanes with new skews and check alignment, overflows and a log
  task automatic realign_round(input int round, input logic [7:0] lanes, input real skew_ns [LANES]);
    int since;
    since = status_records.size();
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        lane_restart(k, skew_bits(skew_ns[k]));
        $display("bench: lane %0d restarted with skew %0.1f ns", k, skew_ns[k]);
      end
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 8.0);
    capture_and_check(8'd0);
    realign_report(round, lanes, since);
  endtask

  task automatic test_realign();
    real skew [LANES];
    logic [7:0] lanes;
    int late;
    int since;
    logic [7:0] phase_late;
    logic [7:0] phase_early;

    data_source = SOURCE_INDEX;
    for (int k = 0; k < LANES; k++)
      drift_amplitude[k] = 2.5;

    // Reference late: every lane near the late edge at arming
    bring_up(38.0, 40.0);
    capture_and_check(8'd0);
    realign_report(0, 8'hFF, 0);

    // Restarted lanes early, one at the very edge
    for (int round = 0; round < 2; round++) begin
      lanes = 8'(random32()) | (8'd1 << random_range(0, 7));
      for (int k = 0; k < LANES; k++)
        skew[k] = random_real(0.0, 40.0);
      for (int k = 0; k < LANES; k++)
        if (lanes[k] && round == 0) begin
          skew[k] = 0.0;
          break;
        end
      realign_round(1 + round, lanes, skew);
    end

    // Reference early: rearm with every lane near the early edge
    since = status_records.size();
    for (int k = 0; k < LANES; k++)
      skew[k] = random_real(0.0, 2.0);
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(skew[k]));
    wait_ns(1200.0);
    ring_write(0, ALIGN_CTRL, 16'd1);
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 8.0);
    expect_register(0, ALIGN_CTRL, 16'h0100, 16'h0100);
    capture_and_check(8'd0);
    realign_report(3, 8'hFF, since);

    // Restarted lanes late, including the reference
    late = random_range(0, 7);
    for (int round = 0; round < 2; round++) begin
      lanes = (round == 0) ? 8'hFF : (8'd1 << late) | 8'(random32());
      for (int k = 0; k < LANES; k++)
        skew[k] = (round == 0) ? random_real(0.0, 2.0) : random_real(0.0, 40.0);
      skew[late] = 40.0;
      if (round == 0)
        lanes = 8'd1 << late;
      realign_round(4 + round, lanes, skew);
    end

    // Each arming adds RELEASE_DELAY to the first arrival after it, a later write alone moves nothing.
    // The lanes arrive within a few cycles of each other, so the first arrival hardly depends on when the rearm lands.
    // The drift stops here, so that the rearm cases below move the release phase by their steps of RELEASE_DELAY.
    for (int k = 0; k < LANES; k++) begin
      drift_amplitude[k] = 0.0;
      lane_restart(k, skew_bits(random_real(20.0, 22.0)));
    end
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 8.0);
    ring_write(0, RELEASE_DELAY, 16'd80);
    release_after_rearm(phase_late);
    ring_write(0, RELEASE_DELAY, 16'd48);
    wait_ns(1000.0);
    expect_register(0, ALIGN_CTRL, 16'h01FF, 16'h0100 | 16'(phase_late));
    release_after_rearm(phase_early);
    if (((phase_late - phase_early) & 8'hFF) < 8'd22 || ((phase_late - phase_early) & 8'hFF) > 8'd42)
      fail($sformatf("release phase %0d with RELEASE_DELAY 80 and %0d with 48", phase_late, phase_early));
    wait_lanes(8'hFF, 8'hFF, 8.0);
    expect_no_overflows();
    expect_underflows("rearms at RELEASE_DELAY 80 and 48", 8'd0);

    stall_one_lane();
    rearm_at_offsets();

    // Rearm to an earlier phase with one lane far behind
    rearm_behind(34.0, 0.0, 64, 48);
    rearm_behind(40.0, 5.0, 80, 48);
  endtask

  task automatic release_after_rearm(output logic [7:0] phase);
    logic [15:0] value;
    ring_write(0, ALIGN_CTRL, 16'd1);
    value = 16'd0;
    for (int attempt = 0; attempt < 10 && !value[8]; attempt++) begin
      wait_ns(300.0);
      ring_read(0, ALIGN_CTRL, value);
    end
    if (!value[8])
      fail("no release phase after a rearm");
    phase = value[7:0];
    $display("bench: release phase %0d after a rearm", phase);
  endtask

  // Expect UNDERFLOWS 1 in the given lanes, 0 elsewhere
  task automatic expect_underflows(input string name, input logic [7:0] lanes);
    logic [15:0] values [LANES];
    ring_read_slices(UNDERFLOWS, values);
    for (int k = 0; k < LANES; k++)
      if (values[k] != 16'(lanes[k]))
        fail($sformatf("%s: lane %0d UNDERFLOWS %0d, expected %0d", name, k, values[k], lanes[k]));
  endtask

  // Multiframe position in a log slot for lanes released at a phase. The sample read at a release
  // leaves in the next element slot s after it, which the log shows at phase s + 3.
  function automatic int slot_position(input logic [7:0] slot_phase, input logic [7:0] release_phase);
    logic [7:0] first;
    first = (release_phase & 8'hF8) + 8'd11;
    return int'(8'(slot_phase - first)) / 8;
  endfunction

  // Read the instant of one log slot, -1 while unaligned, and expect it on every lane. Lane 7
  // carries its number in Q, so its pair is never 0 for a sample.
  task automatic log_slot_instant(input int i, output int instant);
    logic [15:0] pair;
    logic [15:0] want;
    pair = log_pair(LANES - 1, i);
    instant = (pair == 16'd0) ? -1 : int'({pair[4:0], pair[15:8]});
    for (int k = 0; k < LANES; k++) begin
      want = (instant < 0) ? 16'd0 : expected_pair(k, longint'(instant));
      if (log_pair(k, i) != want)
        fail($sformatf("log slot %0d: lane %0d shows %04h, lane %0d %04h", i, k, log_pair(k, i), LANES - 1, pair));
    end
  endtask

  // Find where a release phase's schedule ends
  function automatic int schedule_end(input int instant [1024], input longint start, input int from, input logic [7:0] phase);
    int i;
    i = from;
    while (i < 1024 && instant[i] >= 0 && instant[i] % 32 == slot_position(8'(start + 8 * i), phase) &&
           (i == from || instant[i] == (instant[i - 1] + 1) % 8192))
      i++;
    return i;
  endfunction

  // Check a log across the rearms of a group. A rearm that keeps the lanes aligned may skip one
  // sample, and shows nothing when the new phase keeps the old element slot.
  task automatic check_rearm_log(input string names [4], input logic [7:0] phases [4], input logic stays [4], input int cases,
                                 output longint change_cycles [4], output int shifts [4]);
    int instant [1024];
    longint start;
    int from;
    int change;
    int rejoin;
    int step;

    start = longint'(last_log[0][31:0]);
    for (int i = 0; i < 1024; i++)
      log_slot_instant(i, instant[i]);

    from = 0;
    for (int j = 1; j <= cases; j++) begin
      change_cycles[j] = -1;
      shifts[j] = 0;
      if (stays[j] && slot_position(8'(start), phases[j]) == slot_position(8'(start), phases[j - 1]))
        continue;

      // Find the end of the old schedule
      change = schedule_end(instant, start, from, phases[j - 1]);
      if (change < from + 8)
        fail($sformatf("%s: log slot %0d holds instant %0d, off release phase %0d before the rearm", names[j], change,
                       instant[change], phases[j - 1]));
      if (change > 1024 - 64) begin
        fail($sformatf("%s: the lanes never leave release phase %0d in the log", names[j], phases[j - 1]));
        return;
      end
      if (slot_position(8'(start + 8 * change), phases[j]) != 0)
        fail($sformatf("%s: alignment changes in log slot %0d, off the first element slot of release phase %0d", names[j],
                       change, phases[j]));

      // Check the unaligned slots or the skip at the change
      rejoin = change;
      if (!stays[j]) begin
        rejoin = change + 32;
        for (int i = change; i < rejoin; i++)
          if (instant[i] >= 0)
            fail($sformatf("%s: log slot %0d holds instant %0d, expected an unaligned slot", names[j], i, instant[i]));
      end
      if (instant[rejoin] < 0)
        fail($sformatf("%s: log slot %0d unaligned, expected position 0 of release phase %0d", names[j], rejoin, phases[j]));
      step = (instant[rejoin] - instant[change - 1] + 8192) % 8192;
      if (stays[j] && (step < 1 || step > 2))
        fail($sformatf("%s: log slot %0d skips %0d samples at the release", names[j], change, step - 1));

      change_cycles[j] = start + 8 * change;
      shifts[j] = step - (rejoin - change + 1);
      if (shifts[j] >= 4096)
        shifts[j] -= 8192;
      from = rejoin;
    end

    // Check the last schedule to the end
    change = schedule_end(instant, start, from, phases[cases]);
    if (change < 1024)
      fail($sformatf("%s: log slot %0d holds instant %0d, off release phase %0d", names[cases], change, instant[change],
                     phases[cases]));
  endtask

  // Check one rearm's status records: none, or lost at the change and aligned 256 cycles on
  task automatic check_rearm_records(input string name, input int since, input int limit, input logic stays,
                                     input longint lost_cycle);
    logic lost;
    logic joined;
    logic [63:0] record;
    for (int k = 0; k < LANES; k++) begin
      lost = 1'b0;
      joined = 1'b0;
      for (int i = since; i < limit; i++) begin
        record = status_records[i];
        if (int'(record[59:57]) != k)
          continue;
        if (!stays && !lost && record[56:55] == 2'd3 && record[31:0] == 32'(lost_cycle))
          lost = 1'b1;
        else if (!stays && lost && !joined && record[56:55] == 2'd2 && record[31:0] == 32'(lost_cycle + 256))
          joined = 1'b1;
        else
          fail($sformatf("%s: lane %0d status record %016h out of place", name, k, record));
      end
      if (!stays && !joined)
        fail($sformatf("%s: lane %0d has no records of leaving alignment at cycle %0d and joining 256 cycles later", name, k,
                       lost_cycle));
    end
  endtask

  // Pick a RELEASE_DELAY step for an offset and head. The lanes read position 0 at the release
  // phase, so a step of k - 8 leaves position 0 at the head at offset k, and a step of k leaves
  // position 1 there.
  function automatic int rearm_step(input int offset, input logic start_head, input int delay);
    int steps [4];
    int choices;
    int step;
    steps = '{-16, -8, 8, 16};
    choices = 4;
    if (start_head) begin
      steps[0] = (offset == 0) ? 0 : offset - 8;
      choices = 1;
    end else if (offset != 0) begin
      steps[0] = offset - 16;
      steps[1] = offset;
      steps[2] = offset + 8;
      choices = 3;
    end

    // Stay nearest the middle of the range. A multiframe start at the head needs a step back, so
    // from low in the range a step of 16 goes first.
    step = 1000;
    for (int i = 0; i < choices; i++)
      if (delay + steps[i] >= 48 && delay + steps[i] <= 80 &&
          (step == 1000 || (delay + steps[i] - 64) * (delay + steps[i] - 64) < (delay + step - 64) * (delay + step - 64)))
        step = steps[i];
    if (step == 1000)
      step = (delay < 64) ? 16 : -16;
    return step;
  endfunction

  // Rearm up to three times in one log and judge each case by the offset and head reached
  task automatic rearm_group(input int offsets [3], input logic heads [3], input int cases, inout int delay,
                             inout logic [7:0] phase, inout logic [15:0] covered);
    logic [7:0] phases [4];
    logic stays [4];
    string names [4];
    int since [5];
    longint change_cycles [4];
    int shifts [4];
    int moves [4];
    int count;
    int step;
    int reached;
    int head;
    logic [7:0] moved;
    logic [15:0] value;
    string outcome;

    count = logs_done + 1;
    phases[0] = phase;
    for (int j = 1; j <= cases; j++) begin
      since[j] = status_records.size();
      step = rearm_step(offsets[j - 1], heads[j - 1], delay);
      delay += step;
      ring_write(0, RELEASE_DELAY, 16'(delay));
      if (j == 1)
        trigger_log();
      release_after_rearm(phases[j]);

      // Take the offset and head from the move
      moved = phases[j] - phases[j - 1];
      moves[j] = int'($signed(moved));
      reached = int'(moved) % 8;
      head = ((int'(moved) + 7) / 8) % 32;
      stays[j] = (head == 0) && (reached != 1);
      covered[2 * reached + int'(head == 0)] = 1'b1;
      names[j] = $sformatf("rearm from release phase %0d to %0d (offset %0d, head at position %0d)", phases[j - 1], phases[j],
                           reached, head);
      $display("bench: %s", names[j]);

      // Count in lane 0 after the next release. Every lane behaves alike, and all are read at the end.
      wait_ns(450.0);
      ring_read(1, UNDERFLOWS, value);
      if (value != 16'd0)
        fail($sformatf("%s: lane 0 UNDERFLOWS %0d, expected 0", names[j], value));
    end
    phase = phases[cases];
    wait_lanes(8'hFF, 8'hFF, 2.0);
    expect_underflows(names[cases], 8'd0);

    wait_log(count, 20.0);
    since[cases + 1] = status_records.size();
    check_rearm_log(names, phases, stays, cases, change_cycles, shifts);
    for (int j = 1; j <= cases; j++) begin
      check_rearm_records(names[j], since[j], since[j + 1], stays[j], change_cycles[j]);

      // Check that a join took the newest multiframe start
      if (8 * shifts[j] + moves[j] > 7 || 8 * shifts[j] + moves[j] < -7)
        fail($sformatf("%s: lanes moved %0d samples for a move of %0d cycles", names[j], shifts[j], moves[j]));
      outcome = stays[j] ? "read and stays aligned" : "unaligned and joins at the next release";
      $display("bench: %s: %s, %0d samples moved", names[j], outcome, shifts[j]);
    end
  endtask

  // Rearm at every offset from the element slots. Each seed parity takes one head per offset, so
  // that both realign runs rearm one cycle after a slot.
  task automatic rearm_at_offsets();
    logic [15:0] value;
    logic [15:0] covered;
    logic [15:0] wanted;
    logic [7:0] phase;
    int delay;
    int offsets [3];
    logic heads [3];
    int cases;

    ring_read(0, RELEASE_DELAY, value);
    delay = int'(value);
    ring_read(0, ALIGN_CTRL, value);
    if (!value[8])
      fail("no release phase before the rearm cases");
    phase = value[7:0];

    // Choose this seed's cases
    wanted = 16'd0;
    for (int offset = 0; offset < 8; offset++)
      wanted[2 * offset + (offset + int'(seed)) % 2] = 1'b1;

    // Run them three to a log, again where a case was missed
    covered = 16'd0;
    for (int attempt = 0; attempt < 6 && (wanted & ~covered) != 16'd0; attempt++) begin
      cases = 0;
      for (int i = 0; i < 16 && cases < 3; i++)
        if (wanted[i] && !covered[i]) begin
          offsets[cases] = i / 2;
          heads[cases] = i % 2;
          cases++;
        end
      rearm_group(offsets, heads, cases, delay, phase, covered);
    end
    for (int i = 0; i < 16; i++)
      if (wanted[i] && !covered[i])
        fail($sformatf("rearm at offset %0d with head %0d not reached", i / 2, i % 2));
    expect_no_overflows();
    $display("bench: rearm cases passed at every offset");
  endtask

  // Align every link at one RELEASE_DELAY with one lane far behind the other seven, then rearm at a
  // smaller delay, which moves the release phase earlier. A lane may leave alignment at the first
  // release of the new phase but must join at the next, the late lane as well. The late lane's
  // drift is a triangle of the given peak-to-peak size over 12 us. It runs through its whole range
  // while the links align and peaks, with the lane furthest behind, at the rearm.
  task automatic rearm_behind(input real late_ns, input real drift_ns, input int from_delay, input int to_delay);
    int late;
    int since;
    longint first;
    real peak;
    string name;
    logic [7:0] phase;
    logic [15:0] value;
    logic [15:0] counts [LANES];

    late = random_range(0, 7);
    name = $sformatf("lane %0d %0.1f ns behind with %0.1f ns of drift, rearm from RELEASE_DELAY %0d to %0d", late, late_ns,
                     drift_ns, from_delay, to_delay);
    $display("bench: %s", name);

    // Arm at the first delay while every link is down, so that the seven lanes on time set the phase
    for (int k = 0; k < LANES; k++)
      lane_stop(k);
    wait_lanes(8'h00, 8'h00, 2.0);
    ring_write(0, RELEASE_DELAY, 16'(from_delay));
    ring_write(0, ALIGN_CTRL, 16'd1);
    first = 0;
    for (int k = 0; k < LANES; k++) begin
      drift_amplitude[k] = 0.0;
      lane_restart(k, skew_bits((k == late) ? late_ns : 0.0));
      if (ilas_start[k] > first)
        first = ilas_start[k];
    end

    // Start every alignment multiframe on one symbol, so that the late lane cannot enter DATA a
    // multiframe ahead of the others and set the phase
    for (int k = 0; k < LANES; k++)
      ilas_start[k] = first;
    peak = $realtime + 10000.0;
    drift_amplitude[late] = drift_ns / 2.0;
    drift_period[late] = 12000.0;
    drift_offset[late] = 0.5 - peak / 12000.0;
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 8.0);
    ring_read(0, ALIGN_CTRL, value);
    $display("bench: all lanes aligned at release phase %0d with RELEASE_DELAY %0d", value[7:0], from_delay);
    clear_counters();

    // Rearm at the second delay just ahead of the drift's peak and wait past the next release
    if ($realtime < peak - 1000.0)
      wait_ns(peak - 1000.0 - $realtime);
    since = status_records.size();
    ring_write(0, RELEASE_DELAY, 16'(to_delay));
    release_after_rearm(phase);
    $display("bench: lane %0d %0.1f ns behind at the rearm", late, late_ns + drift(late, $realtime));
    wait_ns(3.0 * 256.0 * core_period);
    expect_rejoin(name, since);
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'hFFFF);
    ring_read_slices(OVERFLOWS, counts);
    for (int k = 0; k < LANES; k++)
      if (counts[k] != 16'd0)
        fail($sformatf("%s: lane %0d OVERFLOWS %0d", name, k, counts[k]));
    ring_read_slices(UNDERFLOWS, counts);
    for (int k = 0; k < LANES; k++)
      if (counts[k] != 16'd0)
        fail($sformatf("%s: lane %0d UNDERFLOWS %0d", name, k, counts[k]));
    $display("bench: %s: every lane aligned at the next release", name);
  endtask

  // Each lane stays aligned, or leaves alignment at one release and joins 256 cycles later
  task automatic expect_rejoin(input string name, input int since);
    longint lost;
    logic joined;
    logic [63:0] record;
    for (int k = 0; k < LANES; k++) begin
      lost = -1;
      joined = 1'b0;
      for (int i = since; i < status_records.size(); i++) begin
        record = status_records[i];
        if (int'(record[59:57]) != k)
          continue;
        if (lost < 0 && record[56:55] == 2'd3)
          lost = longint'(record[31:0]);
        else if (lost >= 0 && !joined && record[56:55] == 2'd2 && record[31:0] == 32'(lost + 256))
          joined = 1'b1;
        else
          fail($sformatf("%s: lane %0d status record %016h out of place", name, k, record));
      end
      if (lost >= 0 && !joined)
        fail($sformatf("%s: lane %0d left alignment at cycle %0d and did not join at the next release", name, k, lost));
    end
  endtask

  // Stall one lane's word clock with its link up. Its edges hold for 29 periods, which empties the
  // buffer, and 70 words at 0.6 of the period then put them back where they were. The high phase
  // stays half a period, so a shorter period would merge edges. The first log of the rearm cases
  // must then show this lane on the same samples as the others.
  task automatic stall_one_lane();
    int lane;
    int since;

    lane = random_range(0, 7);
    since = status_records.size();
    @(posedge rx_clk[lane]);
    set_clock_scale(lane, 29.0);
    @(posedge rx_clk[lane]);
    set_clock_scale(lane, 0.6);
    repeat (70) @(posedge rx_clk[lane]);
    set_clock_scale(lane, 1.0);
    $display("bench: lane %0d word clock stalled and caught up", lane);

    // Check one underflow and a join without a link change
    wait_ns(300.0);
    wait_lanes(8'hFF, 8'hFF, 4.0);
    expect_underflows($sformatf("lane %0d stalled", lane), 8'd1 << lane);
    if (has_event(lane, 0, since) || !has_event(lane, 3, since) || !has_event(lane, 2, since))
      fail($sformatf("lane %0d stalled: expected alignment lost and regained with the link up", lane));
    expect_quiet_lanes(~(8'd1 << lane), since);
    ring_write(lane + 1, CLEAR, 16'd1);
    $display("bench: lane %0d counted one underflow and realigned", lane);
  endtask

  task automatic test_ring();
    logic returned;
    logic accepted [2];
    logic [15:0] value;
    logic [15:0] slice_values [LANES];

    bring_up(0.0, 40.0);

    // Identification and defaults at both levels
    expect_register(0, TOP_ID, 16'hFFFF, 16'hBAE1);
    expect_register(0, WINDOW, 16'hFFFF, 16'h0000);
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd64);
    expect_register(0, ALIGN_CTRL, 16'h0100, 16'h0100);
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'hFFFF);
    expect_register(0, LOG_CTRL, 16'h0003, 16'h0000);
    expect_register(0, LOG_STATUS, 16'hFFFF, 16'h0000);
    expect_register(0, DL_SELECT, 16'h1FFF, 16'h0000);
    expect_register(0, 8'h7E, 16'hFFFF, 16'h0000);
    ring_read_slices(SLICE_ID, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k] != 16'h5A1C)
        fail($sformatf("slice %0d ID %04h", k, slice_values[k]));
    ring_read_slices(LINK, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k][3:0] != 4'b1110)
        fail($sformatf("slice %0d LINK %04h", k, slice_values[k]));
    ring_read_slices(LINK_CHANGES, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k] != 16'd1)
        fail($sformatf("slice %0d LINK_CHANGES %0d after one link start", k, slice_values[k]));
    for (int k = 0; k < LANES; k++) begin
      expect_register(k + 1, NCO_INC37, 16'h03FF, 16'd712);
      expect_register(k + 1, NCO_INC37 + 8'd1, 16'h03FF, 16'd904);
      expect_register(k + 1, NCO_INC37 + 8'd2, 16'h03FF, 16'd312);
      expect_register(k + 1, AA_THRESH, 16'h003F, 16'd24);
      expect_register(k + 1, PRE_THRESH, 16'h3FFF, 16'd64);
      expect_register(k + 1, 8'h7E, 16'hFFFF, 16'h0000);
    end

    // Writes and reads of both levels
    ring_write(0, RELEASE_DELAY, 16'd70);
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd70);
    ring_write(0, RELEASE_DELAY, 16'd20);
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd48);
    ring_write(0, RELEASE_DELAY, 16'd200);
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd80);
    ring_write(0, RELEASE_DELAY, 16'd64);
    ring_write(0, LOG_DELAY, 16'd37);
    expect_register(0, LOG_DELAY, 16'h00FF, 16'd37);
    ring_write(0, DL_SELECT, 16'h1ABC);
    expect_register(0, DL_SELECT, 16'h1FFF, 16'h1ABC);
    ring_write(0, LOG_CTRL, 16'd2);
    expect_register(0, LOG_CTRL, 16'h0002, 16'h0002);
    ring_write(0, LOG_CTRL, 16'd0);
    ring_write(0, TOP_ID, 16'h1234);
    expect_register(0, TOP_ID, 16'hFFFF, 16'hBAE1);
    ring_write(0, LANE_STATUS, 16'h0000);
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < LANES; k++) begin
      ring_write(k + 1, NCO_INC37 + 8'(k % 3), 16'(100 + 37 * k));
      ring_write(k + 1, AA_THRESH, 16'(k + 40));
      ring_write(k + 1, PRE_THRESH, 16'h3F00 + 16'(k));
      ring_write(k + 1, SLICE_ID, 16'h0000);
    end
    for (int k = 0; k < LANES; k++) begin
      expect_register(k + 1, NCO_INC37 + 8'(k % 3), 16'h03FF, 16'(100 + 37 * k));
      expect_register(k + 1, AA_THRESH, 16'h003F, 16'(k + 40));
      expect_register(k + 1, PRE_THRESH, 16'h3FFF, 16'h3F00 + 16'(k));
      expect_register(k + 1, SLICE_ID, 16'hFFFF, 16'h5A1C);
    end

    // Window register and its applied bit
    ring_write(0, WINDOW, 16'd1);
    wait_ns(800.0);
    expect_register(0, WINDOW, 16'h0003, 16'h0003);
    ring_write(0, WINDOW, 16'd0);
    wait_ns(800.0);
    expect_register(0, WINDOW, 16'h0003, 16'h0000);

    // Back-to-back requests to one node: the second is refused
    for (int hop = 0; hop < 9; hop += 4) begin
      ring_send(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'd5);
      ring_send(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'd9);
      ring_idle(1);
      ring_collect(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'd5, returned, accepted[0], value);
      ring_collect(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'd9, returned, accepted[1], value);
      if (!accepted[0] || accepted[1])
        fail($sformatf("back-to-back writes to hop %0d: accepted %0d and %0d", hop, accepted[0], accepted[1]));
      ring_idle(8);
      expect_register(hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'h003F, 16'd5);
    end

    // Requests to one node 5 to 7 cycles apart: the second may be refused but never lost, and
    // requests 8 cycles apart are always taken, also while the last acknowledge is still falling
    for (int hop = 0; hop < 9; hop += 6) begin
      for (int spacing = 5; spacing <= 8; spacing++) begin
        ring_send(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing));
        ring_idle(spacing - 4);
        ring_send(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing + 16));
        ring_idle(4);
        ring_send(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing + 32));
        ring_idle(1);
        ring_collect(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing), returned, accepted[0], value);
        ring_collect(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing + 16), returned, accepted[1], value);
        if (!accepted[0] || (spacing == 8 && !accepted[1]))
          fail($sformatf("writes to hop %0d %0d cycles apart: accepted %0d and %0d", hop, spacing, accepted[0], accepted[1]));
        ring_collect(OP_WRITE, hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'(spacing + 32), returned, accepted[0], value);
        if (!accepted[0])
          fail($sformatf("write to hop %0d 8 cycles after the last request refused", hop));
        ring_idle(8);
        expect_register(hop, (hop == 0) ? LOG_DELAY : AA_THRESH, 16'h003F, 16'(spacing + 32));
      end
    end

    // Back-to-back read requests to one node
    ring_send(OP_REQUEST, 3, SLICE_ID, 16'd0);
    ring_send(OP_REQUEST, 3, LINK, 16'd0);
    ring_idle(1);
    ring_collect(OP_REQUEST, 3, SLICE_ID, 16'd0, returned, accepted[0], value);
    ring_collect(OP_REQUEST, 3, LINK, 16'd0, returned, accepted[1], value);
    if (!accepted[0] || accepted[1])
      fail($sformatf("back-to-back read requests: accepted %0d and %0d", accepted[0], accepted[1]));
    ring_idle(8);
    ring_transfer(OP_FETCH, 3, SLICE_ID, 16'd0, returned, accepted[0], value);
    if (!accepted[0] || value != 16'h5A1C)
      fail($sformatf("fetch after refused request: accepted %0d value %04h", accepted[0], value));
    ring_transfer(OP_FETCH, 3, SLICE_ID, 16'd0, returned, accepted[0], value);
    if (accepted[0])
      fail("second fetch of one read returned new data");

    // Requests to different nodes back to back are all taken
    for (int k = 0; k < LANES; k++)
      ring_send(OP_WRITE, k + 1, AA_THRESH, 16'(k + 20));
    ring_idle(1);
    for (int k = 0; k < LANES; k++) begin
      ring_collect(OP_WRITE, k + 1, AA_THRESH, 16'(k + 20), returned, accepted[0], value);
      if (!accepted[0])
        fail($sformatf("write to hop %0d refused behind writes to other nodes", k + 1));
    end
    ring_read_slices(AA_THRESH, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k][5:0] != 6'(k + 20))
        fail($sformatf("slice %0d AA_THRESH %0d", k, slice_values[k]));

    // Frames of no operation pass every node
    ring_transfer(OP_NONE, 5, 8'h00, 16'hA5A5, returned, accepted[0], value);
    if (value != 16'hA5A5)
      fail("frame of no operation changed");

    // Counters: clear, restart one lane, count
    clear_counters();
    ring_read_slices(LINK_CHANGES, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k] != 16'd0)
        fail($sformatf("slice %0d LINK_CHANGES %0d after CLEAR", k, slice_values[k]));
    ring_read_slices(CODE_ERRORS, slice_values);
    for (int k = 0; k < LANES; k++)
      if (slice_values[k] != 16'd0)
        fail($sformatf("slice %0d CODE_ERRORS %0d on a clean link", k, slice_values[k]));
    lane_restart(2, skew_bits(random_real(0.0, 40.0)));
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    expect_register(3, LINK_CHANGES, 16'hFFFF, 16'd2);
    expect_register(4, LINK_CHANGES, 16'hFFFF, 16'd0);
    expect_no_overflows();
    ring_read(0, LANE_EVENTS, value);
    if (value != 16'(report_events))
      fail($sformatf("LANE_EVENTS %0d, records counted %0d", value, report_events));
    expect_register(0, PACKETS, 16'hFFFF, 16'd0);
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'd0);

    // A write during core reset is refused and leaves the default
    ring_write(0, RELEASE_DELAY, 16'd72);
    ring_write(1, AA_THRESH, 16'd33);
    core_rst_n = 1'b0;
    ring_idle(3);
    ring_transfer(OP_WRITE, 0, RELEASE_DELAY, 16'd50, returned, accepted[0], value);
    if (accepted[0])
      fail("top write accepted during core reset");
    ring_transfer(OP_WRITE, 1, AA_THRESH, 16'd50, returned, accepted[0], value);
    if (accepted[0])
      fail("slice write accepted during core reset");
    ring_transfer(OP_REQUEST, 2, SLICE_ID, 16'd0, returned, accepted[0], value);
    if (accepted[0])
      fail("slice read request accepted during core reset");
    wait_ns(120.0);
    core_rst_n = 1'b1;
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd64);
    expect_register(1, AA_THRESH, 16'h003F, 16'd24);
    wait_lanes(8'hFF, 8'hFF, 6.0);

    // Read fetches cut by a core reset at the top's node and at slice 0's
    fetch_across_core_reset(0);
    fetch_across_core_reset(1);
  endtask

  // Take a read request of ID, send its fetch 8 ring cycles later, and assert the core reset for
  // 120 ns from half a ring cycle before each byte of the fetch reaches the node. The fetch must
  // come back refused, or accepted with the whole ID. Byte b of a frame that enters in the cycle
  // after edge D reaches hop h at edge D + h + b + 1.
  task automatic fetch_across_core_reset(input int hop);
    logic returned;
    logic accepted;
    logic [15:0] value;
    logic [15:0] id;
    logic [7:0] address;

    address = (hop == 0) ? TOP_ID : SLICE_ID;
    id = (hop == 0) ? 16'hBAE1 : 16'h5A1C;
    for (int b = 0; b < 4; b++) begin
      ring_send(OP_REQUEST, hop, address, 16'd0);
      ring_idle(4);
      fork
        begin
          ring_send(OP_FETCH, hop, address, 16'd0);
          ring_idle(1);
        end
        begin
          @(posedge ring_clk);
          repeat (hop + b) @(posedge ring_clk);
          #(ring_period / 2.0);
          core_rst_n = 1'b0;
          wait_ns(120.0);
          core_rst_n = 1'b1;
        end
      join
      ring_collect(OP_REQUEST, hop, address, 16'd0, returned, accepted, value);
      if (!accepted)
        fail($sformatf("read request of ID to hop %0d refused ahead of the fetch", hop));
      ring_collect(OP_FETCH, hop, address, 16'd0, returned, accepted, value);
      $display("bench: fetch from hop %0d with a core reset before byte %0d: accepted %0d, data %04h", hop, b, accepted, value);
      if (accepted && value != id)
        fail($sformatf("fetch from hop %0d with a core reset half a ring cycle before byte %0d: accepted with %04h, ID is %04h",
                       hop, b, value, id));

      // Let the core side leave reset before the next request
      wait_ns(100.0);
      ring_idle(4);
    end
    wait_lanes(8'hFF, 8'hFF, 6.0);
  endtask

  // Resets in one cycle of a write handshake
  task automatic reset_in_handshake(input int which, input int hop, input int cycle);
    logic [15:0] value;
    logic [7:0] address;
    logic [15:0] previous;
    address = (hop == 0) ? LOG_DELAY : AA_THRESH;
    previous = 16'(7 + cycle);
    ring_write(hop, address, previous);
    ring_idle(8);
    ring_allow_loss = 1'b1;
    fork
      begin
        ring_send(OP_WRITE, hop, address, 16'(20 + cycle));
        ring_idle(1);
      end
      begin
        repeat (cycle + 1) @(posedge ring_clk);
        #(random_real(0.5, 19.0));
        if (which == 0)
          core_rst_n = 1'b0;
        else
          ring_rst_n = 1'b0;
        wait_ns(120.0);
        if (which == 0)
          core_rst_n = 1'b1;
        else
          ring_rst_n = 1'b1;
      end
    join
    wait_ns(200.0);
    ring_returns.delete();
    ring_idle(2);
    ring_read(hop, address, value);
    ring_allow_loss = 1'b0;
    if (which == 0) begin
      if (value[5:0] != ((hop == 0) ? 6'd0 : 6'd24))
        fail($sformatf("after core reset in handshake cycle %0d hop %0d register reads %04h", cycle, hop, value));
    end else if (value[5:0] != 6'(previous) && value[5:0] != 6'(20 + cycle)) begin
      fail($sformatf("after ring reset in handshake cycle %0d hop %0d register reads %04h", cycle, hop, value));
    end
    ring_write(hop, address, 16'd11);
    expect_register(hop, address, 16'h003F, 16'd11);
  endtask

  // A ring reset alone at its minimum length. The master may send again four cycles after the
  // release, and the first frames then, to the top and to the last slice, must both be taken.
  task automatic ring_access_after_reset();
    logic returned;
    logic accepted [2];
    logic [15:0] value;

    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ns(120.0);
    ring_rst_n = 1'b1;
    ring_idle(3);
    ring_send(OP_WRITE, 0, LOG_DELAY, 16'd21);
    ring_send(OP_WRITE, 8, AA_THRESH, 16'd22);
    ring_idle(1);
    ring_collect(OP_WRITE, 0, LOG_DELAY, 16'd21, returned, accepted[0], value);
    ring_collect(OP_WRITE, 8, AA_THRESH, 16'd22, returned, accepted[1], value);
    if (!accepted[0] || !accepted[1])
      fail($sformatf("first writes after a ring reset: accepted %0d at the top and %0d at slice 7", accepted[0], accepted[1]));
    ring_idle(8);
    expect_register(0, LOG_DELAY, 16'h00FF, 16'd21);
    expect_register(8, AA_THRESH, 16'h003F, 16'd22);
    $display("bench: first frames after a ring reset taken");
  endtask

  // A core reset alone at its minimum length, asserted in the given core cycle after an edge of
  // lane 0's word clock, so that it meets the buffers' transfers in every stage. Writes to the top
  // and to slice 2 follow, 8 cycles apart at each node, from the first ring cycle after the
  // release: each is refused or taken, none is lost, and once one node takes a write it takes
  // all that follow.
  task automatic core_reset_in_transfer(input int cycle);
    logic [31:0] frame;
    logic returned;
    logic accepted;
    logic [15:0] value;
    logic taken [2];
    logic [15:0] last [2];
    int hop;
    int first;
    logic [7:0] address;

    @(posedge rx_clk[0]);
    repeat (cycle) @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    wait_ns(120.0);
    core_rst_n = 1'b1;

    // Drive byte 0 of the first frame at once, so that the ring input takes it at the next edge
    for (int f = 0; f < 8; f++) begin
      hop = (f % 2 == 0) ? 0 : 3;
      address = (f % 2 == 0) ? LOG_DELAY : AA_THRESH;
      frame = {OP_WRITE, 1'b0, 5'(hop), address, 16'(40 + f)};
      for (int i = 0; i < 4; i++) begin
        if (f > 0 || i > 0) begin
          @(posedge ring_clk);
          #(1.0);
        end
        ring_in_valid = 1'b1;
        ring_in_data = frame[31 - 8 * i -: 8];
      end
    end
    ring_idle(1);

    taken = '{1'b0, 1'b0};
    last = '{16'd0, 16'd24};
    first = -1;
    for (int f = 0; f < 8; f++) begin
      hop = (f % 2 == 0) ? 0 : 3;
      address = (f % 2 == 0) ? LOG_DELAY : AA_THRESH;
      ring_collect(OP_WRITE, hop, address, 16'(40 + f), returned, accepted, value);
      if (taken[f % 2] && !accepted)
        fail($sformatf("core reset in transfer cycle %0d: write %0d to hop %0d refused after an earlier one was taken", cycle, f, hop));
      if (accepted) begin
        if (first < 0)
          first = f;
        taken[f % 2] = 1'b1;
        last[f % 2] = 16'(40 + f);
      end
    end
    if (!taken[0] || !taken[1])
      fail($sformatf("core reset in transfer cycle %0d: no write taken within 32 ring cycles of the release", cycle));
    ring_idle(8);
    expect_register(0, LOG_DELAY, 16'h00FF, last[0]);
    expect_register(3, AA_THRESH, 16'h003F, last[1]);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    $display("bench: core reset in transfer cycle %0d passed, first write taken %0d ring cycles after the release", cycle,
             4 * first + 1);
  endtask

  // An rx reset alone, released so that the first word the receiver takes after its two
  // synchronizer stages is the first of exactly four words with a comma at one offset. Data
  // holds no comma, so the lane comes up only if that word counts.
  task automatic rx_access_after_reset(input int lane);
    longint first_word;
    int since;

    since = status_records.size();
    rx_rst_n[lane] = 1'b0;
    wait_ns(60.0);
    lane_short_restart(lane, 7);

    // A comma that starts in one word is found with the next word, which is taken at the third
    // edge after the release
    first_word = (10 * short_commas_at[lane] - longint'(word_offset(lane)) + longint'(lane_delay[lane])) / 20;
    @(posedge rx_clk[lane]);
    while (word_index[lane] < first_word - 2)
      @(posedge rx_clk[lane]);
    if (word_index[lane] != first_word - 2)
      fail($sformatf("lane %0d: no word clock edge before the commas to release its reset at", lane));
    #(0.5);
    rx_rst_n[lane] = 1'b1;
    wait_lanes(8'hFF, 8'hFF, 6.0);
    expect_events(lane, since, 1'b1, 1'b1);
    $display("bench: lane %0d locked on the first words after its rx reset", lane);
  endtask

  // Reset one lane's receiver at its minimum length in a given core cycle after an edge of its
  // word clock, and restart its link
  task automatic reset_lane_in_cycle(input int lane, input int cycle);
    @(posedge rx_clk[lane]);
    repeat (cycle) @(posedge core_clk);
    #(0.1);
    rx_rst_n[lane] = 1'b0;
    lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
    wait_ns(60.0);
    rx_rst_n[lane] = 1'b1;
  endtask

  // Rx resets at their minimum length in each core cycle of three word clock cycles, which hold a
  // whole write pattern of a buffer (two samples in three words), eight lanes at a time inside one
  // log. Every sample sent must match, and neither buffer counter may move.
  task automatic rx_resets_in_transfers();
    int count;
    logic [15:0] values [LANES];

    clear_counters();
    count = logs_done + 1;
    trigger_log();
    wait_ns(300.0);
    for (int round = 0; round < 2; round++) begin
      fork
        reset_lane_in_cycle(0, 8 * round);
        reset_lane_in_cycle(1, 8 * round + 1);
        reset_lane_in_cycle(2, 8 * round + 2);
        reset_lane_in_cycle(3, 8 * round + 3);
        reset_lane_in_cycle(4, 8 * round + 4);
        reset_lane_in_cycle(5, 8 * round + 5);
        reset_lane_in_cycle(6, 8 * round + 6);
        reset_lane_in_cycle(7, 8 * round + 7);
      join
      wait_lanes(8'hFF, 8'hFF, 6.0);
    end
    wait_log(count, 20.0);
    check_log(8'hFF, 1);
    for (int k = 0; k < LANES; k++)
      if (zero_runs[k] != 2 || zero_last[k] >= 1000)
        fail($sformatf("lane %0d: %0d gaps in the log for two rx resets, last zero at %0d", k, zero_runs[k], zero_last[k]));
    ring_read_slices(OVERFLOWS, values);
    for (int k = 0; k < LANES; k++)
      if (values[k] != 16'd0)
        fail($sformatf("slice %0d OVERFLOWS %0d after rx resets in transfers", k, values[k]));
    ring_read_slices(UNDERFLOWS, values);
    for (int k = 0; k < LANES; k++)
      if (values[k] != 16'd0)
        fail($sformatf("slice %0d UNDERFLOWS %0d after rx resets in transfers", k, values[k]));
    $display("bench: rx resets in every cycle of a buffer transfer passed");
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic returned;
    logic accepted;
    int lane;
    int since;
    int count;
    int moved;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);
    ring_write(0, RELEASE_DELAY, 16'd70);
    ring_write(0, LOG_DELAY, 16'd9);
    ring_write(2, AA_THRESH, 16'd30);

    // One rx reset during a log read-out
    lane = random_range(0, 7);
    count = logs_done + 1;
    log_percent = 60;
    trigger_log();
    while (log_fill < 200)
      wait_ns(50.0);
    log_percent = 100;
    since = status_records.size();
    wait_ns(random_real(0.0, 30.0));
    rx_rst_n[lane] = 1'b0;
    lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
    wait_ns(60.0);
    rx_rst_n[lane] = 1'b1;
    moved = int'(log_words_moved);
    wait_core(8);
    if (int'(log_words_moved) == moved)
      fail("log read-out stalled after an rx reset");
    wait_log(count, 20.0);
    check_log(8'd1 << lane, 1);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    expect_events(lane, since, 1'b1, 1'b1);
    expect_quiet_lanes(~(8'd1 << lane), since);
    expect_no_overflows();
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd70);
    $display("bench: rx reset of lane %0d alone passed", lane);

    // One ring reset during ring traffic and a log read-out
    count = logs_done + 1;
    trigger_log();
    while (log_fill < 300)
      wait_ns(50.0);
    ring_allow_loss = 1'b1;
    fork
      begin
        ring_send(OP_REQUEST, 4, SLICE_ID, 16'd0);
        ring_idle(2);
      end
      begin
        repeat (random_range(1, 6)) @(posedge ring_clk);
        #(random_real(0.0, 19.0));
        ring_rst_n = 1'b0;
      end
    join
    wait_ns(120.0);
    @(posedge ring_clk);
    ring_rst_n = 1'b1;
    ring_returns.delete();
    ring_transfer(OP_REQUEST, 0, RELEASE_DELAY, 16'd0, returned, accepted, value);
    if (returned && !accepted)
      ring_idle(8);
    ring_allow_loss = 1'b0;
    ring_returns.delete();
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd70);
    expect_register(0, LOG_DELAY, 16'h003F, 16'd9);
    expect_register(2, AA_THRESH, 16'h003F, 16'd30);
    wait_log(count, 20.0);
    check_log(8'd0, 1);
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'hFFFF);
    $display("bench: ring reset alone passed");
    ring_access_after_reset();

    // One core reset during a log read-out and report traffic
    count = logs_done;
    trigger_log();
    while (log_fill < 400)
      wait_ns(50.0);
    lane_restart(random_range(0, 7), skew_bits(random_real(0.0, 40.0)));
    wait_ns(random_real(0.0, 400.0));
    core_rst_n = 1'b0;
    wait_ns(120.0);
    @(posedge core_clk);
    core_rst_n = 1'b1;
    rpt_percent = 100;
    log_percent = 100;
    wait_core(1);
    if (rpt_valid || log_valid)
      fail("stream valid in the first cycle after core reset");
    if (logs_done != count)
      fail("a log completed across a core reset");
    ring_allow_loss = 1'b0;
    ring_transfer(OP_REQUEST, 0, RELEASE_DELAY, 16'd0, returned, accepted, value);
    ring_idle(8);
    expect_register(0, RELEASE_DELAY, 16'hFFFF, 16'd64);
    expect_register(0, LOG_DELAY, 16'hFFFF, 16'd0);
    expect_register(2, AA_THRESH, 16'h003F, 16'd24);
    expect_register(0, WINDOW, 16'h0003, 16'h0000);

    // Lanes keep their links and align again without a restart
    wait_lanes(8'hFF, 8'hFF, 8.0);
    ring_read_slices(LINK, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k][3:0] != 4'b1110)
        fail($sformatf("slice %0d LINK %04h after core reset", k, value_array[k]));
    capture_and_check(8'd0);
    expect_no_overflows();
    $display("bench: core reset alone passed");

    // Hold the core reset for more than a buffer's worth of samples: the buffers are cleared on
    // both sides while it is low, so no write can meet a full buffer
    wait_ns(random_real(0.0, 300.0));
    core_rst_n = 1'b0;
    wait_ns(600.0);
    core_rst_n = 1'b1;
    wait_lanes(8'hFF, 8'hFF, 8.0);
    expect_no_overflows();
    $display("bench: long core reset leaves no overflow");

    // Core and ring resets in each cycle of a write handshake
    for (int cycle = 0; cycle < 8; cycle++) begin
      reset_in_handshake(0, (cycle % 2 == 0) ? 0 : 5, cycle);
      reset_in_handshake(1, (cycle % 2 == 0) ? 5 : 0, cycle);
    end
    $display("bench: resets in every handshake cycle passed");

    // Core resets in each core cycle of a word clock cycle, each followed by ring writes
    for (int cycle = 0; cycle < 6; cycle++)
      core_reset_in_transfer(cycle);

    // Rx resets: the first words after the release, then every cycle of a buffer transfer
    rx_access_after_reset(random_range(0, 7));
    rx_resets_in_transfers();

    // Every reset together at its minimum length, from a random point
    wait_ns(random_real(0.0, 300.0));
    since = status_records.size();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    fork
      begin
        wait_ns(60.0);
        rx_rst_n = 8'hFF;
      end
      begin
        wait_ns(120.0);
        ring_rst_n = 1'b1;
      end
      begin
        wait_ns(120.0);
        core_rst_n = 1'b1;
      end
    join
    ring_allow_loss = 1'b1;
    ring_transfer(OP_REQUEST, 0, TOP_ID, 16'd0, returned, accepted, value);
    ring_idle(8);
    ring_returns.delete();
    ring_allow_loss = 1'b0;
    wait_core(2);
    if (rpt_valid || log_valid)
      fail("stream valid after every reset");
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(random_real(0.0, 40.0)));
    wait_lanes(8'hFF, 8'hFF, 8.0);
    expect_no_overflows();
    capture_and_check(8'd0);
    $display("bench: all resets together passed");

    // A read result waiting in a holder is lost to either reset, so a later fetch brings nothing new
    for (int which = 0; which < 2; which++) begin
      for (int hop = 0; hop < 2; hop++) begin
        ring_transfer(OP_REQUEST, hop, (hop == 0) ? TOP_ID : SLICE_ID, 16'd0, returned, accepted, value);
        if (!accepted)
          fail($sformatf("read request to hop %0d refused before a reset", hop));
        ring_idle(8);
      end
      if (which == 0)
        ring_rst_n = 1'b0;
      else
        core_rst_n = 1'b0;
      wait_ns(120.0);
      @(posedge ring_clk);
      ring_rst_n = 1'b1;
      core_rst_n = 1'b1;
      ring_idle(4);
      for (int hop = 0; hop < 2; hop++) begin
        ring_transfer(OP_FETCH, hop, (hop == 0) ? TOP_ID : SLICE_ID, 16'd0, returned, accepted, value);
        if (accepted)
          fail($sformatf("hop %0d fetch returned %04h as new after a %s reset", hop, value, (which == 0) ? "ring" : "core"));
      end
    end
    wait_lanes(8'hFF, 8'hFF, 8.0);
    $display("bench: resets empty the read holders");

    // An rx reset alone sends every receiver back to code-group search, and data holds no comma,
    // so every lane stays down until its link restarts
    rx_rst_n = 8'h00;
    wait_ns(60.0);
    rx_rst_n = 8'hFF;
    wait_ns(2000.0);
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'h0000);
    ring_read_slices(LINK, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k][3:0] != 4'b0000)
        fail($sformatf("slice %0d LINK %04h after an rx reset with data still arriving", k, value_array[k]));
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(random_real(0.0, 40.0)));
    wait_lanes(8'hFF, 8'hFF, 8.0);
    $display("bench: rx resets leave the lanes down until their links restart");

    // Link-down records of every lane at once
    rx_resets_link_records();
  endtask

  // Reset every receiver together for 80 ns with the report stream ready, once in each core cycle
  // of an element slot period. A lane's alignment loss reaches the top at its next element slot,
  // so that cycle sets the time that the link-down records have to leave. Every lane must give a
  // link-down record each time, whatever follows it.
  task automatic rx_resets_link_records();
    int since;
    longint first;
    string missing;

    rpt_low = 1'b0;
    rpt_percent = 100;
    first = 0;
    for (int step = 0; step < 8; step++) begin
      // Assert the resets one core cycle later in the slot period than the last time
      @(posedge core_clk);
      if (step == 0)
        first = core_cycles;
      while ((core_cycles - first - longint'(step)) % 8 != 0)
        @(posedge core_clk);
      #(0.1);
      since = status_records.size();
      rx_rst_n = 8'h00;
      wait_ns(80.0);
      rx_rst_n = 8'hFF;
      wait_ns(500.0);
      expect_register(0, LANE_STATUS, 16'hFFFF, 16'h0000);

      // List the lanes without a link-down record
      missing = "";
      for (int k = 0; k < LANES; k++)
        if (!has_event(k, 0, since))
          missing = {missing, $sformatf(" %0d", k)};
      if (missing != "")
        fail($sformatf("rx resets of every lane together, step %0d of 8 through an element slot period: no link-down record for lanes%s",
                       step, missing));
      for (int k = 0; k < LANES; k++)
        lane_restart(k, skew_bits(random_real(0.0, 40.0)));
      wait_lanes(8'hFF, 8'hFF, 8.0);
    end
    $display("bench: rx resets of every lane together gave a link-down record for each, in every cycle of a slot period");
  endtask


  task automatic test_errors();
    longint g;
    int since;
    int lane;
    int injected [4];
    longint injected_at [4];
    int positions [4];
    int count;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);
    clear_counters();

    // Code-error burst drops a lane until the link restarts
    lane = random_range(0, 7);
    since = status_records.size();
    inject_burst(lane, 12, g);
    wait_ns(600.0);
    wait_lanes(~(8'd1 << lane), ~(8'd1 << lane), 4.0);
    expect_register(lane + 1, LINK, 16'h000F, 16'h0000);
    expect_register(lane + 1, CODE_ERRORS, 16'hFFFF, 16'd4);
    expect_register(lane + 1, LINK_CHANGES, 16'hFFFF, 16'd1);
    wait_ns(2000.0);
    expect_register(0, LANE_STATUS, 16'hFFFF, ~(16'h0101 << lane));
    expect_events(lane, since, 1'b1, 1'b0);
    lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    expect_events(lane, since, 1'b1, 1'b1);
    expect_quiet_lanes(~(8'd1 << lane), since);
    expect_register(lane + 1, LINK_CHANGES, 16'hFFFF, 16'd2);
    $display("bench: code-error burst on lane %0d passed", lane);

    // One running-disparity error in each symbol of a word, on every lane
    clear_counters();
    for (int k = 0; k < LANES; k++) begin
      flip_even_at[k] = next_symbol[k] + 300;
      flip_odd_at[k] = next_symbol[k] + 341;
    end
    wait_ns(2000.0);
    ring_read_slices(CODE_ERRORS, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] != 16'd2)
        fail($sformatf("slice %0d CODE_ERRORS %0d after two disparity errors", k, value_array[k]));
    ring_read_slices(LINK_CHANGES, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] != 16'd0)
        fail($sformatf("slice %0d LINK_CHANGES %0d after two single errors", k, value_array[k]));
    expect_register(0, LANE_STATUS, 16'hFFFF, 16'hFFFF);
    $display("bench: disparity errors counted on every lane");

    // An alignment multiframe without its K28.0 leaves every lane in ALIGN, with K28.3 in either symbol of a word
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_restart(k, word_offset(k) + 10 * parity + 20 * random_range(0, 6));
        skip_start[k] = 1'b1;
      end
      wait_ns(2500.0);
      ring_read_slices(LINK, value_array);
      for (int k = 0; k < LANES; k++)
        if (value_array[k][3:0] != 4'b0001)
          fail($sformatf("slice %0d LINK %04h after an alignment multiframe without K28.0", k, value_array[k]));
      expect_register(0, LANE_STATUS, 16'hFFFF, 16'h0000);
    end
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(random_real(0.0, 40.0)));
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    $display("bench: lanes wait for K28.0 before data");

    // Lock every lane on eight commas between neutral symbols after a burst has left the
    // receiver at negative disparity: the disparity is unknown until K28.0, so only the burst counts
    clear_counters();
    for (int k = 0; k < LANES; k++)
      inject_burst(k, 12, g);
    for (int k = 0; k < LANES; k++) begin
      while (next_symbol[k] < burst_at[k] + burst_length[k] + 4)
        wait_ns(20.0);
      lane_short_restart(k, 8);
    end
    wait_ns(1000.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    ring_read_slices(CODE_ERRORS, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] != 16'd4)
        fail($sformatf("slice %0d CODE_ERRORS %0d after a burst and a lock on eight commas", k, value_array[k]));
    $display("bench: lanes lock on eight commas and learn the disparity from K28.0");

    // K28.5 at several positions after a release, in one log capture
    count = logs_done + 1;
    since = status_records.size();
    trigger_log();
    wait_ns(600.0);
    positions[0] = random_range(0, 3);
    positions[1] = random_range(4, 11);
    positions[2] = random_range(12, 19);
    positions[3] = random_range(20, 31);
    injected[0] = random_range(0, 7);
    for (int i = 1; i < 4; i++)
      injected[i] = (injected[i - 1] + random_range(1, 2)) % LANES;
    for (int i = 0; i < 4; i++)
      inject_comma(injected[i], positions[i] + 32 * i, injected_at[i]);
    wait_sample(injected_at[3] + 40);
    for (int i = 0; i < 4; i++)
      lane_restart(injected[i], skew_bits(random_real(0.0, 40.0)));
    wait_log(count, 20.0);
    check_log(8'd0 | (8'd1 << injected[0]) | (8'd1 << injected[1]) | (8'd1 << injected[2]) | (8'd1 << injected[3]), 1);
    for (int i = 0; i < 4; i++) begin
      if (zero_runs[injected[i]] == 0)
        fail($sformatf("lane %0d sent samples after its K28.5", injected[i]));
      if (log_sample_start + zero_first[injected[i]] > injected_at[i] + 1)
        fail($sformatf("lane %0d kept its buffered samples after a K28.5 (zeros from instant %0d, comma at %0d)",
                       injected[i], log_sample_start + zero_first[injected[i]], injected_at[i]));
      if (zero_last[injected[i]] >= 1023)
        fail($sformatf("lane %0d did not realign after its restart", injected[i]));
      expect_events(injected[i], since, 1'b1, 1'b1);
    end
    wait_lanes(8'hFF, 8'hFF, 4.0);
    expect_no_overflows();

    // Word clocks off their rate fill and then empty every buffer; the lanes' sample
    // instants no longer match the bench's, so this comes last. At 0.65 of the period about
    // 1.5 samples are written per read, so a lane meets a full buffer soon after each join.
    // A log taken meanwhile shows whether a full buffer drops new samples or overwrites old ones.
    clear_counters();
    count = logs_done + 1;
    for (int k = 0; k < LANES; k++)
      set_clock_scale(k, 0.65);
    trigger_log();
    wait_ns(4000.0);
    for (int k = 0; k < LANES; k++)
      set_clock_scale(k, 1.08);
    wait_ns(5000.0);
    for (int k = 0; k < LANES; k++)
      set_clock_scale(k, 1.0);
    ring_read_slices(OVERFLOWS, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] == 16'd0)
        fail($sformatf("slice %0d counts no overflow with a fast word clock", k));
    ring_read_slices(UNDERFLOWS, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] == 16'd0)
        fail($sformatf("slice %0d counts no underflow with a slow word clock", k));
    ring_read_slices(LINK_CHANGES, value_array);
    for (int k = 0; k < LANES; k++)
      if (value_array[k] != 16'd0)
        fail($sformatf("slice %0d LINK_CHANGES %0d with its word clock off rate", k, value_array[k]));
    wait_log(count, 20.0);
    check_log_order();
  endtask

  // Check that every lane's logged samples are samples sent, in the order sent. A write into a full
  // buffer is dropped (Peacock-BAE interface, Elastic buffer and alignment), so samples may be
  // missing but never repeated or reordered. Zeros are the slots of an unaligned lane.
  task automatic check_log_order();
    logic [15:0] pair;
    int previous;
    int instant;
    int step;
    int seen;
    int dropped;
    logic adjacent;
    for (int k = 0; k < LANES; k++) begin
      previous = -1;
      seen = 0;
      dropped = 0;
      adjacent = 1'b0;
      for (int i = 0; i < 1024; i++) begin
        pair = log_pair(k, i);
        if (pair == 16'd0) begin
          adjacent = 1'b0;
        end else begin
          instant = int'({pair[4:0], pair[15:8]});
          step = (instant - previous + 8192) % 8192;
          if (int'(pair[7:5]) != k) begin
            fail($sformatf("log lane %0d sample %0d is %04h, a sample of lane %0d", k, i, pair, pair[7:5]));
            return;
          end
          if (previous >= 0 && (step == 0 || step >= 4096)) begin
            fail($sformatf("log lane %0d sample %0d is instant %0d after instant %0d", k, i, instant, previous));
            return;
          end
          if (adjacent && step > 1)
            dropped += step - 1;
          previous = instant;
          adjacent = 1'b1;
          seen++;
        end
      end
      if (seen == 0) begin
        fail($sformatf("log lane %0d holds no sample", k));
        return;
      end
      $display("bench: log lane %0d holds %0d samples in order, %0d dropped between neighbours", k, seen, dropped);
    end
  endtask

  task automatic test_backpressure();
    int count;
    int since;
    int lane;
    int expected_events;
    logic [15:0] value;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);

    // Log held back past its capture, then toggled
    count = logs_done + 1;
    log_low = 1'b1;
    trigger_log();
    wait_ns(10000.0);
    if (log_fill != 0)
      fail("log words moved while log_ready was low");
    log_low = 1'b0;
    log_percent = 30;
    wait_ns(3000.0);
    log_low = 1'b1;
    wait_ns(1500.0);
    log_low = 1'b0;
    log_percent = 70;
    wait_log(count, 30.0);
    check_log(8'd0, 1);

    // Status records held back: every lane restarted, then the stream toggled
    rpt_low = 1'b1;
    since = status_records.size();
    for (int k = 0; k < LANES; k++)
      lane_restart(k, skew_bits(random_real(0.0, 40.0)));
    wait_ns(500.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    if (status_records.size() != since)
      fail("status record moved while rpt_ready was low");
    rpt_low = 1'b0;
    rpt_percent = 25;
    wait_ns(2000.0);
    for (int k = 0; k < LANES; k++)
      if (!has_event(k, 2, since))
        fail($sformatf("lane %0d: newest event (aligned) not sent after back-pressure", k));
    ring_read(0, LANE_EVENTS, value);
    if (value != 16'(report_events))
      fail($sformatf("LANE_EVENTS %0d, records received %0d", value, report_events));

    // Both streams toggled while a log and status records flow
    count = logs_done + 1;
    rpt_percent = 50;
    log_percent = 50;
    since = status_records.size();
    trigger_log();
    for (int i = 0; i < 3; i++) begin
      lane = random_range(0, 7);
      lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
      wait_ns(1500.0);
      rpt_low = (i == 1);
    end
    rpt_low = 1'b0;
    wait_log(count, 30.0);
    check_log(8'hFF, 1);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    wait_ns(1000.0);
    ring_read(0, LANE_EVENTS, value);
    if (value != 16'(report_events))
      fail($sformatf("LANE_EVENTS %0d, records received %0d", value, report_events));
    packet_catch_up();
  endtask

  task automatic test_window();
    int count;
    logic [15:0] value;
    int address;
    int beams [3];
    longint cycles;
    int elements;
    int beams_closed [3];
    int first_open;
    int second_open;
    int first_start;
    int second_start;
    logic [127:0] first_words [16];
    logic [127:0] second_words [16];

    load_elements({case_dir, "/tone/elements.hex"});
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 2049; i++)
        tone_file[c][i] = '0;
      $readmemh($sformatf("%s/tone/dl%0d.hex", case_dir, 37 + c), tone_file[c]);
      if (tone_file[c][0] != 128'd16)
        fail("tone delay-line file does not hold 16 words per variant");
    end
    data_source = SOURCE_CASE;
    case_periodic = 1'b1;
    case_start = 0;
    bring_up(0.0, 40.0);

    // Open the window during one capture and close it during the next
    count = logs_done + 1;
    trigger_log();
    wait_ns(3000.0);
    ring_write(0, WINDOW, 16'd1);
    window_opened = core_mf_estimate();
    wait_log(count, 20.0);
    check_log(8'd0, 1);

    count = logs_done + 1;
    wait_ns(1000.0);
    trigger_log();
    wait_ns(3000.0);
    ring_write(0, WINDOW, 16'd0);
    window_closed = core_mf_estimate();
    $display("bench: window open from multiframe %0d to %0d", window_opened, window_closed);
    wait_log(count, 20.0);
    check_log(8'd0, 1);
    expect_register(0, WINDOW, 16'h0003, 16'h0000);

    // Writes stop while the window is closed
    snapshot(cycles, elements, beams);
    wait_ns(2000.0);
    snapshot(cycles, elements, beams_closed);
    for (int c = 0; c < 3; c++)
      if (beams_closed[c] != beams[c])
        fail($sformatf("channel %0d delay line written while the window is closed", c));

    // Delay-line words against the model
    address = window_opened + 8;
    if (window_closed - address < 12)
      fail("window too short for the delay-line check");
    for (int c = 0; c < 3; c++)
      check_delay_line(c, address, 8);

    // A reopened window starts every slice's converter afresh
    snapshot(cycles, elements, beams);
    first_open = core_mf_estimate() + 3;
    open_window_at(first_open);
    address = core_mf_estimate() + 8;
    wait_ns(4000.0);
    for (int c = 0; c < 3; c++)
      check_delay_line(c, address, 0);
    first_written(beams[0], 8, first_start);
    ring_write(0, WINDOW, 16'd0);

    // Open it again in the same multiframe of the tone's period. The integrators, combs and filter
    // history start at 0 at every opening (Peacock-BAE interface, Down-converter), so every channel
    // must repeat the first opening's words from the first one on, while the filters still settle.
    // A CIC register that keeps its value through the opening shows only in the first five samples.
    snapshot(cycles, elements, beams);
    second_open = first_open + 16 * ((core_mf_estimate() + 18 - first_open) / 16);
    open_window_at(second_open);
    wait_ns(2500.0);
    first_written(beams[0], 6, second_start);
    ring_write(0, WINDOW, 16'd0);
    if (second_start - first_start != second_open - first_open)
      fail($sformatf("window requests %0d multiframes apart opened %0d apart", second_open - first_open,
                     second_start - first_start));
    for (int c = 0; c < 3; c++) begin
      read_delay_words(c, first_start, 6, first_words);
      read_delay_words(c, second_start, 6, second_words);
      for (int w = 0; w < 6; w++)
        if (first_words[w] != second_words[w])
          fail($sformatf("channel %0d word %0d after the window opened is %032h at address %0d, %032h at address %0d",
                         37 + c, w, second_words[w], (second_start + w) & 255, first_words[w],
                         (first_start + w) & 255));
      if (!failed)
        $display("bench: channel %0d repeats its first %0d words after a reopen %0d multiframes later", 37 + c, 6,
                 second_start - first_start);
    end

    // Channel 3 has no delay line and reads 0 after a word that does not
    ring_write(0, DL_SELECT, {3'd0, 2'd0, 8'(address + 2)});
    ring_read(0, DL_DATA, value);
    if (value == 16'd0)
      fail("tone sample reads 0 from the channel 37 delay line");
    ring_write(0, DL_SELECT, {3'd0, 2'd3, 8'(address + 2)});
    expect_register(0, DL_DATA, 16'hFFFF, 16'h0000);

    // Tones alone give no detection
    if (packet_count.size() != 0)
      fail($sformatf("%0d packet reports from tones alone", packet_count.size()));
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'd0);
    expect_register(0, PACKETS, 16'hFFFF, 16'd0);
  endtask


  // Request the window at LMFC phase 16 of the multiframe before the given one. The write lands
  // about 100 core cycles later, so the top samples the request at the start of that multiframe.
  task automatic open_window_at(input int multiframe);
    real at;
    at = core_release_time + (256.0 * real'(multiframe - 1) + 16.0) * core_period;
    if ($realtime > at)
      fail($sformatf("window request for multiframe %0d comes too late", multiframe));
    wait_ns(at - $realtime);
    ring_write(0, WINDOW, 16'd1);
  endtask

  // Multiframe of the first delay-line word written since a snapshot with the window closed
  task automatic first_written(input int closed_count, input int least, output int multiframe);
    longint cycles;
    int elements;
    int beams [3];
    int written;
    snapshot(cycles, elements, beams);
    written = (beams[0] - closed_count) & 16'hFFFF;
    if (written < least)
      fail($sformatf("%0d delay-line words written since the window opened, expected at least %0d", written, least));
    multiframe = int'(cycles / 256) - written;
  endtask

  // Multiframe count estimated from the time since core reset
  function automatic int core_mf_estimate();
    return int'($floor(($realtime - core_release_time) / (256.0 * core_period)));
  endfunction

  // Read beam words of one channel, requests to the top paced at 8 ring cycles
  task automatic read_delay_words(input int channel, input int address, input int words, output logic [127:0] data [16]);
    int reads;
    logic [15:0] select [$];
    logic [1:0] sent_op [$];
    logic [15:0] sent_data [$];
    logic returned;
    logic accepted;
    logic [15:0] value;
    logic good [128];
    int fetch;

    reads = words * 8;
    for (int i = 0; i < reads; i++)
      select.push_back({3'd0, 3'(i % 8), 2'(channel), 8'(address + i / 8)});

    // Select i, fetch i - 1 and request i in every 16 ring cycles
    for (int i = 0; i < reads; i++) begin
      ring_send(OP_WRITE, 0, DL_SELECT, select[i]);
      sent_op.push_back(OP_WRITE);
      sent_data.push_back(select[i]);
      if (i > 0) begin
        ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
        sent_op.push_back(OP_FETCH);
        sent_data.push_back(16'd0);
      end else begin
        ring_idle(4);
      end
      ring_send(OP_REQUEST, 0, DL_DATA, 16'd0);
      sent_op.push_back(OP_REQUEST);
      sent_data.push_back(16'd0);
      ring_idle(4);
    end
    ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
    sent_op.push_back(OP_FETCH);
    sent_data.push_back(16'd0);
    ring_idle(1);

    // Match the returns in order; a refused step repeats that read alone
    fetch = 0;
    for (int i = 0; i < reads; i++)
      good[i] = 1'b1;
    for (int f = 0; f < sent_op.size(); f++) begin
      ring_collect(sent_op[f], 0, (sent_op[f] == OP_WRITE) ? DL_SELECT : DL_DATA, sent_data[f], returned, accepted, value);
      if (sent_op[f] == OP_FETCH) begin
        if (accepted)
          data[fetch / 8][16 * (fetch % 8) +: 16] = value;
        else
          good[fetch] = 1'b0;
        fetch++;
      end else if (!accepted) begin
        good[(sent_op[f] == OP_WRITE) ? fetch + ((f == 0) ? 0 : 1) : fetch] = 1'b0;
      end
    end
    ring_idle(8);
    for (int i = 0; i < reads; i++)
      if (!good[i]) begin
        $display("bench: delay-line read %0d repeated", i);
        ring_write(0, DL_SELECT, select[i]);
        ring_read(0, DL_DATA, value);
        data[i / 8][16 * (i % 8) +: 16] = value;
      end
  endtask

  task automatic check_delay_line(input int channel, input int start, input int words_after);
    logic [127:0] words [16];
    int variant;
    int offset;
    int address;
    variant = -1;
    offset = -1;
    address = start;

    // Find the variant from the first word, moving on while the filters settle
    for (int attempt = 0; attempt < 3 && variant < 0; attempt++) begin
      address = start + attempt;
      read_delay_words(channel, address, 1, words);
      for (int v = 0; v < 128 && variant < 0; v++)
        for (int j = 0; j < 16; j++)
          if (tone_file[channel][1 + 16 * v + j] == words[0]) begin
            variant = v;
            offset = j;
            break;
          end
    end
    if (variant < 0)
      fail($sformatf("channel %0d delay-line word %032h at address %0d matches no variant", channel, words[0], address));
    if (words_after == 0) begin
      $display("bench: channel %0d delay line matches variant %0d at address %0d", channel, variant, address);
      return;
    end

    read_delay_words(channel, address + 1, words_after, words);
    for (int w = 0; w < words_after; w++)
      if (tone_file[channel][1 + 16 * variant + (offset + w + 1) % 16] != words[w])
        fail($sformatf("channel %0d address %0d: %032h, expected %032h (variant %0d)", channel, address + 1 + w, words[w],
                       tone_file[channel][1 + 16 * variant + (offset + w + 1) % 16], variant));
    $display("bench: channel %0d delay line matches variant %0d from word %0d at address %0d for %0d words", channel,
             variant, offset, address, words_after + 1);
  endtask

  task automatic test_commas();
    int phases [24];
    int count;
    int since;
    int round;
    int lane_bits;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);
    for (int i = 0; i < 20; i++)
      phases[i] = i;
    for (int i = 20; i < 24; i++)
      phases[i] = random_range(0, 19);

    // Send K28.5 in every other symbol only, with D21.5 between, so that each bit phase gives a
    // comma at exactly one of the 20 offsets. Four words with a comma at one offset must lock.
    // Odd lanes send their commas in odd symbols, so that K28.0 comes second after their lock,
    // and the first 20 restarts meet every offset once.
    for (int k = 0; k < LANES; k++) begin
      single_commas[k] = 1'b1;
      comma_parity[k] = 1'(k % 2);
    end

    // Three rounds of eight restarts inside one capture, each lane on its own bit phase
    count = logs_done + 1;
    since = status_records.size();
    trigger_log();
    wait_ns(300.0);
    for (round = 0; round < 3; round++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_bits = (word_offset(k) - phases[round * 8 + k] + 20) % 20 + 20 * random_range(0, 6);
        lane_restart(k, lane_bits);
      end
      wait_ns(1900.0);
      $display("bench: comma round %0d sent", round);
    end
    wait_log(count, 20.0);
    check_log(8'hFF, 1);
    for (int k = 0; k < LANES; k++)
      if (zero_last[k] >= 1023 || zero_runs[k] != 3)
        fail($sformatf("lane %0d: %0d gaps in the log for three restarts, last zero at %0d", k, zero_runs[k], zero_last[k]));
    wait_lanes(8'hFF, 8'hFF, 4.0);
    expect_no_overflows();
    for (int k = 0; k < LANES; k++)
      single_commas[k] = 1'b0;
    packet_catch_up();
    drop_cleared_records();
  endtask

  // Clear the request once the channel 37 packet holds the window open. The channel 38 and 39
  // records that follow must each be dropped and counted.
  task automatic drop_cleared_records();
    int record_sample [3];
    logic [15:0] drops [3];
    logic [15:0] value;

    record_sample = '{203, 285, 367};
    ring_write(0, WINDOW, 16'd0);
    ring_read(0, DETECT_DROPS, drops[0]);

    // Read the count after each record
    for (int c = 1; c < 3; c++) begin
      wait_sample(case_start + 32 * (record_sample[c] + 12));
      ring_read(0, DETECT_DROPS, drops[c]);
      if (drops[c] == drops[c - 1])
        fail($sformatf("no channel %0d record from beam %0d dropped with the request cleared", 37 + c,
                       mapped_beam(int'(packet_file[expected_start[file_packet_of_channel(c)]][57:55]))));
    end
    ring_read(0, WINDOW, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("WINDOW reads %04h while channel 37 is in progress with the request cleared", value));
    $display("bench: channel 38 and 39 records dropped with the request cleared, DETECT_DROPS %0d to %0d", drops[0],
             drops[2]);
  endtask

  task automatic test_retrigger();
    int count;
    logic [15:0] value;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);

    // Trigger during capture and during a held read-out
    count = logs_done + 1;
    log_low = 1'b1;
    trigger_log();
    wait_ns(2000.0);
    expect_register(0, LOG_STATUS, 16'h0003, 16'h0001);
    trigger_log();
    wait_ns(8000.0);
    expect_register(0, LOG_STATUS, 16'h0003, 16'h0002);
    trigger_log();
    expect_register(0, LOG_STATUS, 16'hFF00, 16'h0200);
    log_low = 1'b0;
    log_percent = 40;
    wait_ns(1500.0);
    trigger_log();
    wait_log(count, 30.0);
    check_log(8'd0, 1);
    expect_register(0, LOG_STATUS, 16'hFF03, 16'h0300);
    wait_ns(12000.0);
    if (logs_done != count || log_fill != 0)
      fail("an ignored trigger started a log");

    // The logger takes a trigger again once idle, on samples at every rounding and saturation edge
    log_percent = 100;
    data_source = SOURCE_EDGE;
    case_start = sample_now();
    wait_ns(1000.0);
    capture_and_check(8'd0);

    // Full-scale tone 0.5 MHz above and then below the channel 38 centre, with the window open: the
    // filters and the discriminator saturate, and the stored samples turn by 45 degrees a sample
    data_source = SOURCE_TONE;
    tone_mhz = -14.5;
    ring_write(0, WINDOW, 16'd1);
    wait_ns(4000.0);
    check_rotation(1, 45.0, 4);
    tone_mhz = -15.5;
    wait_ns(4000.0);
    check_rotation(1, -45.0, 4);

    // Turn by 5.625 degrees a sample, so that some samples lie on an axis and saturate when they are
    // stored; 36 samples make more than half a turn and pass a positive axis
    tone_mhz = -14.9375;
    wait_ns(3000.0);
    check_rotation(1, 5.625, 36);
    ring_write(0, WINDOW, 16'd0);
    wait_ns(1000.0);
    if (packet_count.size() != 0)
      fail($sformatf("%0d packet reports from a tone", packet_count.size()));
    expect_register(0, DETECT_DROPS, 16'hFFFF, 16'd0);

    // Packets that end in one sample on three and on two channels
    tied_ends_pass();
  endtask

  // Beam 0 samples just written to one delay line: full scale, turning by one step each
  task automatic check_rotation(input int channel, input real step_degrees, input int count);
    logic [15:0] pairs [$];
    logic [15:0] pair;
    logic returned;
    logic accepted;
    logic [15:0] value;
    int address;
    real angle;
    real previous;
    real magnitude;
    real step;

    // Select i, fetch i - 1 and request i in every 16 ring cycles
    address = core_mf_estimate() - 3;
    for (int i = 0; i < count; i++) begin
      ring_send(OP_WRITE, 0, DL_SELECT, {3'd0, 2'(channel), 8'(address + i)});
      if (i > 0)
        ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
      else
        ring_idle(4);
      ring_send(OP_REQUEST, 0, DL_DATA, 16'd0);
      ring_idle(4);
    end
    ring_send(OP_FETCH, 0, DL_DATA, 16'd0);
    ring_idle(1);
    for (int i = 0; i < count; i++) begin
      ring_collect(OP_WRITE, 0, DL_SELECT, {3'd0, 2'(channel), 8'(address + i)}, returned, accepted, value);
      if (!accepted)
        fail($sformatf("DL_SELECT write %0d refused at 16 ring cycles", i));
      if (i > 0) begin
        ring_collect(OP_FETCH, 0, DL_DATA, 16'd0, returned, accepted, value);
        pairs.push_back(value);
      end
      ring_collect(OP_REQUEST, 0, DL_DATA, 16'd0, returned, accepted, value);
      if (!accepted)
        fail($sformatf("DL_DATA request %0d refused at 16 ring cycles", i));
    end
    ring_collect(OP_FETCH, 0, DL_DATA, 16'd0, returned, accepted, value);
    pairs.push_back(value);
    ring_idle(8);

    for (int i = 0; i < count; i++) begin
      pair = pairs[i];
      magnitude = $sqrt(real'($signed(pair[15:8])) ** 2 + real'($signed(pair[7:0])) ** 2);
      angle = $atan2(real'($signed(pair[7:0])), real'($signed(pair[15:8]))) * 360.0 / TWO_PI;
      if (magnitude < 120.0)
        fail($sformatf("channel %0d address %0d holds %04h, short of full scale", channel, address + i, pair));
      if (i > 0) begin
        step = angle - previous;
        while (step > 180.0)
          step -= 360.0;
        while (step < -180.0)
          step += 360.0;
        if (step < step_degrees - 15.0 || step > step_degrees + 15.0)
          fail($sformatf("channel %0d address %0d turns by %0.1f degrees, expected %0.1f", channel, address + i, step,
                         step_degrees));
      end
      previous = angle;
    end
    $display("bench: channel %0d full-scale tone turns by %0.1f degrees a sample over %0d samples", channel, step_degrees,
             count);
  endtask

  task automatic test_closeddrop();
    int lane;
    int since;
    longint g;

    data_source = SOURCE_INDEX;
    bring_up(0.0, 40.0);
    expect_register(0, WINDOW, 16'h0003, 16'h0000);

    // Element samples flow with the window closed
    capture_and_check(8'd0);

    // A lane drops with the window closed and its records still leave
    lane = random_range(0, 7);
    since = status_records.size();
    inject_burst(lane, 12, g);
    wait_ns(2500.0);
    expect_events(lane, since, 1'b1, 1'b0);
    expect_quiet_lanes(~(8'd1 << lane), since);
    lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    wait_ns(500.0);
    expect_events(lane, since, 1'b1, 1'b1);
    expect_register(0, WINDOW, 16'h0003, 16'h0000);

    // Send the split case with channels 38 and 39 in beam 4 and channel 37 in beams 0 and 7
    lane_multiplier = 7;
    lane_rotation = 2;
    load_elements({case_dir, "/packets_split/elements.hex"});
    load_packets("packets_split");
    ring_write(0, WINDOW, 16'd1);
    data_source = SOURCE_CASE;
    case_periodic = 1'b0;
    case_start = ((sample_now() + 160) / 32) * 32 - 1024;
    wait_sample(case_start + 32 * (203 + 12));
    drop_cleared_records();

    // A link lost while a packet record waits
    link_loss_behind_packet();
  endtask

  // Hold rpt_ready low until the channel 37 packet record waits at the port, then take one lane's
  // link down. The lane's status event waits behind the packet, and once the stream moves again
  // a link-down record must come for it.
  task automatic link_loss_behind_packet();
    int lane;
    int since;
    real deadline;

    lane = random_range(0, 7);
    rpt_low = 1'b1;
    deadline = $realtime + 150000.0;
    while (!(rpt_valid && rpt_data[63:60] == 4'd1)) begin
      if ($realtime > deadline)
        fail("no packet record waits at the report port");
      wait_ns(200.0);
    end
    $display("bench: packet record waits with rpt_ready low, lane %0d link stopped", lane);

    // Stop the link behind the waiting record
    since = status_records.size();
    lane_stop(lane);
    wait_ns(1000.0);
    expect_register(lane + 1, LINK, 16'h000C, 16'h0000);
    rpt_low = 1'b0;
    wait_ns(1000.0);
    if (!has_event(lane, 0, since))
      fail($sformatf("lane %0d link lost behind a waiting packet record: no link-down record", lane));
    lane_restart(lane, skew_bits(random_real(0.0, 40.0)));
    wait_ns(400.0);
    wait_lanes(8'hFF, 8'hFF, 6.0);
    $display("bench: lane %0d gave its link-down record after the packet record", lane);
  endtask

  // Watchdog
  initial begin : watchdog
    #1;
    wait (timeout_us > 0.0);
    #(timeout_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", timeout_us, test_name);
    $finish;
  end

  // Main sequence
  logic started = 1'b0;

  initial begin : main
    for (int k = 0; k < LANES; k++) begin
      lane_word[k] = 20'd0;
      lane_phase[k] = 0.0;
      lane_delay[k] = 0;
      drift_amplitude[k] = 0.0;
      drift_period[k] = 16000.0;
      drift_offset[k] = 0.0;
      lane_running[k] = 1'b0;
      ilas_start[k] = 0;
      next_symbol[k] = 0;
      disparity[k] = 1'b0;
      comma_at[k] = -1;
      burst_at[k] = -1;
      burst_length[k] = 0;
      flip_even_at[k] = -1;
      flip_odd_at[k] = -1;
      skip_start[k] = 1'b0;
      short_from[k] = -1;
      short_commas_at[k] = -1;
      short_commas[k] = 8;
      single_commas[k] = 1'b0;
      comma_parity[k] = 1'b0;
      clock_scale[k] = 1.0;
      clock_base[k] = 0.0;
      clock_base_index[k] = 0;
      word_index[k] = 0;
      zero_count[k] = 0;
      zero_first[k] = -1;
      zero_last[k] = -1;
      zero_runs[k] = 0;
      value_array[k] = 16'd0;
      overflow_counts[k] = 16'd0;
      word_last_bit[k] = -1;
      arrival_high[k] = -1;
      for (int i = 0; i < ARRIVALS; i++)
        arrival_sample[k][i] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", case_dir));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period));
    prng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
    if (prng == 0)
      prng = 1;
    rx_period = core_period * 16.0 / 3.0;

    // Beams 2, 7 and 5 for the packets case in the workload and the comma run; beams 4 and 3 for
    // channel 37 and beam 0 for channels 38 and 39 of the split case in the packets run
    if (test_name == "workload" || test_name == "commas") begin
      lane_multiplier = 7;
      lane_rotation = 2;
    end
    if (test_name == "packets")
      lane_multiplier = 7;
    void'($value$plusargs("multiplier=%d", lane_multiplier));
    void'($value$plusargs("rotation=%d", lane_rotation));
    bit_period = rx_period / 20.0;
    ring_phase = random_real(0.0, 20.0);

    case (test_name)
      "workload":     timeout_us = 420.0;
      "packets":      timeout_us = 1000.0;
      "realign":      timeout_us = 300.0;
      "window":       timeout_us = 300.0;
      "closeddrop":   timeout_us = 300.0;
      "retrigger":    timeout_us = 700.0;
      default:        timeout_us = 200.0;
    endcase
    void'($value$plusargs("timeout_us=%f", timeout_us));

    // Lane clocks: own phase, slow drift
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = random_real(0.0, rx_period);
      drift_amplitude[k] = random_real(0.5, 2.5);
      drift_period[k] = random_real(12000.0, 30000.0);
      drift_offset[k] = random_real(0.0, 1.0);
    end
    $display("bench: test %s seed %0d, core period %0.7f ns, rx period %0.7f ns", test_name, seed, core_period, rx_period);

    // Hold the design's assertions until the first reset has cleared the
    // registers, which start from random values in the gate-level runs
    $assertoff;

    fork
      run_core_clock();
      run_ring_clock();
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
      run_lane(4);
      run_lane(5);
      run_lane(6);
      run_lane(7);
    join_none

    rpt_percent = 100;
    log_percent = 100;

    // The resets run starts with every reset at its minimum length, which in a netlist run also
    // meets the registers' random start
    if (test_name == "resets")
      reset_minimum();
    else
      reset_all();
    $asserton;

    case (test_name)
      "workload", "packets", "realign", "resets", "ring", "window", "errors", "backpressure", "commas", "retrigger",
      "closeddrop": started = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  task automatic finish_run();
    wait_ns(200.0);
    $display("bench: %s finished at %0.1f us, %0d core cycles", test_name, $realtime / 1000.0, core_cycles);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // One process per run keeps each run's code apart
  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_packets
    wait (started);
    if (test_name == "packets") begin
      test_packets();
      finish_run();
    end
  end

  initial begin : run_realign
    wait (started);
    if (test_name == "realign") begin
      test_realign();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_ring
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : run_window
    wait (started);
    if (test_name == "window") begin
      test_window();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_commas
    wait (started);
    if (test_name == "commas") begin
      test_commas();
      finish_run();
    end
  end

  initial begin : run_retrigger
    wait (started);
    if (test_name == "retrigger") begin
      test_retrigger();
      finish_run();
    end
  end

  initial begin : run_closeddrop
    wait (started);
    if (test_name == "closeddrop") begin
      test_closeddrop();
      finish_run();
    end
  end

endmodule
