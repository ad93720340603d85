`timescale 1ns / 1ps

module vec_part_xcheck;
  import vec_pkg::*;

  `include "xcheck_clocks.svh"

  localparam int RESULTS = 6;

  // ring frames to this node: CTRL write and read, STAT0 read, one frame passed on
  localparam int FRAMES = 4;
  localparam logic [15:0] FRAME_LIST [FRAMES] = '{16'b000_1_0_000_00000011, 16'b000_0_0_000_00000000,
                                                  16'b000_0_0_001_00000000, 16'b011_0_0_001_01011010};
  localparam int STATUS_FRAME = 2;

  logic [3:0]                   bank_rd_en = '0;
  logic [27:0]                  bank_rd_addr = '0;
  logic [3:0]                   bank_rd_hi = '0;
  logic [127:0]                 bank_rd_data;
  logic [3:0]                   bank_wr_en = '0;
  logic [27:0]                  bank_wr_addr = '0;
  logic [3:0]                   bank_wr_hi = '0;
  logic [127:0]                 bank_wr_data = '0;
  logic [3:0]                   opnd_valid = '0;
  logic [4*COLLECTOR_DEPTH-1:0] opnd_entry = '0;
  logic [11:0]                  opnd_slot = '0;
  logic [3:0]                   opnd_last = '0;
  logic [19:0]                  opnd_op = '0;
  logic [39:0]                  opnd_tag = '0;
  logic [127:0]                 opnd_data = '0;
  logic [1:0]                   res_valid;
  logic [19:0]                  res_tag;
  logic [63:0]                  res_data;
  logic                         ring_in_valid = 1'b0;
  logic [7:0]                   ring_in_data = '0;
  logic                         ring_out_valid;
  logic [7:0]                   ring_out_data;
  logic [4:0]                   scan_out;

  vec_part dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_hi(bank_rd_hi),
    .bank_rd_data(bank_rd_data),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_hi(bank_wr_hi),
    .bank_wr_data(bank_wr_data),
    .opnd_valid(opnd_valid),
    .opnd_entry(opnd_entry),
    .opnd_slot(opnd_slot),
    .opnd_last(opnd_last),
    .opnd_op(opnd_op),
    .opnd_tag(opnd_tag),
    .opnd_data(opnd_data),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // control outputs of the core domain
  localparam int CORE_OUTPUTS = 2;
  localparam string core_names [CORE_OUTPUTS] = '{"res_valid[0]", "res_valid[1]"};
  logic [CORE_OUTPUTS-1:0] core_outputs;

  assign core_outputs = res_valid;

  // transfers since the traffic of each domain last started
  int results = 0;
  int ring_bytes = 0;
  bit core_midway = 1'b0;
  bit ring_midway = 1'b0;
  bit core_sent = 1'b0;
  bit ring_sent = 1'b0;

  always @(core_sample) begin
    results += int'(res_valid[0] === 1'b1) + int'(res_valid[1] === 1'b1);
  end

  always @(ring_sample) begin
    if (ring_out_valid === 1'b1) ring_bytes++;
  end

  // core traffic: a bank word written and read, then elements on both lanes
  event core_go;

  task automatic operand(input int port, input int entry, input int slot, input logic last,
                         input logic [4:0] op, input logic [9:0] tag, input logic [31:0] data);
    opnd_valid[port] = 1'b1;
    opnd_entry[COLLECTOR_DEPTH*port +: COLLECTOR_DEPTH] = COLLECTOR_DEPTH'(1 << entry);
    opnd_slot[3*port +: 3] = 3'(1 << slot);
    opnd_last[port] = last;
    opnd_op[5*port +: 5] = op;
    opnd_tag[10*port +: 10] = tag;
    opnd_data[32*port +: 32] = data;
  endtask

  task automatic idle_inputs();
    bank_rd_en = '0;
    bank_rd_hi = '0;
    bank_wr_en = '0;
    opnd_valid = '0;
    opnd_last = '0;
  endtask

  always @(core_go) begin : core_traffic
    // bank 2, word 5, both halves
    bank_wr_en = 4'b0100;
    bank_wr_addr[14 +: 7] = 7'd5;
    bank_wr_hi = 4'b0000;
    bank_wr_data[64 +: 32] = 32'h1111_2222;
    @(negedge core_clk);
    bank_wr_hi = 4'b0100;
    bank_wr_data[64 +: 32] = 32'h3333_4444;
    @(negedge core_clk);
    bank_wr_en = '0;
    bank_rd_en = 4'b0100;
    bank_rd_addr[14 +: 7] = 7'd5;
    bank_rd_hi = 4'b0000;
    @(negedge core_clk);
    bank_rd_hi = 4'b0100;
    @(negedge core_clk);
    idle_inputs();

    // lane 0 fmadd over two cycles, lane 1 integer sub
    operand(0, 2, 0, 1'b0, 5'h00, 10'h2A5, 32'h3FC0_0000);
    operand(1, 2, 1, 1'b0, 5'h00, 10'h2A5, 32'h4000_0000);
    @(negedge core_clk);
    idle_inputs();
    operand(1, 2, 2, 1'b1, 5'h00, 10'h2A5, 32'h3E80_0000);
    operand(2, 1, 0, 1'b0, 5'h11, 10'h0C3, 32'd100);
    operand(3, 1, 1, 1'b1, 5'h11, 10'h0C3, 32'd58);
    @(negedge core_clk);
    idle_inputs();
    core_midway = 1'b1;

    // lane 0, one element a cycle through every entry
    for (int element = 0; element < 4; element++) begin
      operand(0, element % COLLECTOR_DEPTH, 0, 1'b0, 5'h10, 10'(element), 32'(element * 3));
      operand(1, element % COLLECTOR_DEPTH, 1, 1'b1, 5'h10, 10'(element), 32'd1000);
      @(negedge core_clk);
    end
    idle_inputs();
    core_sent = 1'b1;
  end

  task automatic start_core_traffic();
    results = 0;
    core_midway = 1'b0;
    core_sent = 1'b0;
    -> core_go;
  endtask

  task automatic stop_core_traffic();
    disable core_traffic;
    idle_inputs();
  endtask

  function automatic bit core_traffic_done();
    return core_sent && results == RESULTS;
  endfunction

  // ring traffic, each frame waiting for its two bytes to come back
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
      ring_frame(FRAME_LIST[frame], frame == STATUS_FRAME);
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
    return $sformatf("%0d of %0d results, %0d of %0d ring bytes", results, RESULTS, ring_bytes, 2 * FRAMES);
  endfunction

  `include "xcheck_runs.svh"

endmodule
