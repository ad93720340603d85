module vec_arb_pick
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  input  candidate_t [LANES-1:0][CANDIDATES-1:0] candidates,
  input  logic [LANES-1:0][LANES-1:0]            ahead,
  input  taken_t [LANES-1:0][CANDIDATES-1:0]     last_taken,
  input  logic [LANES-1:0][3:0]                  free_entries,
  input  logic [LANES-1:0][2:0]                  free_addresses,
  input  logic [BANKS-1:0]                       store_banks,
  input  logic [BANKS-1:0]                       load_banks,

  output taken_t [LANES-1:0][CANDIDATES-1:0]     taken
);

  localparam int OFFERS = 2;

  // operands left after the grants of the last cycle, and the copy limits
  logic [LANES-1:0][CANDIDATES-1:0][1:0]  usable;
  logic [LANES-1:0][CANDIDATES-1:0][2:0]  remaining;
  logic [LANES-1:0][CANDIDATES-1:0]       live;
  logic [LANES-1:0][CANDIDATES-1:0][1:0][BANKS-1:0] bank_bit;
  logic [LANES-1:0][CANDIDATES-1:0][BANKS-1:0] dest_bit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] entry_rank;
      logic [2:0] address_rank;
      entry_rank = '0;
      address_rank = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [2:0] killed;
        logic allowed;
        killed = '0;
        for (int k = 0; k < CANDIDATES; k++)
          if (candidates[l][j].same[k])
            killed = killed | last_taken[l][k].operands;
        for (int p = 0; p < 2; p++) begin
          usable[l][j][p] = candidates[l][j].offered[p] & ~killed[candidates[l][j].operand[p]];
          bank_bit[l][j][p] = candidates[l][j].no_bank[p] ? '0 : BANKS'(1) << candidates[l][j].bank[p];
        end
        dest_bit[l][j] = BANKS'(1) << candidates[l][j].dest;
        remaining[l][j] = candidates[l][j].remaining & ~killed;
        allowed = 1'b1;
        if (candidates[l][j].index && usable[l][j] != '0) begin
          address_rank = address_rank + 3'd1;
          allowed = address_rank <= free_addresses[l];
        end else if (candidates[l][j].needs_entry && killed == '0) begin
          entry_rank = entry_rank + 4'd1;
          allowed = entry_rank <= free_entries[l];
        end
        live[l][j] = candidates[l][j].valid & |usable[l][j] & allowed;
      end
    end
  end

  function automatic logic [2:0] operand_set(logic [1:0][1:0] operand, logic [1:0] positions);
    operand_set = '0;
    for (int p = 0; p < 2; p++)
      if (positions[p])
        operand_set[operand[p]] = 1'b1;
  endfunction

  // what taking both offered reads, or only one, leaves of each candidate
  logic [LANES-1:0][CANDIDATES-1:0][1:0][2:0] position_operand;

  always_comb
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < CANDIDATES; j++)
        for (int p = 0; p < 2; p++)
          position_operand[l][j][p] = 3'(1) << candidates[l][j].operand[p];

  // rounds
  for (genvar r = 0; r < 2; r++) begin : g_round
    logic [BANKS-1:0]                      banks_taken;
    logic [BANKS-1:0]                      writes_taken;
    logic [LANES-1:0][1:0]                 ports;
    logic [LANES-1:0]                      completed;
    logic [LANES-1:0][CANDIDATES-1:0]      used;
    logic [LANES-1:0][CANDIDATES-1:0][1:0] round_positions;
    logic [LANES-1:0][CANDIDATES-1:0]      round_complete;
    // the last round's lane and write state is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0][1:0]                 ports_next;
    logic [LANES-1:0]                      completed_next;
    logic [BANKS-1:0]                      writes_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [BANKS-1:0]                      banks_next;

    if (r == 0) begin : g_first
      assign banks_taken = store_banks;
      assign writes_taken = load_banks;
      assign ports = {LANES{2'd2}};
      assign completed = '0;
      assign used = '0;
    end else begin : g_next
      assign banks_taken = g_round[r-1].banks_next;
      assign writes_taken = g_round[r-1].writes_next;
      assign ports = g_round[r-1].ports_next;
      assign completed = g_round[r-1].completed_next;
      for (genvar l = 0; l < LANES; l++) begin : g_used
        for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
          assign used[l][j] = g_round[r-1].round_positions[l][j] != '0;
        end
      end
    end

    // offers: the first two live candidates in round one; in round two the
    // first two that still fit, whole or as a partial read
    logic [LANES-1:0][CANDIDATES-1:0]      fits;
    logic [LANES-1:0][CANDIDATES-1:0][1:0] fit_positions;
    logic [LANES-1:0][CANDIDATES-1:0]      fit_complete;

    always_comb begin
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < CANDIDATES; j++) begin
          logic [1:0] free;
          logic [1:0] partial;
          logic whole;
          logic complete;
          logic both;
          logic three;
          for (int p = 0; p < 2; p++)
            free[p] = usable[l][j][p] & ((bank_bit[l][j][p] & banks_taken) == '0);
          both = &usable[l][j];
          three = remaining[l][j] == 3'b111;
          complete = ~candidates[l][j].index
                   & (((usable[l][j][0] ? position_operand[l][j][0] : 3'b000)
                     | (usable[l][j][1] ? position_operand[l][j][1] : 3'b000)) == remaining[l][j]);
          if (r == 0)
            whole = 1'b1;
          else
            whole = (free == usable[l][j]) & ~(both & (ports[l] != 2'd2))
                  & ~(complete & (completed[l] | |(dest_bit[l][j] & writes_taken)));

          // a partial read leaves at least one operand for a later cycle
          partial = '0;
          if (!candidates[l][j].source && !candidates[l][j].index && (three || both)) begin
            partial[0] = free[0];
            partial[1] = free[1] & ~free[0] & ~(three & both & (ports[l] == 2'd2));
            if (three && both && ports[l] == 2'd2)
              partial = free;
          end

          fits[l][j] = live[l][j] & ~used[l][j] & (ports[l] != 2'd0) & (whole | (partial != '0));
          fit_positions[l][j] = whole ? usable[l][j] : partial;
          fit_complete[l][j] = whole & complete;
        end
    end

    // one-hot offer selects and the offered data
    logic [LANES-1:0][OFFERS-1:0][CANDIDATES-1:0] offer_select;
    logic [LANES-1:0][OFFERS-1:0][1:0]            offer_positions;
    logic [LANES-1:0][OFFERS-1:0][1:0][BANKS-1:0] offer_position_banks;
    logic [LANES-1:0][OFFERS-1:0][BANKS-1:0]      offer_banks;
    logic [LANES-1:0][OFFERS-1:0][BANKS-1:0]      offer_write;
    logic [LANES-1:0][OFFERS-1:0][BANKS-1:0]      offer_dest;
    logic [LANES-1:0][OFFERS-1:0][1:0][2:0]       offer_operand;
    logic [LANES-1:0][OFFERS-1:0][2:0]            offer_remaining;
    logic [LANES-1:0][OFFERS-1:0]                 offer_index;
    logic [LANES-1:0][OFFERS-1:0]                 offer_source;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < CANDIDATES; j++) begin
          logic [1:0] earlier;
          earlier = '0;
          for (int i = 0; i < j; i++)
            earlier = (earlier == 2'd2) ? earlier : earlier + 2'(fits[l][i]);
          offer_select[l][0][j] = fits[l][j] & (earlier == 2'd0);
          offer_select[l][1][j] = fits[l][j] & (earlier == 2'd1);
        end
        for (int o = 0; o < OFFERS; o++) begin
          offer_positions[l][o] = '0;
          offer_position_banks[l][o] = '0;
          offer_write[l][o] = '0;
          offer_dest[l][o] = '0;
          offer_operand[l][o] = '0;
          offer_remaining[l][o] = '0;
          offer_index[l][o] = 1'b0;
          offer_source[l][o] = 1'b0;
          for (int j = 0; j < CANDIDATES; j++)
            if (offer_select[l][o][j]) begin
              offer_positions[l][o] = offer_positions[l][o] | fit_positions[l][j];
              for (int p = 0; p < 2; p++) begin
                offer_position_banks[l][o][p] = offer_position_banks[l][o][p]
                                              | (fit_positions[l][j][p] ? bank_bit[l][j][p] : '0);
                offer_operand[l][o][p] = offer_operand[l][o][p] | position_operand[l][j][p];
              end
              offer_write[l][o] = offer_write[l][o] | (fit_complete[l][j] ? dest_bit[l][j] : '0);
              offer_dest[l][o] = offer_dest[l][o] | dest_bit[l][j];
              offer_remaining[l][o] = offer_remaining[l][o] | remaining[l][j];
              offer_index[l][o] = offer_index[l][o] | candidates[l][j].index;
              offer_source[l][o] = offer_source[l][o] | candidates[l][j].source;
            end
          offer_banks[l][o] = offer_position_banks[l][o][0] | offer_position_banks[l][o][1];
        end
      end
    end

    // per resource: first offers before second ones, then lane order
    logic [LANES-1:0][OFFERS-1:0][BANKS-1:0] bank_won;
    logic [LANES-1:0][OFFERS-1:0][BANKS-1:0] write_won;

    always_comb begin
      for (int o = 0; o < OFFERS; o++)
        for (int l = 0; l < LANES; l++) begin
          logic [BANKS-1:0] beaten;
          logic [BANKS-1:0] write_beaten;
          beaten = banks_taken;
          write_beaten = writes_taken;
          for (int m = 0; m < LANES; m++)
            for (int q = 0; q < OFFERS; q++)
              if (q < o || (q == o && m != l && ahead[m][l])) begin
                beaten = beaten | offer_banks[m][q];
                write_beaten = write_beaten | offer_write[m][q];
              end
          bank_won[l][o] = offer_banks[l][o] & ~beaten;
          write_won[l][o] = offer_write[l][o] & ~write_beaten;
        end
    end

    // lane accept, first offer first: won reads are taken while ports last,
    // and a completion needs its write slot and is the lane's only one
    logic [LANES-1:0][OFFERS-1:0][1:0] take;
    logic [LANES-1:0][OFFERS-1:0]      whole;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        logic [1:0] left;
        logic done;
        left = ports[l];
        done = completed[l];
        for (int o = 0; o < OFFERS; o++) begin
          logic [1:0] won;
          logic [2:0] got;
          for (int p = 0; p < 2; p++)
            won[p] = offer_positions[l][o][p]
                   & ((offer_position_banks[l][o][p] & ~bank_won[l][o]) == '0);
          take[l][o][0] = won[0] & (left != 2'd0);
          take[l][o][1] = won[1] & ((left == 2'd2) | ((left == 2'd1) & ~won[0]));
          got = (take[l][o][0] ? offer_operand[l][o][0] : 3'b000)
              | (take[l][o][1] ? offer_operand[l][o][1] : 3'b000);
          whole[l][o] = ~offer_index[l][o] & (take[l][o] != '0) & (got == offer_remaining[l][o]);
          if (whole[l][o] && (done || (offer_dest[l][o] & ~write_won[l][o]) != '0)) begin
            // give the completing read back and keep the rest
            if (offer_source[l][o])
              take[l][o] = '0;
            else if (take[l][o][1])
              take[l][o][1] = 1'b0;
            else
              take[l][o][0] = 1'b0;
            whole[l][o] = 1'b0;
          end
          left = left - 2'(take[l][o][0]) - 2'(take[l][o][1]);
          done = done | whole[l][o];
        end
        ports_next[l] = left;
        completed_next[l] = done;
      end
    end

    always_comb begin
      banks_next = banks_taken;
      writes_next = writes_taken;
      for (int l = 0; l < LANES; l++)
        for (int o = 0; o < OFFERS; o++) begin
          for (int p = 0; p < 2; p++)
            if (take[l][o][p])
              banks_next = banks_next | offer_position_banks[l][o][p];
          if (whole[l][o])
            writes_next = writes_next | offer_dest[l][o];
        end
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < CANDIDATES; j++) begin
          round_positions[l][j] = (offer_select[l][0][j] ? take[l][0] : 2'b00)
                                | (offer_select[l][1][j] ? take[l][1] : 2'b00);
          round_complete[l][j] = (offer_select[l][0][j] & whole[l][0])
                               | (offer_select[l][1][j] & whole[l][1]);
        end
    end

  end

  always_comb
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < CANDIDATES; j++) begin
        taken[l][j].operands = operand_set(candidates[l][j].operand,
                                           g_round[0].round_positions[l][j] | g_round[1].round_positions[l][j]);
        taken[l][j].complete = g_round[0].round_complete[l][j] | g_round[1].round_complete[l][j];
      end

endmodule
