`timescale 1ns / 1ps

module lampang_vec_xcheck;

  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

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

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.015 ring_clk = ~ring_clk;
  end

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

  int cycle = 0;
  int ring_cycle = 0;
  int unknowns = 0;
  int completions = 0;
  int store_beats = 0;
  int ring_bytes = 0;

  // control outputs, from the second edge of the resets on
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= 2) begin
      if ($isunknown({sq_uop_ready, sq_mask_ready, sq_cpl_valid, ls_ld_ready, ls_st_valid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("cycle %0d: unknown control output: sq_uop_ready %b sq_mask_ready %b sq_cpl_valid %b ls_ld_ready %b ls_st_valid %b",
                   cycle, sq_uop_ready, sq_mask_ready, sq_cpl_valid, ls_ld_ready, ls_st_valid);
        end
      end
    end
    if (sq_cpl_valid === 1'b1) completions++;
    if (ls_st_valid === 1'b1 && ls_st_ready) store_beats++;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle >= 2 && $isunknown(ring_out_valid)) begin
      unknowns++;
      if (unknowns <= 10) $display("ring cycle %0d: ring_out_valid unknown", ring_cycle);
    end
    if (ring_out_valid === 1'b1) ring_bytes++;
  end

  // micro-ops
  logic [63:0] uop_list [UOPS];
  initial begin
    uop_list[0] = UOP_MASK_LOAD;
    uop_list[1] = UOP_EMPTY_ADD;
    uop_list[2] = UOP_LOAD;
    uop_list[3] = UOP_STORE;
    uop_list[4] = UOP_LISTED_ADD;
    uop_list[5] = UOP_STORE_SUM;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    for (int i = 0; i < UOPS; i++) begin
      sq_uop_valid = 1'b1;
      sq_uop_data = uop_list[i];
      @(posedge core_clk);
      while (sq_uop_ready !== 1'b1) @(posedge core_clk);
      @(negedge core_clk);
    end
    sq_uop_valid = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES + 20) @(negedge core_clk);
    sq_mask_valid = 1'b1;
    sq_mask_data = {32{4'h9}};
    @(posedge core_clk);
    while (sq_mask_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    sq_mask_valid = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES + 20) @(negedge core_clk);
    for (int beat = 0; beat < 16; beat++) begin
      ls_ld_valid = 1'b1;
      for (int i = 0; i < 8; i++) ls_ld_data[32*i +: 32] = 32'(8 * beat + i);
      @(posedge core_clk);
      while (ls_ld_ready !== 1'b1) @(posedge core_clk);
      @(negedge core_clk);
    end
    ls_ld_valid = 1'b0;
  end

  // one read of node 0 CTRL on the ring
  initial begin
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d completions, %0d store beats, %0d ring bytes, %0d unknown control outputs",
             completions, store_beats, ring_bytes, unknowns);
    if (unknowns != 0) $error("control outputs unknown after reset");
    else if (completions != UOPS || store_beats != 32 || ring_bytes != 2) $error("traffic did not complete");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
