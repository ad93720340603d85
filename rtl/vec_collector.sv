module vec_collector
  import vec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   opnd_valid,
  input  logic [2*COLLECTOR_DEPTH-1:0] opnd_entry,
  input  logic [5:0]                   opnd_slot,
  input  logic [1:0]                   opnd_last,
  input  logic [9:0]                   opnd_op,
  input  logic [2*TAG_BITS-1:0]        opnd_tag,
  input  logic [63:0]                  opnd_data,
  output logic                         issue_valid,
  output logic [4:0]                   issue_op,
  output logic [TAG_BITS-1:0]          issue_tag,
  output logic [31:0]                  issue_a,
  output logic [31:0]                  issue_b,
  output logic [31:0]                  issue_c
);

  localparam int PORTS = 2;
  localparam int OPERANDS = 3;

  // entries
  logic [31:0]         operand [COLLECTOR_DEPTH][OPERANDS];
  logic [4:0]          entry_op [COLLECTOR_DEPTH];
  logic [TAG_BITS-1:0] entry_tag [COLLECTOR_DEPTH];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < COLLECTOR_DEPTH; entry++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (opnd_valid[port] && opnd_entry[COLLECTOR_DEPTH*port+entry]) begin
          entry_op[entry] <= opnd_op[5*port +: 5];
          entry_tag[entry] <= opnd_tag[TAG_BITS*port +: TAG_BITS];
          for (int slot = 0; slot < OPERANDS; slot++) begin
            if (opnd_slot[OPERANDS*port+slot]) begin
              operand[entry][slot] <= opnd_data[32*port +: 32];
            end
          end
        end
      end
    end
  end

  // issue the completed entry in the next cycle
  // the entry select is kept once for each operand and once for the op and
  // tag, so that no copy drives more than about 32 multiplexers.
  localparam int SELECT_COPIES = OPERANDS + 1;

  logic [COLLECTOR_DEPTH-1:0] issue_entry [SELECT_COPIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |(opnd_valid & opnd_last);
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (opnd_valid[0] && opnd_last[0]) begin
        issue_entry[copy] <= opnd_entry[0 +: COLLECTOR_DEPTH];
      end else begin
        issue_entry[copy] <= opnd_entry[COLLECTOR_DEPTH +: COLLECTOR_DEPTH];
      end
    end
  end

  // entry read
  always_comb begin
    issue_op = '0;
    issue_tag = '0;
    issue_a = '0;
    issue_b = '0;
    issue_c = '0;
    for (int entry = 0; entry < COLLECTOR_DEPTH; entry++) begin
      if (issue_entry[OPERANDS][entry]) begin
        issue_op = issue_op | entry_op[entry];
        issue_tag = issue_tag | entry_tag[entry];
      end
      if (issue_entry[0][entry]) begin
        issue_a = issue_a | operand[entry][0];
      end
      if (issue_entry[1][entry]) begin
        issue_b = issue_b | operand[entry][1];
      end
      if (issue_entry[2][entry]) begin
        issue_c = issue_c | operand[entry][2];
      end
    end
  end

endmodule
