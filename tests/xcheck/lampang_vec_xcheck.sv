`timescale 1ns / 1ps

module lampang_vec_xcheck;

  `include "xcheck_clocks.svh"

  // micro-ops: mask load, an empty listed op, load, store, listed add, store
  localparam logic [63:0] UOP_MASK_LOAD = 64'd6 | (64'd1 << 27) | (64'd1 << 33);
  localparam logic [63:0] UOP_EMPTY_ADD = 64'd1 | (64'd3 << 7) | (64'd4 << 12) | (64'd5 << 17)
                                        | (64'd2 << 27) | (64'd1 << 31) | (64'd2 << 33);
  localparam logic [63:0] UOP_LOAD = 64'd4 | (64'd6 << 7) | (64'd3 << 33);
  localparam logic [63:0] UOP_STORE = 64'd5 | (64'd6 << 12) | (64'd4 << 33);
  localparam logic [63:0] UOP_LISTED_ADD = 64'd1 | (64'd7 << 7) | (64'd6 << 12) | (64'd6 << 17)
                                         | (64'd1 << 27) | (64'd1 << 31) | (64'd5 << 33);
  localparam logic [63:0] UOP_STORE_SUM = 64'd5 | (64'd7 << 12) | (64'd6 << 33);
  localparam int UOPS = 6;
  localparam int LOAD_BEATS = 16;
  localparam int STORE_BEATS = 32;

  // ring frames: CTRL write of node 1, STAT0 of the master and of node 2, CTRL read of node 1
  localparam int FRAMES = 4;
  localparam logic [15:0] FRAME_LIST [FRAMES] = '{16'b001_1_0_000_00000011, 16'b000_0_0_001_00000000,
                                                  16'b010_0_0_001_00000000, 16'b001_0_0_000_00000000};
  localparam int MASTER_STATUS_FRAME = 1;

  logic sq_uop_valid = 1'b0;
  logic sq_uop_ready;
  logic [63:0] sq_uop_data = '0;
  logic [31:0] sq_scalar = '0;
  logic sq_mask_valid = 1'b0;
  logic sq_mask_ready;
  logic [127:0] sq_mask_data = '0;
  logic sq_cpl_valid;
  logic [15:0] sq_cpl_data;
  logic ls_ld_valid = 1'b0;
  logic ls_ld_ready;
  logic [255:0] ls_ld_data = '0;
  logic ls_st_valid;
  logic ls_st_ready = 1'b1;
  logic [255:0] ls_st_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [24:0] scan_out;

  lampang_vec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sq_uop_valid(sq_uop_valid),
    .sq_uop_ready(sq_uop_ready),
    .sq_uop_data(sq_uop_data),
    .sq_scalar(sq_scalar),
    .sq_mask_valid(sq_mask_valid),
    .sq_mask_ready(sq_mask_ready),
    .sq_mask_data(sq_mask_data),
    .sq_cpl_valid(sq_cpl_valid),
    .sq_cpl_data(sq_cpl_data),
    .ls_ld_valid(ls_ld_valid),
    .ls_ld_ready(ls_ld_ready),
    .ls_ld_data(ls_ld_data),
    .ls_st_valid(ls_st_valid),
    .ls_st_ready(ls_st_ready),
    .ls_st_data(ls_st_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(25'd0),
    .scan_out(scan_out)
  );

  // control outputs of the core domain
  localparam int CORE_OUTPUTS = 5;
  localparam string core_names [CORE_OUTPUTS] = '{"sq_uop_ready", "sq_mask_ready", "sq_cpl_valid",
                                                  "ls_ld_ready", "ls_st_valid"};
  logic [CORE_OUTPUTS-1:0] core_outputs;

  assign core_outputs = {ls_st_valid, ls_ld_ready, sq_cpl_valid, sq_mask_ready, sq_uop_ready};

  // transfers since the traffic of each domain last started
  int  uops_accepted = 0;
  int  masks_accepted = 0;
  int  load_beats = 0;
  int  completions = 0;
  int  store_beats = 0;
  int  ring_bytes = 0;
  bit  core_midway = 1'b0;
  bit  ring_midway = 1'b0;
  bit  core_sent = 1'b0;
  bit  ring_sent = 1'b0;

  always @(core_sample) begin
    if (sq_uop_valid && sq_uop_ready === 1'b1) uops_accepted++;
    if (sq_mask_valid && sq_mask_ready === 1'b1) masks_accepted++;
    if (ls_ld_valid && ls_ld_ready === 1'b1) load_beats++;
    if (sq_cpl_valid === 1'b1) completions++;
    if (ls_st_valid === 1'b1 && ls_st_ready) store_beats++;
  end

  always @(ring_sample) begin
    if (ring_out_valid === 1'b1) ring_bytes++;
  end

  // core traffic
  logic [63:0] uop_list [UOPS] = '{UOP_MASK_LOAD, UOP_EMPTY_ADD, UOP_LOAD, UOP_STORE, UOP_LISTED_ADD, UOP_STORE_SUM};
  event core_go;

  task automatic send_uops();
    for (int i = 0; i < UOPS; i++) begin
      sq_uop_valid = 1'b1;
      sq_uop_data = uop_list[i];
      do @(core_sample); while (sq_uop_ready !== 1'b1);
      if (i == 2) core_midway = 1'b1;
      @(negedge core_clk);
    end
    sq_uop_valid = 1'b0;
  endtask

  task automatic send_mask();
    sq_mask_valid = 1'b1;
    sq_mask_data = {32{4'h9}};
    do @(core_sample); while (sq_mask_ready !== 1'b1);
    @(negedge core_clk);
    sq_mask_valid = 1'b0;
  endtask

  task automatic send_load_beats();
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      ls_ld_valid = 1'b1;
      for (int i = 0; i < 8; i++) ls_ld_data[32*i +: 32] = 32'(8 * beat + i);
      do @(core_sample); while (ls_ld_ready !== 1'b1);
      @(negedge core_clk);
    end
    ls_ld_valid = 1'b0;
  endtask

  always @(core_go) begin : core_traffic
    fork
      send_uops();
      send_mask();
      send_load_beats();
    join
    core_sent = 1'b1;
  end

  task automatic start_core_traffic();
    uops_accepted = 0;
    masks_accepted = 0;
    load_beats = 0;
    completions = 0;
    store_beats = 0;
    core_midway = 1'b0;
    core_sent = 1'b0;
    -> core_go;
  endtask

  task automatic stop_core_traffic();
    disable core_traffic;
    sq_uop_valid = 1'b0;
    sq_mask_valid = 1'b0;
    ls_ld_valid = 1'b0;
  endtask

  function automatic bit core_traffic_done();
    return core_sent && completions == UOPS && store_beats == STORE_BEATS;
  endfunction

  // ring traffic, each frame waiting for its two bytes to come round
  event ring_go;

  task automatic ring_frame(input logic [15:0] frame, input bit midway);
    int expected;
    int waited;

    expected = ring_bytes + 2;
    ring_in_valid = 1'b1;
    ring_in_data = frame[15:8];
    @(negedge ring_clk);
    ring_in_data = frame[7:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (midway) ring_midway = 1'b1;
    waited = 0;
    while (ring_bytes < expected && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  always @(ring_go) begin : ring_traffic
    for (int frame = 0; frame < FRAMES; frame++) begin
      ring_frame(FRAME_LIST[frame], frame == MASTER_STATUS_FRAME);
    end
    ring_sent = 1'b1;
  end

  task automatic start_ring_traffic();
    ring_bytes = 0;
    ring_midway = 1'b0;
    ring_sent = 1'b0;
    -> ring_go;
  endtask

  task automatic stop_ring_traffic();
    disable ring_traffic;
    ring_in_valid = 1'b0;
  endtask

  function automatic bit ring_traffic_done();
    return ring_sent && ring_bytes == 2 * FRAMES;
  endfunction

  function automatic string traffic_summary();
    return $sformatf("%0d micro-ops, %0d masks, %0d load beats, %0d completions, %0d store beats, %0d of %0d ring bytes",
                     uops_accepted, masks_accepted, load_beats, completions, store_beats, ring_bytes, 2 * FRAMES);
  endfunction

  `include "xcheck_runs.svh"

endmodule
