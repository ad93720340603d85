module vec_fma_tb;

  localparam int MAX_CASES = 65536;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [3:0]  func;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;
  logic [31:0] result_register;

  always #5 clk = !clk;

  vec_fma dut (
    .clk(clk),
    .func(func),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .result(result)
  );

  // the lane's result register
  always_ff @(posedge clk) begin
    result_register <= result;
  end

  logic [3:0]  case_func [MAX_CASES];
  logic [31:0] case_a [MAX_CASES];
  logic [31:0] case_b [MAX_CASES];
  logic [31:0] case_c [MAX_CASES];
  logic [31:0] case_expected [MAX_CASES];
  int          case_count;
  int          errors;

  initial begin
    string path;
    int    file;
    int    fields;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    case_count = 0;
    while (case_count < MAX_CASES) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", case_func[case_count], case_a[case_count], case_b[case_count], case_c[case_count], case_expected[case_count]);
      if (fields != 5) begin
        break;
      end
      case_count++;
    end
    $fclose(file);
    if (case_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    // one case a cycle, checked LATENCY edges later
    errors = 0;
    for (int index = 0; index < case_count + LATENCY; index++) begin
      if (index < case_count) begin
        func = case_func[index];
        operand_a = case_a[index];
        operand_b = case_b[index];
        operand_c = case_c[index];
      end
      @(posedge clk);
      #1;
      if (index >= LATENCY - 1 && index - (LATENCY - 1) < case_count) begin
        int checked;
        checked = index - (LATENCY - 1);
        if (result_register !== case_expected[checked]) begin
          errors++;
          if (errors <= 20) begin
            $display("FAIL case %0d func %0d a %08x b %08x c %08x: got %08x expected %08x", checked, case_func[checked], case_a[checked], case_b[checked], case_c[checked], result_register, case_expected[checked]);
          end
        end
      end
    end

    $display("vec_fma: %0d cases, %0d errors", case_count, errors);
    if (errors != 0) begin
      $error("vec_fma: mismatches");
    end
    $finish;
  end

endmodule
