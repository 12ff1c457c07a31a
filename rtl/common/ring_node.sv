// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ring_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    WAIT,
    REQUEST
  } state_t;

  // Ring side
  logic        handshake_rst_n;
  logic [1:0]  byte_index;
  logic        frame_fetch;
  state_t      state;
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic [15:0] holder;
  logic        holder_full;
  logic        ack_sync;

  // Core side
  logic        core_side_rst_n;
  logic        request_sync;
  logic        core_start;
  logic        ack;
  logic [15:0] core_rdata;

  // Incoming byte fields
  logic [1:0]  in_op;
  logic        in_accepted;
  logic [4:0]  in_hop;
  logic        first_byte;
  logic        addressed;
  logic        take;
  logic        fetch_new;
  logic        out_accepted;
  logic [7:0]  out_byte;

  assign handshake_rst_n = ring_rst_n & ring_core_rst_n;

  assign in_op       = ring_in_data[7:6];
  assign in_accepted = ring_in_data[5];
  assign in_hop      = ring_in_data[4:0];
  assign first_byte  = ring_in_valid & (byte_index == 2'd0);
  assign addressed   = first_byte & (in_hop == 5'd0);

  // Take a request only with the core out of reset and the handshake idle
  assign take = addressed
              & ((in_op == OP_WRITE) | (in_op == OP_READ))
              & ring_core_rst_n
              & (state == IDLE);

  assign fetch_new = addressed & (in_op == OP_FETCH) & holder_full;

  // Choose the accepted bit
  always_comb begin
    out_accepted = in_accepted;
    if (addressed) begin
      case (in_op)
        OP_WRITE: out_accepted = take;
        OP_READ:  out_accepted = take;
        OP_FETCH: out_accepted = fetch_new;
        default:  out_accepted = in_accepted;
      endcase
    end
  end

  // Rewrite the byte on its way through
  always_comb begin
    out_byte = ring_in_data;
    if (first_byte) begin
      out_byte = {in_op, out_accepted, in_hop - 5'd1};
    end else if (frame_fetch & (byte_index == 2'd2)) begin
      out_byte = holder[15:8];
    end else if (frame_fetch & (byte_index == 2'd3)) begin
      out_byte = holder[7:0];
    end
  end

  // Forward with one cycle of delay
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= out_byte;
    end
  end

  // Track the byte position in the frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index  <= 2'd0;
      frame_fetch <= 1'b0;
    end else if (!ring_in_valid) begin
      byte_index  <= 2'd0;
      frame_fetch <= 1'b0;
    end else begin
      byte_index <= byte_index + 2'd1;
      if (first_byte) begin
        frame_fetch <= addressed & (in_op == OP_FETCH);
      end
    end
  end

  // Collect the taken request
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= (in_op == OP_WRITE);
    end
    if ((state == COLLECT) & ring_in_valid & (byte_index == 2'd1)) begin
      request_addr <= ring_in_data;
    end
    if ((state == COLLECT) & ring_in_valid & (byte_index == 2'd2)) begin
      request_wdata[15:8] <= ring_in_data;
    end
    if ((state == COLLECT) & ring_in_valid & (byte_index == 2'd3)) begin
      request_wdata[7:0] <= ring_in_data;
    end
  end

  // Run the ring half of the four-phase handshake
  // A request may be taken while the previous acknowledge is still falling,
  // so the new request waits in WAIT until the acknowledge has gone low.
  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end else if (byte_index == 2'd3) begin
            if (ack_sync) begin
              state <= WAIT;
            end else begin
              state   <= REQUEST;
              request <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (!ack_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state   <= IDLE;
            request <= 1'b0;
          end
        end
        default: begin
          state   <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Mark the read holder full or empty
  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      holder_full <= 1'b0;
    end else if ((state == REQUEST) & ack_sync & !request_write) begin
      holder_full <= 1'b1;
    end else if (take & (in_op == OP_READ)) begin
      holder_full <= 1'b0;
    end else if (fetch_new) begin
      holder_full <= 1'b0;
    end
  end

  // Fill the read holder
  // Clear the value on the ring reset only. A core reset can land after a
  // fetch has gone out accepted at byte 0, and its bytes 2 and 3 must still
  // carry the value read. A ring reset cuts such a frame at every node.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holder <= 16'd0;
    end else if ((state == REQUEST) & ack_sync & !request_write) begin
      holder <= core_rdata;
    end
  end

  // Synchronize the acknowledge
  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Synchronize the request
  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign core_side_rst_n = core_rst_n & core_ring_rst_n;
  assign core_start      = request_sync & !ack & !reg_req;

  // Capture the held request
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // Run the core half of the handshake
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      reg_req <= 1'b0;
      ack     <= 1'b0;
    end else begin
      reg_req <= core_start;
      ack     <= reg_req | (ack & request_sync);
    end
  end

  // Hold the read data for the ring side
  always_ff @(posedge core_clk) begin
    if (reg_req & !reg_write) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
