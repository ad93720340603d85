`timescale 1ns / 1ps

module vec_part_tb;
  import vec_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.3;
    forever #2 ring_clk = !ring_clk;
  end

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

  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h expected %h", what, got, expected);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // result monitor: cycle in which each lane's result is on the port
  int result_cycle [2];
  logic [31:0] result_value [2];
  logic [9:0]  result_tag [2];
  int result_count [2];

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (core_rst_n && res_valid[lane] === 1'b1) begin
        result_cycle[lane] = cycle;
        result_value[lane] = res_data[32*lane +: 32];
        result_tag[lane] = res_tag[10*lane +: 10];
        result_count[lane]++;
      end
    end
  end

  // one operand on a port for one cycle
  task automatic operand(input int port, input int entry, input int slot, input logic last, input logic [4:0] op, input logic [9:0] tag, input logic [31:0] data);
    opnd_valid[port] = 1'b1;
    opnd_entry[COLLECTOR_DEPTH*port +: COLLECTOR_DEPTH] = COLLECTOR_DEPTH'(1 << entry);
    opnd_slot[3*port +: 3] = 3'(1 << slot);
    opnd_last[port] = last;
    opnd_op[5*port +: 5] = op;
    opnd_tag[10*port +: 10] = tag;
    opnd_data[32*port +: 32] = data;
  endtask

  task automatic operands_idle();
    opnd_valid = '0;
    opnd_last = '0;
  endtask

  // ring frames
  logic [7:0] ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] data, output logic [7:0] header_out, output logic [7:0] data_out);
    int waited;
    ring_seen.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_seen.size() < 2 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_seen.size() < 2) begin
      errors++;
      $display("FAIL ring frame %h %h did not come back", header, data);
      header_out = 'x;
      data_out = 'x;
    end else begin
      header_out = ring_seen[0];
      data_out = ring_seen[1];
    end
  endtask

  initial begin
    logic [7:0] header;
    logic [7:0] data;
    int         last_cycle;

    result_count = '{0, 0};
    core_cycles(4);
    @(negedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(40);

    // control outputs known after reset
    check("res_valid after reset", 64'(res_valid), 64'd0);
    check("ring_out_valid after reset", 64'(ring_out_valid), 64'd0);
    check("scan_out", 64'(scan_out), 64'd0);

    // bank 2: write both halves of word 5, then read them back
    bank_wr_en = 4'b0100;
    bank_wr_addr[14 +: 7] = 7'd5;
    bank_wr_hi = 4'b0000;
    bank_wr_data[64 +: 32] = 32'h1111_2222;
    core_cycles(1);
    bank_wr_hi = 4'b0100;
    bank_wr_data[64 +: 32] = 32'h3333_4444;
    core_cycles(1);
    bank_wr_en = '0;
    core_cycles(1);
    bank_rd_en = 4'b0100;
    bank_rd_addr[14 +: 7] = 7'd5;
    bank_rd_hi = 4'b0000;
    core_cycles(1);
    bank_rd_hi = 4'b0100;
    core_cycles(1);
    bank_rd_en = '0;
    bank_rd_hi = '0;
    check("bank low half one cycle after the macro read", 64'(bank_rd_data[64 +: 32]), 64'h1111_2222);
    core_cycles(1);
    check("bank high half", 64'(bank_rd_data[64 +: 32]), 64'h3333_4444);
    core_cycles(3);
    check("bank read data held", 64'(bank_rd_data[64 +: 32]), 64'h3333_4444);

    // lane 0: fmadd 1.5 * 2.0 + 0.25 over two cycles on both ports, entry 2
    operand(0, 2, 0, 1'b0, 5'h00, 10'h2A5, 32'h3FC0_0000);
    operand(1, 2, 1, 1'b0, 5'h00, 10'h2A5, 32'h4000_0000);
    core_cycles(1);
    operands_idle();
    operand(1, 2, 2, 1'b1, 5'h00, 10'h2A5, 32'h3E80_0000);
    last_cycle = cycle;
    core_cycles(1);
    operands_idle();

    // lane 1: integer sub in one cycle, entry 1
    operand(2, 1, 0, 1'b0, 5'h11, 10'h0C3, 32'd100);
    operand(3, 1, 1, 1'b1, 5'h11, 10'h0C3, 32'd58);
    core_cycles(1);
    operands_idle();
    core_cycles(8);
    check("lane 0 result cycle", 64'(result_cycle[0] - last_cycle), 64'd5);
    check("lane 0 result", 64'(result_value[0]), 64'h4050_0000);
    check("lane 0 tag", 64'(result_tag[0]), 64'h2A5);
    check("lane 1 result cycle", 64'(result_cycle[1] - last_cycle), 64'd6);
    check("lane 1 result", 64'(result_value[1]), 64'd42);
    check("lane 1 tag", 64'(result_tag[1]), 64'h0C3);

    // back-to-back elements on lane 0, one a cycle, every entry in turn
    for (int element = 0; element < 4; element++) begin
      operand(0, element % COLLECTOR_DEPTH, 0, 1'b0, 5'h10, 10'(element), 32'(element * 3));
      operand(1, element % COLLECTOR_DEPTH, 1, 1'b1, 5'h10, 10'(element), 32'd1000);
      core_cycles(1);
    end
    operands_idle();
    core_cycles(8);
    check("lane 0 results", 64'(result_count[0]), 64'd5);
    check("lane 0 last result", 64'(result_value[0]), 64'd1009);

    // ring: write CTRL of the first node, read it back, then read the count
    ring_frame(8'b000_1_0_000, 8'h03, header, data);
    check("CTRL write header", 64'(header), 64'b000_1_1_000);
    check("CTRL write data", 64'(data), 64'h03);
    core_cycles(40);
    check("core copy of CTRL", 64'(dut.clock_force), 64'h3);
    ring_frame(8'b000_0_0_000, 8'h00, header, data);
    check("CTRL read", 64'(data), 64'h03);
    ring_frame(8'b000_0_0_001, 8'h00, header, data);
    check("STAT0 read header", 64'(header), 64'b000_0_1_001);
    check("STAT0 read", 64'(data), 64'd6);
    ring_frame(8'b000_0_0_010, 8'h00, header, data);
    check("STAT1 read", 64'(data), 64'd0);
    ring_frame(8'b011_0_0_001, 8'h5A, header, data);
    check("forwarded header", 64'(header), 64'b010_0_0_001);
    check("forwarded data", 64'(data), 64'h5A);

    // a core reset alone: the copy returns to 0, then reloads from the ring register
    core_rst_n = 1'b0;
    core_cycles(2);
    check("core copy in reset", 64'(dut.clock_force), 64'h0);
    core_rst_n = 1'b1;
    core_cycles(60);
    check("core copy reloaded", 64'(dut.clock_force), 64'h3);
    ring_frame(8'b000_0_0_001, 8'h00, header, data);
    check("count cleared by core reset", 64'(data), 64'd0);

    // a ring reset alone: the copy follows the reset value
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_cycles(60);
    check("core copy after ring reset", 64'(dut.clock_force), 64'h0);

    $display("vec_part: %0d errors", errors);
    if (errors != 0) begin
      $error("vec_part: failures");
    end
    $finish;
  end

endmodule
