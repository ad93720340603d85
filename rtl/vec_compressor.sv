module vec_compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [2:0]   start_slot,
  input  logic [3:0]   start_xi,
  input  logic [127:0] start_mask,
  output logic         busy,
  output logic         write,
  output logic         write_ram,
  output logic [6:0]   write_addr,
  output logic [63:0]  write_data,
  output logic         finish,
  output logic [2:0]   finish_slot,
  output logic [3:0]   finish_xi,
  output logic [7:0]   finish_count
);

  // 32 mask bits are taken a cycle, so the buffer holds up to 7 + 32 elements
  localparam int BYTES = 4;
  localparam int POSITIONS = 7 + 8 * BYTES;

  logic running;
  logic [95:0] rest;
  logic rest_any;
  logic [1:0] window;
  logic [5:0] pending;
  logic [6:0] buffer [POSITIONS];
  logic [3:0] word;
  logic [7:0] total;
  logic [2:0] slot;
  logic [3:0] xi;

  logic [31:0] next_window;
  logic [23:0] byte_list [BYTES];
  logic [3:0] next_count [BYTES];
  logic [5:0] next_offset [BYTES + 1];
  logic [5:0] byte_offset [BYTES];
  logic [5:0] window_count;

  logic more;
  logic emit_full;
  logic intake;
  logic [5:0] base;
  logic [5:0] first [BYTES + 1];
  logic [2:0] rotated [BYTES][8];
  logic [6:0] buffer_next [POSITIONS];
  logic [7:0] word_valid;

  // positions of the set bits of a byte, lowest first
  function automatic logic [23:0] compact(input logic [7:0] bits);
    logic [23:0] list;
    list = '0;
    for (int e = 0; e < 8; e++) begin
      logic [2:0] rank;
      rank = 3'($countones(bits & ((8'd1 << e) - 8'd1)));
      for (int k = 0; k < 8; k++) begin
        if (bits[e] && (rank == 3'(k))) begin
          list[3*k +: 3] = list[3*k +: 3] | 3'(e);
        end
      end
    end
    return list;
  endfunction

  // next window, listed a cycle ahead
  // A new mask may start in the cycle that ends the previous one, so the window is taken
  // from the held mask whenever nothing of the current one is left.
  assign next_window = (running && more) ? rest[31:0] : start_mask[31:0];

  // byte offsets summed in pairs to keep the adders shallow
  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      next_count[b] = 4'($countones(next_window[8*b +: 8]));
    end
    next_offset[0] = '0;
    next_offset[1] = {2'd0, next_count[0]};
    next_offset[2] = {2'd0, next_count[0]} + {2'd0, next_count[1]};
    next_offset[3] = next_offset[2] + {2'd0, next_count[2]};
    next_offset[4] = next_offset[2] + ({2'd0, next_count[2]} + {2'd0, next_count[3]});
  end

  always_ff @(posedge clk) begin
    if (start || intake) begin
      for (int b = 0; b < BYTES; b++) begin
        byte_list[b] <= compact(next_window[8*b +: 8]);
        byte_offset[b] <= next_offset[b];
      end
      window_count <= next_offset[BYTES];
    end
  end

  // word write and end of the mask
  assign more = (window_count != 6'd0) || rest_any;
  assign emit_full = pending >= 6'd8;
  assign write = running && (emit_full || (!more && (pending != 6'd0)));
  assign finish = running && !more && (pending <= 6'd8);
  assign base = emit_full ? pending - 6'd8 : pending;
  assign intake = running && more && (base < 6'd8);

  // Element k of byte b goes to position base + offset(b) + k. A window is only taken
  // while base is below 8, so base is then the low bits of pending alone.
  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      first[b] = {3'd0, pending[2:0]} + byte_offset[b];
      for (int s = 0; s < 8; s++) begin
        logic [2:0] rank;
        rank = 3'(s) - first[b][2:0];
        rotated[b][s] = byte_list[b][rank*3 +: 3];
      end
    end
    first[BYTES] = {3'd0, pending[2:0]} + window_count;
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (emit_full) begin
        buffer_next[p] = (p + 8 < POSITIONS) ? buffer[(p + 8) % POSITIONS] : 7'd0;
      end else begin
        buffer_next[p] = buffer[p];
      end
      for (int b = 0; b < BYTES; b++) begin
        if (intake && (6'(p) >= first[b]) && (6'(p) < first[b + 1])) begin
          buffer_next[p] = {window, 2'(b), rotated[b][p % 8]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      buffer[p] <= buffer_next[p];
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  assign busy = running;

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      xi <= start_xi;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rest <= start_mask[127:32];
      rest_any <= |start_mask[127:32];
      window <= '0;
      pending <= '0;
      word <= '0;
      total <= '0;
    end else begin
      if (intake) begin
        rest <= rest >> 32;
        rest_any <= |rest[95:32];
        window <= window + 1'b1;
        pending <= first[BYTES];
        total <= total + {2'd0, window_count};
      end else begin
        pending <= base;
      end
      if (write) begin
        word <= word + 1'b1;
      end
    end
  end

  // index word: eight 7-bit elements and their valid bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_valid[i] = emit_full || (pending[2:0] > 3'(i));
    end
  end

  assign write_ram = xi[3];
  assign write_addr = {xi[2:0], word};
  assign write_data = {word_valid, buffer[7], buffer[6], buffer[5], buffer[4], buffer[3], buffer[2], buffer[1], buffer[0]};
  assign finish_slot = slot;
  assign finish_xi = xi;
  assign finish_count = total;

endmodule
