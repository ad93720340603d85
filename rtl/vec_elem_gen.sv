module vec_elem_gen
  import vec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic [3:0]           start_xi,
  input  logic                 start_listed,
  input  logic [3:0]           start_last_word,
  output logic [1:0]           read_enable,
  output logic [6:0]           read_addr,
  input  logic [1:0][63:0]     read_data,
  output logic                 grp_valid,
  input  logic                 grp_ready,
  output logic [SLOT_BITS-1:0] grp_slot,
  output logic [LANES-1:0]     grp_lane_valid,
  output logic [LANES*7-1:0]   grp_elem
);

  localparam int OP_BITS = SLOT_BITS + 4 + 1 + 4;
  localparam int DEPTH = SLOTS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic current_valid;
  logic [SLOT_BITS-1:0] current_slot;
  logic [3:0] current_xi;
  logic current_listed;
  logic [3:0] current_word;
  logic [3:0] current_last_word;

  logic [OP_BITS-1:0] waiting [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] waiting_count;
  logic [OP_BITS-1:0] waiting_head;
  logic push;
  logic pop;

  logic out_valid;
  logic [SLOT_BITS-1:0] out_slot;
  logic out_dense;
  logic out_ram;
  logic [3:0] out_word;

  logic out_free;
  logic next_valid;
  logic [SLOT_BITS-1:0] next_slot;
  logic [3:0] next_xi;
  logic next_listed;
  logic [3:0] next_word;
  logic [3:0] next_last_word;
  logic next_is_last;
  logic launch;
  logic [63:0] ram_word;

  // next word from the current micro-op or from one issuing now
  assign out_free = !out_valid || grp_ready;
  assign next_valid = current_valid || start;
  assign next_slot = current_valid ? current_slot : start_slot;
  assign next_xi = current_valid ? current_xi : start_xi;
  assign next_listed = current_valid ? current_listed : start_listed;
  assign next_word = current_valid ? current_word : 4'd0;
  assign next_last_word = current_valid ? current_last_word : start_last_word;
  assign next_is_last = next_word == next_last_word;
  assign launch = out_free && next_valid;

  // index word read, held by the ram until the next read
  assign read_enable[0] = launch && next_listed && !next_xi[3];
  assign read_enable[1] = launch && next_listed && next_xi[3];
  assign read_addr = {next_xi[2:0], next_word};

  // micro-ops waiting behind the current one
  assign waiting_head = waiting[read_pointer];
  assign pop = current_valid && launch && next_is_last && (waiting_count != '0);
  assign push = start && current_valid && !(launch && next_is_last && (waiting_count == '0));

  always_ff @(posedge clk) begin
    if (push) begin
      waiting[write_pointer] <= {start_slot, start_xi, start_listed, start_last_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      waiting_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        waiting_count <= waiting_count + 1'b1;
      end else if (pop && !push) begin
        waiting_count <= waiting_count - 1'b1;
      end
    end
  end

  // current micro-op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (launch && next_is_last) begin
      current_valid <= current_valid && (pop || start);
    end else begin
      current_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && next_is_last) begin
      if (pop) begin
        {current_slot, current_xi, current_listed, current_last_word} <= waiting_head;
      end else begin
        {current_slot, current_xi, current_listed, current_last_word} <= {start_slot, start_xi, start_listed, start_last_word};
      end
      current_word <= 4'd0;
    end else begin
      current_slot <= next_slot;
      current_xi <= next_xi;
      current_listed <= next_listed;
      current_last_word <= next_last_word;
      current_word <= launch ? next_word + 1'b1 : next_word;
    end
  end

  // group register, with listed words straight from the ram
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      out_slot <= next_slot;
      out_dense <= !next_listed;
      out_ram <= next_xi[3];
      out_word <= next_word;
    end
  end

  assign ram_word = out_ram ? read_data[1] : read_data[0];
  assign grp_valid = out_valid;
  assign grp_slot = out_slot;

  always_comb begin
    if (out_dense) begin
      grp_lane_valid = '1;
      for (int i = 0; i < LANES; i++) begin
        grp_elem[i*7 +: 7] = {out_word, 3'(i)};
      end
    end else begin
      grp_lane_valid = ram_word[63:56];
      grp_elem = ram_word[55:0];
    end
  end

endmodule
