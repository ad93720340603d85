module vec_ring_node #(
  parameter int CTRL_BITS = 1
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data,
  output logic [CTRL_BITS-1:0] ctrl,
  input  logic [31:0]          status_count
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STAT0 = 3'd1;
  localparam logic [2:0] REG_STAT1 = 3'd2;
  localparam logic [2:0] REG_STAT2 = 3'd3;
  localparam logic [2:0] REG_STAT3 = 3'd4;

  // crossing signals
  logic                 request;
  logic                 request_core;
  logic                 acknowledge;
  logic                 acknowledge_ring;
  logic                 loaded;
  logic                 loaded_ring;
  logic [CTRL_BITS-1:0] held_ctrl;
  logic                 held_status;
  logic [31:0]          snapshot;
  logic                 ring_rst_core;

  // ring domain state
  logic                 data_phase;
  logic                 frame_serve;
  logic                 frame_write;
  logic [2:0]           frame_register;
  logic                 frame_held;
  logic                 held_data_seen;
  logic [7:0]           held_header;
  logic                 emit_data;
  logic                 status_ready;
  logic                 update_pending;
  logic [1:0]           ring_settle;
  logic                 status_pending;
  logic [CTRL_BITS-1:0] ctrl_register;
  logic [31:0]          status_copy;

  // header decode
  logic [2:0] in_hop;
  logic       in_write;
  logic       in_done;
  logic [2:0] in_register;
  logic       header_serve;
  logic       header_hold;
  logic [7:0] header_out;

  assign in_hop = ring_in_data[7:5];
  assign in_write = ring_in_data[4];
  assign in_done = ring_in_data[3];
  assign in_register = ring_in_data[2:0];
  assign header_serve = !in_done && in_hop == 3'd0;
  assign header_hold = header_serve && !in_write && in_register == REG_STAT0;

  always_comb begin
    header_out = ring_in_data;
    if (header_serve) begin
      header_out[3] = 1'b1;
    end else if (in_hop != 3'd0) begin
      header_out[7:5] = in_hop - 3'd1;
    end
  end

  // register read
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'd0;
    case (frame_register)
      REG_CTRL: read_value[CTRL_BITS-1:0] = ctrl_register;
      REG_STAT0: read_value = status_copy[7:0];
      REG_STAT1: read_value = status_copy[15:8];
      REG_STAT2: read_value = status_copy[23:16];
      REG_STAT3: read_value = status_copy[31:24];
      default: read_value = 8'd0;
    endcase
  end

  // ring byte path
  logic header_in;
  logic data_in;
  logic release_frame;

  assign header_in = ring_in_valid && !data_phase;
  assign data_in = ring_in_valid && data_phase;
  assign release_frame = frame_held && held_data_seen && status_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
      frame_serve <= 1'b0;
      frame_write <= 1'b0;
      frame_register <= 3'd0;
      frame_held <= 1'b0;
      held_data_seen <= 1'b0;
      held_header <= 8'd0;
      emit_data <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      ctrl_register <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      emit_data <= 1'b0;

      if (ring_in_valid) begin
        data_phase <= !data_phase;
      end

      if (header_in) begin
        frame_serve <= header_serve;
        frame_write <= in_write;
        frame_register <= in_register;
        if (header_hold) begin
          frame_held <= 1'b1;
          held_data_seen <= 1'b0;
          held_header <= header_out;
        end else begin
          ring_out_valid <= 1'b1;
          ring_out_data <= header_out;
        end
      end

      if (data_in) begin
        if (frame_held) begin
          held_data_seen <= 1'b1;
        end else begin
          ring_out_valid <= 1'b1;
          ring_out_data <= (frame_serve && !frame_write) ? read_value : ring_in_data;
        end
        if (frame_serve && frame_write && frame_register == REG_CTRL) begin
          ctrl_register <= ring_in_data[CTRL_BITS-1:0];
        end
      end

      if (release_frame) begin
        frame_held <= 1'b0;
        emit_data <= 1'b1;
        ring_out_valid <= 1'b1;
        ring_out_data <= held_header;
      end

      if (emit_data) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= status_copy[7:0];
      end
    end
  end

  // ring side of the handshake
  // a handshake starts only from the third ring edge after a ring reset, once
  // the acknowledge and loaded synchronizers hold levels sampled after it.
  logic start;
  logic finish;
  logic ctrl_written;

  assign ctrl_written = data_in && frame_serve && frame_write && frame_register == REG_CTRL;
  assign start = ring_settle[1] && !request && !acknowledge_ring
               && (update_pending || status_pending || !loaded_ring);
  assign finish = request && acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_settle <= 2'b00;
      request <= 1'b0;
      update_pending <= 1'b1;
      status_pending <= 1'b0;
      status_ready <= 1'b0;
      status_copy <= 32'd0;
    end else begin
      ring_settle <= {ring_settle[0], 1'b1};
      if (start) begin
        request <= 1'b1;
        update_pending <= 1'b0;
        status_pending <= 1'b0;
      end
      if (finish) begin
        request <= 1'b0;
        if (held_status) begin
          status_copy <= snapshot;
          status_ready <= 1'b1;
        end
      end

      if (ctrl_written) begin
        update_pending <= 1'b1;
      end
      if (header_in && header_hold) begin
        status_pending <= 1'b1;
        status_ready <= 1'b0;
      end
    end
  end

  // the held values keep no reset and load only outside a ring reset, so a
  // ring reset cannot change them while the core side may still be loading
  // from them.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && start) begin
      held_ctrl <= ctrl_register;
      held_status <= status_pending;
    end
  end

  // synchronizers
  // these keep no reset because each side must see the other's real level
  // after its own reset, or a served request could be served twice.
  vec_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_core)
  );

  vec_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  vec_sync u_loaded_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(loaded),
    .q(loaded_ring)
  );

  vec_sync u_ring_reset_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(ring_rst_core)
  );

  // core side of the handshake
  // the core side serves only from the third core edge after both resets
  // have ended in its own domain. By then the request synchronizer shows the
  // request as the ring reset left it, so a request or held value from before
  // a ring reset, or from power-up, is never loaded. A ring reset clears the
  // acknowledge, as it clears the request. A core reset holds it, so that a
  // request served just before the reset is not served again while the ring
  // side copies the snapshot.
  logic [2:0] core_settle;
  logic       core_run;
  logic       serve;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ring_rst_core) begin
      core_settle <= 3'b000;
    end else begin
      core_settle <= {core_settle[1:0], 1'b1};
    end
  end

  assign core_run = core_rst_n && core_settle[2];
  assign serve = core_run && request_core && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!ring_rst_core) begin
      acknowledge <= 1'b0;
    end else if (core_run) begin
      acknowledge <= request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl <= '0;
      loaded <= 1'b0;
    end else if (serve) begin
      ctrl <= held_ctrl;
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve) begin
      snapshot <= status_count;
    end
  end

endmodule
