module vec_compressor_tb;

  typedef struct {
    logic [127:0] mask;
    logic [3:0] xi;
    logic [2:0] slot;
    int started;
  } job_t;

  logic clk;
  logic rst_n;
  logic start;
  logic [2:0] start_slot;
  logic [3:0] start_xi;
  logic [127:0] start_mask;
  logic busy;
  logic write;
  logic write_ram;
  logic [6:0] write_addr;
  logic [63:0] write_data;
  logic finish;
  logic [2:0] finish_slot;
  logic [3:0] finish_xi;
  logic [7:0] finish_count;

  logic [63:0] ram [2][128];
  job_t jobs [$];
  int cycle;
  int words_written;
  int failures;
  int finished;
  int last_cycles;
  int most_extra_cycles;
  int half_jobs;
  int half_words;
  int half_cycles;

  vec_compressor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_slot   (start_slot),
    .start_xi     (start_xi),
    .start_mask   (start_mask),
    .busy         (busy),
    .write        (write),
    .write_ram    (write_ram),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .finish       (finish),
    .finish_slot  (finish_slot),
    .finish_xi    (finish_xi),
    .finish_count (finish_count)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  function automatic int ones(input logic [127:0] mask);
    int n;
    n = 0;
    for (int e = 0; e < 128; e++) begin
      n += int'(mask[e]);
    end
    return n;
  endfunction

  function automatic logic [127:0] random_mask(input int percent);
    logic [127:0] mask;
    for (int e = 0; e < 128; e++) begin
      mask[e] = ($urandom_range(99) < percent);
    end
    return mask;
  endfunction

  // index rams, write order and end of each mask
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      jobs.delete();
      words_written <= 0;
    end else begin
      if (write) begin
        check(jobs.size() != 0, "write with no mask started");
        if (jobs.size() != 0) begin
          check(write_ram == jobs[0].xi[3], "write to the wrong ram");
          check(write_addr == {jobs[0].xi[2:0], 4'(words_written)}, $sformatf("word %0d written at address %0d", words_written, write_addr));
        end
        ram[write_ram][write_addr] <= write_data;
        words_written <= words_written + 1;
      end
      if (finish) begin
        check(jobs.size() != 0, "finish with no mask started");
        if (jobs.size() != 0) begin
          check(finish_slot == jobs[0].slot, "finish names the wrong slot");
          check(finish_xi == jobs[0].xi, "finish names the wrong index register");
          check(finish_count == 8'(ones(jobs[0].mask)), $sformatf("count %0d, expected %0d", finish_count, ones(jobs[0].mask)));
          check(words_written + int'(write) == (ones(jobs[0].mask) + 7) / 8, "wrong number of words written");
          fork
            automatic job_t ended = jobs[0];
            automatic int took = cycle - jobs[0].started;
            verify_words(ended, took);
          join_none
          jobs.pop_front();
        end
        words_written <= 0;
      end
    end
  end

  // contents of each word, once the last one has landed
  task automatic verify_words(input job_t job, input int cycles);
    int expected [$];
    int words;
    @(negedge clk);
    for (int e = 0; e < 128; e++) begin
      if (job.mask[e]) begin
        expected.push_back(e);
      end
    end
    words = (expected.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] got;
      got = ram[job.xi[3]][{job.xi[2:0], 4'(w)}];
      for (int i = 0; i < 8; i++) begin
        int k;
        k = 8 * w + i;
        if (k < expected.size()) begin
          check(got[56 + i] == 1'b1, $sformatf("word %0d slot %0d not valid", w, i));
          check(int'(got[7*i +: 7]) == expected[k], $sformatf("word %0d slot %0d holds %0d, expected %0d", w, i, got[7*i +: 7], expected[k]));
        end else begin
          check(got[56 + i] == 1'b0, $sformatf("word %0d slot %0d valid past the end", w, i));
        end
      end
    end

    // a cycle that writes no word takes one of the four windows or ends the mask
    check(cycles <= words + 5, $sformatf("%0d cycles for %0d words", cycles, words));
    if (cycles - words > most_extra_cycles) begin
      most_extra_cycles = cycles - words;
    end
    last_cycles = cycles;
    finished++;
  endtask

  // start when idle or in the cycle that ends the previous mask, as issue does
  task automatic begin_mask(input logic [127:0] mask, input logic [3:0] xi, input logic [2:0] slot, input int gap);
    job_t job;
    repeat (gap) @(negedge clk);
    while (busy && !finish) begin
      @(negedge clk);
    end
    start = 1'b1;
    start_slot = slot;
    start_xi = xi;
    start_mask = mask;
    job.mask = mask;
    job.xi = xi;
    job.slot = slot;
    job.started = cycle;
    jobs.push_back(job);
    @(negedge clk);
    start = 1'b0;
    start_mask = 'x;
    check(busy, "busy low after start");
  endtask

  task automatic drain();
    while (busy || (jobs.size() != 0)) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  initial begin
    failures = 0;
    finished = 0;
    cycle = 0;
    most_extra_cycles = 0;
    rst_n = 1'b0;
    start = 1'b0;
    start_slot = '0;
    start_xi = '0;
    start_mask = '0;
    repeat (3) @(negedge clk);
    check(!busy && !write && !finish, "compressor active in reset");
    rst_n = 1'b1;

    // fixed patterns, one at a time
    begin_mask('0, 4'd0, 3'd1, 0);
    drain();
    begin_mask('1, 4'd15, 3'd2, 0);
    drain();
    check(last_cycles == 17, $sformatf("full mask took %0d cycles", last_cycles));
    begin_mask(128'd1, 4'd3, 3'd3, 0);
    begin_mask(128'd1 << 127, 4'd8, 3'd4, 0);
    begin_mask({64{2'b01}}, 4'd9, 3'd5, 0);
    begin_mask({64{2'b10}}, 4'd1, 3'd6, 0);
    begin_mask({64'd0, {64{1'b1}}}, 4'd2, 3'd7, 0);
    begin_mask({{64{1'b1}}, 64'd0}, 4'd10, 3'd0, 0);
    begin_mask({16{8'hff, 8'h00}}, 4'd11, 3'd1, 0);
    begin_mask({120'd0, 8'hff}, 4'd4, 3'd2, 0);
    begin_mask({8'hff, 120'd0}, 4'd5, 3'd2, 0);
    begin_mask({7'd0, {121{1'b1}}}, 4'd6, 3'd3, 0);
    begin_mask({{31{1'b0}}, 1'b1, {96{1'b0}}}, 4'd7, 3'd3, 0);
    drain();

    // random densities back to back
    half_jobs = 0;
    half_words = 0;
    half_cycles = cycle;
    for (int n = 0; n < 200; n++) begin
      logic [127:0] mask;
      mask = random_mask(50);
      begin_mask(mask, 4'(2 * (n % 8) + (n / 8) % 2), 3'(n), 0);
      half_jobs++;
      half_words += (ones(mask) + 7) / 8;
    end
    drain();
    half_cycles = cycle - half_cycles;
    $display("compressor: %0d half-dense masks back to back, %0d words in %0d cycles", half_jobs, half_words, half_cycles);
    check(2 * half_cycles <= 2 * half_words + 5 * half_jobs, "half-dense masks average more than 2.5 cycles beyond their words");
    for (int n = 0; n < 300; n++) begin
      begin_mask(random_mask($urandom_range(100)), 4'($urandom_range(15)), 3'($urandom_range(7)), $urandom_range(2));
    end
    drain();

    // core reset while a mask is being compressed
    begin_mask('1, 4'd7, 3'd5, 0);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!busy && !write && !finish, "compressor active after a reset edge");

    // start in the first cycle after reset
    rst_n = 1'b1;
    begin_mask(random_mask(50), 4'd13, 3'd6, 0);
    drain();

    $display("compressor: %0d masks, %0d failures, at most %0d cycles beyond the words written", finished, failures, most_extra_cycles);
    if (failures != 0) begin
      $fatal(1, "vec_compressor_tb failed");
    end
    $finish;
  end

endmodule
