module vec_gather_unit
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // index reads granted this cycle, one for each operand port
  input  logic [LANES-1:0][1:0]                           allocate,
  input  logic [LANES-1:0][1:0][SLOT_BITS-1:0]            allocate_slot,
  input  logic [LANES-1:0][1:0][6:0]                      allocate_element,
  output logic [LANES-1:0][1:0][1:0]                      allocate_entry,

  // index elements out of the read crossbar, on the entry each read took
  input  logic [LANES-1:0][1:0]                           land,
  input  logic [LANES-1:0][1:0][1:0]                      land_entry,
  input  logic [LANES-1:0][1:0][6:0]                      land_index,

  // source grants of this cycle free their entries
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0]             release_entry,

  output logic [LANES-1:0][ADDRESS_DEPTH-1:0]             waiting,
  output logic [LANES-1:0][ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older,
  output logic [LANES-1:0][ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] slot,
  output logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        element,
  output logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        index,
  output logic [LANES-1:0][2:0]                           free,
  output logic [LANES-1:0]                                any_waiting,
  output logic [LANES-1:0]                                any_waiting_next
);

  logic [LANES-1:0][ADDRESS_DEPTH-1:0]                    used_q;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0]                    landed_q;
  logic [LANES-1:0]                                       any_waiting_q;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older_q;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][SLOT_BITS-1:0]     slot_q;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]               element_q;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]               index_q;

  assign older = older_q;
  assign slot = slot_q;
  assign element = element_q;
  assign index = index_q;
  assign any_waiting = any_waiting_q;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      waiting[l] = used_q[l] & landed_q[l];
      free[l] = 3'(ADDRESS_DEPTH);
      for (int a = 0; a < ADDRESS_DEPTH; a++)
        free[l] = free[l] - 3'(used_q[l][a]);
    end

  // lowest two free entries for the reads granted now
  logic [LANES-1:0][1:0][ADDRESS_DEPTH-1:0] taking;
  logic [LANES-1:0][1:0][ADDRESS_DEPTH-1:0] unused;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      logic [ADDRESS_DEPTH-1:0] first;
      logic [ADDRESS_DEPTH-1:0] second;
      logic seen_one;
      logic seen_two;
      first = '0;
      second = '0;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int a = 0; a < ADDRESS_DEPTH; a++)
        if (!used_q[l][a]) begin
          first[a] = ~seen_one;
          second[a] = seen_one & ~seen_two;
          seen_two = seen_two | seen_one;
          seen_one = 1'b1;
        end
      unused[l][0] = first;
      unused[l][1] = second;
      taking[l][0] = allocate[l][0] ? first : '0;
      taking[l][1] = allocate[l][1] ? (allocate[l][0] ? second : first) : '0;
      for (int q = 0; q < 2; q++) begin
        allocate_entry[l][q] = '0;
        for (int a = 0; a < ADDRESS_DEPTH; a++)
          if (taking[l][q][a])
            allocate_entry[l][q] = 2'(a);
      end
    end

  // an entry waits after the edge when it stays in use and its index has landed
  always_comb
    for (int l = 0; l < LANES; l++) begin
      any_waiting_next[l] = 1'b0;
      for (int a = 0; a < ADDRESS_DEPTH; a++) begin
        logic landing;
        landing = 1'b0;
        for (int q = 0; q < 2; q++)
          landing = landing | (land[l][q] & (land_entry[l][q] == 2'(a)));
        if (!(taking[l][0][a] || taking[l][1][a]))
          any_waiting_next[l] = any_waiting_next[l] | (used_q[l][a] & ~release_entry[l][a] & (landed_q[l][a] | landing));
      end
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      landed_q <= '0;
      any_waiting_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < ADDRESS_DEPTH; a++) begin
          logic landing;
          landing = 1'b0;
          for (int q = 0; q < 2; q++)
            landing = landing | (land[l][q] & (land_entry[l][q] == 2'(a)));
          if (taking[l][0][a] || taking[l][1][a]) begin
            used_q[l][a] <= 1'b1;
            landed_q[l][a] <= 1'b0;
          end else begin
            used_q[l][a] <= used_q[l][a] & ~release_entry[l][a];
            landed_q[l][a] <= landed_q[l][a] | landing;
          end
        end
      end
      any_waiting_q <= any_waiting_next;
    end
  end

  // an entry taken now is younger than every entry in use, and the second
  // port's younger than the first's. Free entries load the offered reads and
  // clear their age bits whether or not a grant takes them, because a free
  // entry is never read, so the grant only picks which port lands first
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < ADDRESS_DEPTH; a++) begin
        for (int b = 0; b < ADDRESS_DEPTH; b++)
          if (!used_q[l][b])
            older_q[l][a][b] <= 1'b0;
        if (unused[l][0][a]) begin
          slot_q[l][a] <= allocate[l][0] ? allocate_slot[l][0] : allocate_slot[l][1];
          element_q[l][a] <= allocate[l][0] ? allocate_element[l][0] : allocate_element[l][1];
        end
        if (unused[l][1][a]) begin
          slot_q[l][a] <= allocate_slot[l][1];
          element_q[l][a] <= allocate_element[l][1];
        end
        for (int q = 0; q < 2; q++)
          if (taking[l][q][a])
            for (int b = 0; b < ADDRESS_DEPTH; b++)
              older_q[l][a][b] <= used_q[l][b] | (q == 1 && taking[l][0][b]);
        for (int q = 0; q < 2; q++)
          if (land[l][q] && land_entry[l][q] == 2'(a))
            index_q[l][a] <= land_index[l][q];
      end
  end

endmodule
