// Lane alignment control
module align_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // lane inputs from the top's input registers
  input  logic [7:0]   lane_up,
  input  logic [7:0]   lane_mf_seen,
  input  logic [7:0][2:0] elem_kind,

  // register controls
  input  logic [7:0]   release_delay,
  input  logic         rearm,
  input  logic         window_request,
  input  logic         snapshot_request,

  // unit inputs
  input  logic         combiner_busy,
  input  logic [2:0]   beamset_written,

  // timing references
  output logic [7:0]   phase,
  output logic [7:0]   mf_count,
  output logic [31:0]  cycle_count,
  output logic         element_slot,

  // slice outputs
  output logic         mf_sync,
  output logic         lane_release,
  output logic         window_open,

  // window units: running level and clock gate enable
  output logic         window_units_active,
  output logic         window_clock_enable,

  // register status
  output logic         release_set,
  output logic [7:0]   release_phase,
  output logic [7:0]   lane_up_status,
  output logic [7:0]   lane_aligned,

  // newest status event of the lowest pending lane
  output logic         status_valid,
  output logic [2:0]   status_lane,
  output logic [1:0]   status_event,
  output logic [31:0]  status_cycle,
  input  logic         status_ready,

  // snapshot registers
  output logic [31:0]  snap_cycles,
  output logic [15:0]  snap_elements,
  output logic [47:0]  snap_beamsets
);

  localparam logic [1:0] EVENT_LINK_DOWN = 2'd0;
  localparam logic [1:0] EVENT_LINK_UP = 2'd1;
  localparam logic [1:0] EVENT_ALIGNED = 2'd2;
  localparam logic [1:0] EVENT_LOST = 2'd3;

  logic [2:0]  window_history;
  logic        window_applied;
  logic        window_units_delayed;
  logic [7:0]  element_present;
  logic [3:0]  element_sum;
  logic [15:0] element_count;
  logic [15:0] beamset_count [3];
  logic        snapshot_pending;
  logic        any_seen;
  logic [7:0]  event_pending;
  logic [1:0]  event_code [8];
  logic [31:0] event_cycle [8];
  logic [7:0]  status_take;

  // Count core cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // Take the phase and multiframe count from the cycle count
  assign phase = cycle_count[7:0];
  assign mf_count = cycle_count[15:8];

  // Drive mf_sync while the phase is 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      mf_sync <= 1'b1;
    else
      mf_sync <= (phase == 8'd255);
  end

  // Arm and set the release phase
  assign any_seen = |lane_mf_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_set <= 1'b0;
      release_phase <= '0;
    end else if (rearm) begin
      release_set <= 1'b0;
    end else if (!release_set && any_seen) begin
      release_set <= 1'b1;
      release_phase <= phase + release_delay;
    end
  end

  // Drive lane_release while the phase is the release phase
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_release <= 1'b0;
    else
      lane_release <= release_set && !rearm && (phase + 8'd1 == release_phase);
  end

  // Apply the window request at phase 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_applied <= 1'b0;
    else if (phase == 8'd0)
      window_applied <= window_request;
  end

  // Keep the window open while a packet is in progress
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_open <= 1'b0;
    else
      window_open <= window_applied | combiner_busy;
  end

  // Remember the window of the last three multiframes
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_history <= '0;
    else if (phase == 8'd0)
      window_history <= {window_history[1:0], window_open};
  end

  // Slices apply window_open at their next mf_sync and then send the
  // records in flight, so the window units keep running for three more
  // multiframes. Their clock runs one cycle longer, so that they see the
  // window close.
  assign window_units_active = window_applied | window_open | (|window_history);

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_units_delayed <= 1'b0;
    else
      window_units_delayed <= window_units_active;
  end

  assign window_clock_enable = window_units_active | window_units_delayed;

  // Mark element slots in elem_q
  assign element_slot = (phase[2:0] == 3'd3);

  for (genvar k = 0; k < 8; k++) begin : g_present
    assign element_present[k] = (elem_kind[k] == 3'd1);
  end

  // Track lane up and aligned state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_up_status <= '0;
      lane_aligned <= '0;
    end else begin
      lane_up_status <= lane_up;
      if (element_slot)
        lane_aligned <= element_present;
    end
  end

  // Keep the newest event of each lane until it is sent
  for (genvar k = 0; k < 8; k++) begin : g_event
    logic       link_change;
    logic       align_change;
    logic [1:0] new_code;

    assign link_change = (lane_up[k] != lane_up_status[k]);

    // Give no event for a change of alignment while the link is down. The alignment loss
    // that follows a link loss comes a few cycles after lane_up falls, and would replace
    // the waiting link-down event.
    assign align_change = element_slot && lane_up[k] && (element_present[k] != lane_aligned[k]);

    // A link change wins over an alignment change in the same cycle
    always_comb begin
      if (link_change)
        new_code = lane_up[k] ? EVENT_LINK_UP : EVENT_LINK_DOWN;
      else
        new_code = element_present[k] ? EVENT_ALIGNED : EVENT_LOST;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        event_pending[k] <= 1'b0;
      else if (link_change || align_change)
        event_pending[k] <= 1'b1;
      else if (status_take[k])
        event_pending[k] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (link_change || align_change) begin
        event_code[k] <= new_code;
        event_cycle[k] <= cycle_count;
      end
    end
  end

  // Offer the lowest pending lane
  always_comb begin
    status_lane = '0;
    for (int k = 7; k >= 0; k--) begin
      if (event_pending[k])
        status_lane = 3'(k);
    end
  end

  assign status_valid = |event_pending;
  assign status_event = event_code[status_lane];
  assign status_cycle = event_cycle[status_lane];

  for (genvar k = 0; k < 8; k++) begin : g_take
    assign status_take[k] = status_ready && status_valid && (status_lane == 3'(k));
  end

  // Count element samples of all lanes
  always_comb begin
    element_sum = '0;
    for (int k = 0; k < 8; k++)
      element_sum = element_sum + {3'd0, element_present[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_count <= '0;
    else if (element_slot)
      element_count <= element_count + {12'd0, element_sum};
  end

  // Count beam sets written per channel
  for (genvar c = 0; c < 3; c++) begin : g_beamset
    always_ff @(posedge clk) begin
      if (!rst_n)
        beamset_count[c] <= '0;
      else if (beamset_written[c])
        beamset_count[c] <= beamset_count[c] + 16'd1;
    end
  end

  // Copy the counters at the next phase 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_pending <= 1'b0;
    else if (snapshot_request)
      snapshot_pending <= 1'b1;
    else if (phase == 8'd0)
      snapshot_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_cycles <= '0;
      snap_elements <= '0;
      snap_beamsets <= '0;
    end else if (snapshot_pending && phase == 8'd0) begin
      snap_cycles <= cycle_count;
      snap_elements <= element_count;
      snap_beamsets <= {beamset_count[2], beamset_count[1], beamset_count[0]};
    end
  end

endmodule
