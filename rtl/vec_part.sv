module vec_part
  import vec_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     ring_clk,
  input  logic                                     ring_rst_n,
  input  logic [BANKS_PER_PART-1:0]                bank_rd_en,
  input  logic [BANKS_PER_PART*BANK_ADDR_BITS-1:0] bank_rd_addr,
  input  logic [BANKS_PER_PART-1:0]                bank_rd_hi,
  output logic [BANKS_PER_PART*32-1:0]             bank_rd_data,
  input  logic [BANKS_PER_PART-1:0]                bank_wr_en,
  input  logic [BANKS_PER_PART*BANK_ADDR_BITS-1:0] bank_wr_addr,
  input  logic [BANKS_PER_PART-1:0]                bank_wr_hi,
  input  logic [BANKS_PER_PART*32-1:0]             bank_wr_data,
  input  logic [3:0]                               opnd_valid,
  input  logic [4*COLLECTOR_DEPTH-1:0]             opnd_entry,
  input  logic [11:0]                              opnd_slot,
  input  logic [3:0]                               opnd_last,
  input  logic [19:0]                              opnd_op,
  input  logic [4*TAG_BITS-1:0]                    opnd_tag,
  input  logic [127:0]                             opnd_data,
  output logic [LANES_PER_PART-1:0]                res_valid,
  output logic [LANES_PER_PART*TAG_BITS-1:0]       res_tag,
  output logic [LANES_PER_PART*32-1:0]             res_data,
  input  logic                                     ring_in_valid,
  input  logic [7:0]                               ring_in_data,
  output logic                                     ring_out_valid,
  output logic [7:0]                               ring_out_data,
  input  logic                                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                               scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // banks
  vec_bank_if u_bank_if (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rd_en(bank_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_hi(bank_rd_hi),
    .rd_data(bank_rd_data),
    .wr_en(bank_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_hi(bank_wr_hi),
    .wr_data(bank_wr_data)
  );

  // configuration
  logic [LANES_PER_PART-1:0] clock_force;
  logic [31:0]               issued_count;

  vec_ring_node #(.CTRL_BITS(LANES_PER_PART)) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ctrl(clock_force),
    .status_count(issued_count)
  );

  // lanes and their collectors
  logic [LANES_PER_PART-1:0] issue_valid;

  for (genvar lane = 0; lane < LANES_PER_PART; lane++) begin : g_lane
    logic [4:0]          issue_op;
    logic [TAG_BITS-1:0] issue_tag;
    logic [31:0]         issue_a;
    logic [31:0]         issue_b;
    logic [31:0]         issue_c;
    logic                busy;
    logic                pipeline_clk;

    vec_collector u_collector (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .opnd_valid(opnd_valid[2*lane +: 2]),
      .opnd_entry(opnd_entry[2*COLLECTOR_DEPTH*lane +: 2*COLLECTOR_DEPTH]),
      .opnd_slot(opnd_slot[6*lane +: 6]),
      .opnd_last(opnd_last[2*lane +: 2]),
      .opnd_op(opnd_op[10*lane +: 10]),
      .opnd_tag(opnd_tag[2*TAG_BITS*lane +: 2*TAG_BITS]),
      .opnd_data(opnd_data[64*lane +: 64]),
      .issue_valid(issue_valid[lane]),
      .issue_op(issue_op),
      .issue_tag(issue_tag),
      .issue_a(issue_a),
      .issue_b(issue_b),
      .issue_c(issue_c)
    );

    vec_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(busy || clock_force[lane]),
      .test_enable(scan_en),
      .gated_clk(pipeline_clk)
    );

    vec_lane u_lane (
      .clk(core_clk),
      .pipeline_clk(pipeline_clk),
      .rst_n(core_rst_n),
      .issue_valid(issue_valid[lane]),
      .issue_op(issue_op),
      .issue_tag(issue_tag),
      .issue_a(issue_a),
      .issue_b(issue_b),
      .issue_c(issue_c),
      .busy(busy),
      .res_valid(res_valid[lane]),
      .res_tag(res_tag[TAG_BITS*lane +: TAG_BITS]),
      .res_data(res_data[32*lane +: 32])
    );
  end

  // status count: elements issued by both lanes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issued_count <= 32'd0;
    end else begin
      issued_count <= issued_count + 32'(issue_valid[0]) + 32'(issue_valid[1]);
    end
  end

endmodule
