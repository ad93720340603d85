  localparam realtime CORE_HALF = 0.5;
  localparam realtime RING_HALF = 2.015;

  // Outputs and handshakes are sampled this long before each rising edge,
  // where the inputs driven on the falling edge have settled.
  localparam realtime LEAD = 0.05;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  event core_sample;
  event ring_sample;

  // core clock, rising at 0.5 ns
  initial begin
    forever begin
      #(CORE_HALF - LEAD) -> core_sample;
      #LEAD core_clk = 1'b1;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  // ring clock, from the phase that the run sets
  realtime ring_start;
  bit      ring_placed = 1'b0;

  initial begin
    wait (ring_placed);
    #(ring_start);
    forever begin
      #(RING_HALF - LEAD) -> ring_sample;
      #LEAD ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
    end
  end
