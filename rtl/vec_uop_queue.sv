module vec_uop_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_uop,
  input  logic [31:0] push_scalar,
  output logic        full,
  input  logic        pop,
  output logic        head_valid,
  output logic [2:0]  head_class,
  output logic [3:0]  head_func,
  output logic [4:0]  head_vd,
  output logic [4:0]  head_vs1,
  output logic [4:0]  head_vs2,
  output logic [4:0]  head_vs3,
  output logic [3:0]  head_xi,
  output logic        head_scalar_en,
  output logic [13:0] head_tag,
  output logic [31:0] head_scalar,
  output logic        illegal,
  output logic        overlap,
  output logic        elementwise,
  output logic        listed_op,
  output logic        mask_load,
  output logic        beats,
  output logic        writes_vd,
  output logic        reads_vs1,
  output logic        reads_vs2,
  output logic        reads_vs3,
  output logic        reads_xi,
  output logic        writes_xi,
  output logic [23:0] next_regs,
  output logic [5:0]  next_use
);

  // the head register and seven entries behind it make eight
  localparam int ENTRIES = 7;
  localparam int ENTRY_BITS = 32 + 1 + 47;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] stored;
  logic [3:0] total;

  logic [ENTRY_BITS-1:0] incoming;
  logic head_open;
  logic from_entries;
  logic bypass;
  logic store;
  logic [77:0] next_head;
  logic [ENTRY_BITS-1:0] oldest;
  logic [11:0] oldest_flags;
  logic [11:0] incoming_flags;
  logic [11:0] next_flags;

  assign incoming = {push_scalar, |push_uop[63:47], push_uop[46:0]};
  assign full = total == 4'd8;

  // refill the head from the oldest entry, or straight from the port
  assign head_open = !head_valid || pop;
  assign from_entries = head_open && (stored != 3'd0);
  assign bypass = head_open && (stored == 3'd0) && push;
  assign store = push && !bypass;

  // The read pointer wraps at ENTRIES - 1 and never holds 7 after a reset.
  // That value reads entry 0, so that no read passes the end of the array.
  always_comb begin
    oldest = entry[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (read_pointer == 3'(e)) begin
        oldest = entry[e];
      end
    end
  end

  // the listed and reserved bits live on as flags alone
  assign next_head = (stored != 3'd0) ? {oldest[79:48], oldest[46:32], oldest[30:0]} : {incoming[79:48], incoming[46:32], incoming[30:0]};

  // both candidates are decoded ahead of the late choice between them
  vec_decode u_decode_oldest (
    .op_class     (oldest[2:0]),
    .func         (oldest[6:3]),
    .vd           (oldest[11:7]),
    .vs1          (oldest[16:12]),
    .vs2          (oldest[21:17]),
    .listed       (oldest[31]),
    .scalar_en    (oldest[32]),
    .reserved_set (oldest[47]),
    .illegal      (oldest_flags[11]),
    .overlap      (oldest_flags[10]),
    .elementwise  (oldest_flags[9]),
    .listed_op    (oldest_flags[8]),
    .mask_load    (oldest_flags[7]),
    .beats        (oldest_flags[6]),
    .writes_vd    (oldest_flags[5]),
    .reads_vs1    (oldest_flags[4]),
    .reads_vs2    (oldest_flags[3]),
    .reads_vs3    (oldest_flags[2]),
    .reads_xi     (oldest_flags[1]),
    .writes_xi    (oldest_flags[0])
  );

  vec_decode u_decode_incoming (
    .op_class     (incoming[2:0]),
    .func         (incoming[6:3]),
    .vd           (incoming[11:7]),
    .vs1          (incoming[16:12]),
    .vs2          (incoming[21:17]),
    .listed       (incoming[31]),
    .scalar_en    (incoming[32]),
    .reserved_set (incoming[47]),
    .illegal      (incoming_flags[11]),
    .overlap      (incoming_flags[10]),
    .elementwise  (incoming_flags[9]),
    .listed_op    (incoming_flags[8]),
    .mask_load    (incoming_flags[7]),
    .beats        (incoming_flags[6]),
    .writes_vd    (incoming_flags[5]),
    .reads_vs1    (incoming_flags[4]),
    .reads_vs2    (incoming_flags[3]),
    .reads_vs3    (incoming_flags[2]),
    .reads_xi     (incoming_flags[1]),
    .writes_xi    (incoming_flags[0])
  );

  assign next_flags = (stored != 3'd0) ? oldest_flags : incoming_flags;

  // what the head would be if it were loaded now, for the scoreboard
  assign next_regs = next_head[30:7];
  assign next_use = {next_flags[0], next_flags[1], next_flags[2], next_flags[3], next_flags[4], next_flags[5]};

  // entries behind the head
  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_entries) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store && !from_entries) begin
        stored <= stored + 3'd1;
      end else if (from_entries && !store) begin
        stored <= stored - 3'd1;
      end
    end
  end

  // head register with its decoded fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= from_entries || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_class <= next_head[2:0];
      head_func <= next_head[6:3];
      head_vd <= next_head[11:7];
      head_vs1 <= next_head[16:12];
      head_vs2 <= next_head[21:17];
      head_vs3 <= next_head[26:22];
      head_xi <= next_head[30:27];
      head_scalar_en <= next_head[31];
      head_tag <= next_head[45:32];
      head_scalar <= next_head[77:46];
      {illegal, overlap, elementwise, listed_op, mask_load, beats, writes_vd, reads_vs1, reads_vs2, reads_vs3, reads_xi, writes_xi} <= next_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else if (push && !pop) begin
      total <= total + 4'd1;
    end else if (pop && !push) begin
      total <= total - 4'd1;
    end
  end

endmodule
