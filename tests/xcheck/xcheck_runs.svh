  localparam realtime TRAFFIC_LIMIT = 2000.0;
  localparam int TAIL_CYCLES = 100;

  string run;
  string label;
  int    offset_ps = 0;

  // unknown outputs, from the first edge after the domain's reset has acted
  bit      core_armed = 1'b0;
  bit      ring_armed = 1'b0;
  int      core_unknowns [CORE_OUTPUTS];
  realtime core_first_unknown [CORE_OUTPUTS];
  int      ring_unknowns = 0;
  realtime ring_first_unknown;

  // No ring edge comes before the first core sample, so a known ring output
  // there means that the registers did not start unknown.
  bit start_unknown = 1'b0;

  initial begin
    @(core_sample);
    start_unknown = $isunknown(ring_out_valid);
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_armed = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_armed = 1'b1;
  end

  always @(core_sample) begin
    if (core_armed) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[i])) begin
          if (core_unknowns[i] == 0) core_first_unknown[i] = $realtime + LEAD;
          core_unknowns[i]++;
        end
      end
    end
  end

  always @(ring_sample) begin
    if (ring_armed && $isunknown(ring_out_valid)) begin
      if (ring_unknowns == 0) ring_first_unknown = $realtime + LEAD;
      ring_unknowns++;
    end
  end

  // reset steps
  task automatic place_ring(input realtime start);
    ring_start = start;
    ring_placed = 1'b1;
  endtask

  task automatic release_core_after(input int edges);
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring_after(input int edges);
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Every order keeps the ring reset low from before the core reset ends and
  // for at least one ring cycle, the power-up limit of the integration notes
  // (section "Clocks and resets").
  task automatic power_up();
    case (run)
      "core_then_ring", "core_alone", "core_one_edge_alone", "core_during_status", "core_one_edge_during_status",
      "ring_alone", "ring_one_edge_alone": begin
        place_ring(1.37);
        fork
          begin
            release_core_after(12);
            start_core_traffic();
          end
          begin
            release_ring_after(3);
            start_ring_traffic();
          end
        join
      end

      // core reset over before the ring clock first rises
      "core_first": begin
        place_ring(3.4);
        fork
          begin
            release_core_after(3);
            start_core_traffic();
          end
          begin
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      // ring reset asserted just before the core reset ends, the ring clock running
      "core_first_ring_late": begin
        ring_rst_n = 1'b1;
        place_ring(0.8);
        fork
          begin
            release_core_after(6);
            start_core_traffic();
          end
          begin
            #5.8 ring_rst_n = 1'b0;
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      // core reset released at 8 ns, offset_ps after the ring's first edge
      "core_after_ring": begin
        place_ring(8.0 - offset_ps / 1000.0 - RING_HALF);
        fork
          begin
            #8.0 core_rst_n = 1'b1;
            start_core_traffic();
          end
          begin
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      "ring_first": begin
        place_ring(0.6);
        fork
          begin
            release_core_after(20);
            start_core_traffic();
          end
          begin
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      "core_one_edge": begin
        place_ring(1.6);
        fork
          begin
            release_core_after(1);
            start_core_traffic();
          end
          begin
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      // core reset high at power-up, then low for one edge after the ring reset
      "core_one_edge_late": begin
        core_rst_n = 1'b1;
        place_ring(0.6);
        fork
          begin
            #15.0 core_rst_n = 1'b0;
            release_core_after(1);
            start_core_traffic();
          end
          begin
            release_ring_after(2);
            start_ring_traffic();
          end
        join
      end

      default: $fatal(1, "xcheck: no run named %s", run);
    endcase
  endtask

  // one reset alone, in the middle of its domain's traffic or of a status read
  task automatic core_reset_midway(input int edges, input bit at_status);
    if (at_status) wait (ring_midway);
    else wait (core_midway);
    @(negedge core_clk);
    stop_core_traffic();
    core_rst_n = 1'b0;
    release_core_after(edges);
    start_core_traffic();
  endtask

  task automatic ring_reset_midway(input int edges);
    wait (ring_midway);
    @(negedge ring_clk);
    stop_ring_traffic();
    ring_rst_n = 1'b0;
    release_ring_after(edges);
    start_ring_traffic();
  endtask

  task automatic lone_reset();
    case (run)
      "core_alone": core_reset_midway(6, 1'b0);
      "core_one_edge_alone": core_reset_midway(1, 1'b0);
      "core_during_status": core_reset_midway(6, 1'b1);
      "core_one_edge_during_status": core_reset_midway(1, 1'b1);
      "ring_alone": ring_reset_midway(3);
      "ring_one_edge_alone": ring_reset_midway(1);
      default: ;
    endcase
  endtask

  task automatic report();
    bit failed = 1'b0;

    if (!start_unknown) begin
      $display("XCHECK FAIL %s: ring_out_valid known before any ring edge, so the registers did not start unknown", label);
      failed = 1'b1;
    end
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknowns[i] != 0) begin
        $display("XCHECK FAIL %s: %s unknown at %.3f ns, on %0d core edges",
                 label, core_names[i], core_first_unknown[i], core_unknowns[i]);
        failed = 1'b1;
      end
    end
    if (ring_unknowns != 0) begin
      $display("XCHECK FAIL %s: ring_out_valid unknown at %.3f ns, on %0d ring edges",
               label, ring_first_unknown, ring_unknowns);
      failed = 1'b1;
    end
    if (!core_traffic_done() || !ring_traffic_done()) begin
      $display("XCHECK FAIL %s: traffic incomplete (%s)", label, traffic_summary());
      failed = 1'b1;
    end

    if (failed) $error("xcheck %s failed", label);
    else $display("XCHECK PASS %s: %s", label, traffic_summary());
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run)) $fatal(1, "xcheck: no run given (+run=NAME)");
    label = run;
    if ($value$plusargs("offset_ps=%d", offset_ps)) label = $sformatf("%s_%0dps", run, offset_ps);

    power_up();
    lone_reset();

    while (!(core_traffic_done() && ring_traffic_done()) && $realtime < TRAFFIC_LIMIT) begin
      @(posedge core_clk);
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    report();
    $finish;
  end
