module vec_decode
  import vec_pkg::*;
(
  input  logic [2:0] op_class,
  input  logic [3:0] func,
  input  logic [4:0] vd,
  input  logic [4:0] vs1,
  input  logic [4:0] vs2,
  input  logic       listed,
  input  logic       scalar_en,
  input  logic       reserved_set,
  output logic       illegal,
  output logic       overlap,
  output logic       elementwise,
  output logic       listed_op,
  output logic       mask_load,
  output logic       beats,
  output logic       writes_vd,
  output logic       reads_vs1,
  output logic       reads_vs2,
  output logic       reads_vs3,
  output logic       reads_xi,
  output logic       writes_xi
);

  logic is_fp;
  logic is_int;
  logic is_indexed;

  assign is_fp = op_class == CLASS_FP;
  assign is_int = op_class == CLASS_INT;
  assign is_indexed = (op_class == CLASS_GATHER) || (op_class == CLASS_SCATTER);

  // status
  assign illegal = (op_class == 3'd7) || reserved_set || (is_fp && (func > FP_FMUL)) || (is_int && (func > INT_MOV));
  assign overlap = is_indexed && !reserved_set && ((vd == vs1) || (vd == vs2));

  // kind of work
  assign elementwise = !op_class[2];
  assign listed_op = elementwise && listed;
  assign mask_load = op_class == CLASS_MASK;
  assign beats = (op_class == CLASS_LOAD) || (op_class == CLASS_STORE);

  // Registers named by the micro-op. Illegal and overlapping micro-ops keep theirs, so they
  // wait on the scoreboard like any other, which keeps the status out of the port path.
  assign writes_vd = op_class <= CLASS_LOAD;
  assign reads_vs1 = elementwise || (op_class == CLASS_STORE);
  assign reads_vs2 = is_indexed || ((is_fp || (is_int && (func != INT_MOV))) && !scalar_en);
  assign reads_vs3 = is_fp && (func <= FP_FNMADD);
  assign reads_xi = listed_op;
  assign writes_xi = mask_load;

endmodule
