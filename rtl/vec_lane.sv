module vec_lane
  import vec_pkg::*;
(
  input  logic                clk,
  input  logic                pipeline_clk,
  input  logic                rst_n,
  input  logic                issue_valid,
  input  logic [4:0]          issue_op,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [31:0]         issue_a,
  input  logic [31:0]         issue_b,
  input  logic [31:0]         issue_c,
  output logic                busy,
  output logic                res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [31:0]         res_data
);

  // valid bits on the free clock, so that a reset reaches them
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      res_valid <= s3_valid;
    end
  end

  assign busy = issue_valid || s1_valid || s2_valid || s3_valid;

  // units
  logic [31:0] fma_result;
  logic [31:0] alu_result;

  vec_fma u_fma (
    .clk(pipeline_clk),
    .func(issue_op[3:0]),
    .operand_a(issue_a),
    .operand_b(issue_b),
    .operand_c(issue_c),
    .result(fma_result)
  );

  vec_alu u_alu (
    .clk(pipeline_clk),
    .func(issue_op[3:0]),
    .operand_a(issue_a),
    .operand_b(issue_b),
    .result(alu_result)
  );

  // tag and unit follow the element
  logic                s1_integer;
  logic                s2_integer;
  logic                s3_integer;
  logic [TAG_BITS-1:0] s1_tag;
  logic [TAG_BITS-1:0] s2_tag;
  logic [TAG_BITS-1:0] s3_tag;

  always_ff @(posedge pipeline_clk) begin
    s1_integer <= issue_op[4];
    s2_integer <= s1_integer;
    s3_integer <= s2_integer;
    s1_tag <= issue_tag;
    s2_tag <= s1_tag;
    s3_tag <= s2_tag;
  end

  // result register
  always_ff @(posedge pipeline_clk) begin
    res_tag <= s3_tag;
    res_data <= s3_integer ? alu_result : fma_result;
  end

endmodule
