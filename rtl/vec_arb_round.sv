module vec_arb_round
  import vec_pkg::*;
#(
  parameter int POSITIONS = 80
) (
  input  logic [POSITIONS-1:0]            allowed,
  input  logic [POSITIONS-1:0]            index_read,
  input  logic [POSITIONS-1:0][2:0]       pending,
  input  logic [POSITIONS-1:0][2:0]       no_bank,
  input  logic [POSITIONS-1:0][2:0]       refused,
  input  logic [POSITIONS-1:0][2:0][3:0]  bank,
  input  logic [POSITIONS-1:0][3:0]       dest,

  input  logic [POSITIONS-1:0][2:0]       granted,
  input  logic [LANES-1:0][1:0]           ports,
  input  logic [LANES-1:0]                completed,
  input  logic [BANKS-1:0]                busy,
  input  logic [BANKS-1:0]                used,

  output logic [POSITIONS-1:0][2:0]       granted_next,
  output logic [POSITIONS-1:0]            complete,
  output logic [LANES-1:0][1:0]           ports_next,
  output logic [LANES-1:0]                completed_next,
  output logic [BANKS-1:0]                busy_next,
  output logic [BANKS-1:0]                used_next
);

  localparam int PER_LANE = POSITIONS / LANES;
  localparam int REQUESTS = 2 * LANES;

  // operand state against the banks taken so far
  logic [POSITIONS-1:0][2:0] remaining;
  logic [POSITIONS-1:0][2:0] free;
  logic [POSITIONS-1:0]      dest_free;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int k = 0; k < 3; k++) begin
        remaining[p][k] = pending[p][k] & ~granted[p][k];
        free[p][k] = remaining[p][k] & ~refused[p][k] & (no_bank[p][k] | ~busy[bank[p][k]]);
      end
      dest_free[p] = ~used[dest[p]];
    end
  end

  // offers of each position for a budget of two and of one read
  logic [POSITIONS-1:0][2:0] offer_two;
  logic [POSITIONS-1:0][2:0] offer_one;
  logic [POSITIONS-1:0]      candidate_two;
  logic [POSITIONS-1:0]      candidate_one;
  logic [POSITIONS-1:0]      double_two;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [2:0] rem;
      logic [2:0] fre;
      logic one_left;
      logic two_left;
      logic three_left;
      logic all_free;
      logic able;
      logic [2:0] first_free;
      logic [2:0] first_two_free;

      rem = remaining[p];
      fre = free[p];
      three_left = &rem;
      one_left = (rem == 3'b001) | (rem == 3'b010) | (rem == 3'b100);
      two_left = |rem & ~one_left & ~three_left;
      all_free = (fre == rem);
      able = allowed[p] & ~index_read[p] & |rem & all_free & dest_free[p] & ~completed[p % LANES];

      first_free = fre & ~{fre[1] | fre[0], fre[0], 1'b0};
      first_two_free = fre & ~{fre[1] & fre[0], 2'b00};

      candidate_two[p] = able & ~three_left;
      candidate_one[p] = able & one_left;

      // a partial offer leaves at least one operand for a later cycle
      if (!allowed[p])
        offer_two[p] = '0;
      else if (index_read[p] || (two_left && !candidate_two[p]))
        offer_two[p] = first_free;
      else if (candidate_two[p])
        offer_two[p] = rem;
      else if (three_left)
        offer_two[p] = first_two_free;
      else
        offer_two[p] = '0;

      if (!allowed[p])
        offer_one[p] = '0;
      else if (candidate_one[p])
        offer_one[p] = rem;
      else if (index_read[p] || two_left || three_left)
        offer_one[p] = first_free;
      else
        offer_one[p] = '0;

      double_two[p] = (offer_two[p] == 3'b011) | (offer_two[p] == 3'b101) | (offer_two[p] == 3'b110);
    end
  end

  // each lane offers at most as many reads as it has ports left, as two
  // requests in age order
  logic [REQUESTS-1:0]               request;
  logic [REQUESTS-1:0][POSITIONS-1:0] request_position;
  logic [REQUESTS-1:0][2:0]          request_op;
  logic [REQUESTS-1:0]               request_no_bank;
  logic [REQUESTS-1:0][3:0]          request_bank;
  logic [REQUESTS-1:0][3:0]          request_dest;
  logic [REQUESTS-1:0][3:0]          request_age;
  logic [REQUESTS-1:0]               request_candidate;
  logic [LANES-1:0]                  same_element;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [PER_LANE-1:0] any_two;
      logic [PER_LANE-1:0] any_one;
      logic [PER_LANE-1:0] first;
      logic [PER_LANE-1:0] second;
      logic [2:0] first_offer;
      logic [2:0] second_offer;
      logic first_double;

      for (int j = 0; j < PER_LANE; j++) begin
        any_two[j] = |offer_two[j*LANES+l];
        any_one[j] = |offer_one[j*LANES+l];
      end

      for (int j = 0; j < PER_LANE; j++) begin
        logic earlier_two;
        logic earlier_one;
        earlier_two = 1'b0;
        earlier_one = 1'b0;
        for (int i = 0; i < j; i++) begin
          earlier_two = earlier_two | any_two[i];
          earlier_one = earlier_one | any_one[i];
        end
        if (ports[l] == 2'd2)
          first[j] = any_two[j] & ~earlier_two;
        else if (ports[l] == 2'd1)
          first[j] = any_one[j] & ~earlier_one;
        else
          first[j] = 1'b0;
      end

      first_offer = '0;
      first_double = 1'b0;
      for (int j = 0; j < PER_LANE; j++) begin
        if (ports[l] == 2'd2) begin
          first_offer = first_offer | (first[j] ? offer_two[j*LANES+l] : 3'b000);
          first_double = first_double | (first[j] & double_two[j*LANES+l]);
        end else begin
          first_offer = first_offer | (first[j] ? offer_one[j*LANES+l] : 3'b000);
        end
      end

      // a second request only where the first element took one read of two
      for (int j = 0; j < PER_LANE; j++) begin
        logic after_first;
        logic earlier_one_after;
        after_first = 1'b0;
        earlier_one_after = 1'b0;
        for (int i = 0; i < j; i++) begin
          earlier_one_after = earlier_one_after | (any_one[i] & after_first);
          after_first = after_first | first[i];
        end
        second[j] = (ports[l] == 2'd2) & ~first_double & after_first & any_one[j] & ~earlier_one_after;
      end

      second_offer = '0;
      for (int j = 0; j < PER_LANE; j++)
        second_offer = second_offer | (second[j] ? offer_one[j*LANES+l] : 3'b000);

      same_element[l] = first_double;

      // request 2l takes the lower operand, request 2l+1 the other one
      request[2*l] = |first;
      request[2*l+1] = first_double | (|second);
      request_position[2*l] = '0;
      request_position[2*l+1] = '0;
      request_candidate[2*l] = 1'b0;
      request_candidate[2*l+1] = 1'b0;
      request_age[2*l] = '0;
      request_age[2*l+1] = '0;
      request_dest[2*l] = '0;
      request_dest[2*l+1] = '0;
      for (int j = 0; j < PER_LANE; j++) begin
        if (first[j]) begin
          request_position[2*l][j*LANES+l] = 1'b1;
          request_candidate[2*l] = (ports[l] == 2'd2) ? candidate_two[j*LANES+l] : candidate_one[j*LANES+l];
          request_age[2*l] = 4'(j);
          request_dest[2*l] = dest[j*LANES+l];
        end
        if (first[j] && first_double) begin
          request_position[2*l+1][j*LANES+l] = 1'b1;
          request_candidate[2*l+1] = candidate_two[j*LANES+l];
          request_age[2*l+1] = 4'(j);
          request_dest[2*l+1] = dest[j*LANES+l];
        end
        if (second[j]) begin
          request_position[2*l+1][j*LANES+l] = 1'b1;
          request_candidate[2*l+1] = candidate_one[j*LANES+l];
          request_age[2*l+1] = 4'(j);
          request_dest[2*l+1] = dest[j*LANES+l];
        end
      end

      request_op[2*l] = first_offer & ~{first_offer[1] | first_offer[0], first_offer[0], 1'b0};
      request_op[2*l+1] = first_double ? (first_offer & ~request_op[2*l]) : second_offer;

      request_bank[2*l] = '0;
      request_bank[2*l+1] = '0;
      request_no_bank[2*l] = 1'b0;
      request_no_bank[2*l+1] = 1'b0;
      for (int j = 0; j < PER_LANE; j++)
        for (int k = 0; k < 3; k++) begin
          if (request_position[2*l][j*LANES+l] && request_op[2*l][k]) begin
            request_bank[2*l] = request_bank[2*l] | bank[j*LANES+l][k];
            request_no_bank[2*l] = request_no_bank[2*l] | no_bank[j*LANES+l][k];
          end
          if (request_position[2*l+1][j*LANES+l] && request_op[2*l+1][k]) begin
            request_bank[2*l+1] = request_bank[2*l+1] | bank[j*LANES+l][k];
            request_no_bank[2*l+1] = request_no_bank[2*l+1] | no_bank[j*LANES+l][k];
          end
        end
    end
  end

  // age order between requests: older element, then lower lane, then lower operand
  logic [REQUESTS-1:0][REQUESTS-1:0] older;

  always_comb begin
    for (int i = 0; i < REQUESTS; i++)
      for (int j = 0; j < REQUESTS; j++)
        if (i == j)
          older[i][j] = 1'b0;
        else if (request_age[i] != request_age[j])
          older[i][j] = request_age[i] < request_age[j];
        else
          older[i][j] = i < j;
  end

  // bank pick and write slot pick
  logic [REQUESTS-1:0] won;
  logic [REQUESTS-1:0] write_request;
  logic [REQUESTS-1:0] write_won;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_request[2*l] = request[2*l] & request_candidate[2*l];
      write_request[2*l+1] = request[2*l+1] & request_candidate[2*l+1] & ~same_element[l];
    end
    for (int i = 0; i < REQUESTS; i++) begin
      logic beaten;
      logic write_beaten;
      beaten = 1'b0;
      write_beaten = 1'b0;
      for (int j = 0; j < REQUESTS; j++) begin
        beaten = beaten | (request[j] & ~request_no_bank[j] & older[j][i]
                           & (request_bank[j] == request_bank[i]));
        write_beaten = write_beaten | (write_request[j] & older[j][i]
                                       & (request_dest[j] == request_dest[i]));
      end
      won[i] = request[i] & (request_no_bank[i] | ~beaten);
      write_won[i] = write_request[i] & ~write_beaten;
    end
  end

  // lane accept: every won read is taken, but a completion needs the write
  // slot and is the lane's only one
  logic [REQUESTS-1:0] take;
  logic [REQUESTS-1:0] finish;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic full_first;
      logic full_second;
      full_second = 1'b0;
      if (same_element[l]) begin
        full_first = request_candidate[2*l] & won[2*l] & won[2*l+1];
        finish[2*l] = full_first & write_won[2*l] & ~completed[l];
        finish[2*l+1] = 1'b0;
        take[2*l] = won[2*l];
        take[2*l+1] = won[2*l+1] & ~(full_first & ~finish[2*l]);
      end else begin
        full_first = request_candidate[2*l] & won[2*l];
        full_second = request_candidate[2*l+1] & won[2*l+1];
        finish[2*l] = full_first & write_won[2*l] & ~completed[l];
        finish[2*l+1] = full_second & write_won[2*l+1] & ~completed[l] & ~finish[2*l];
        take[2*l] = won[2*l] & ~(full_first & ~finish[2*l]);
        take[2*l+1] = won[2*l+1] & ~(full_second & ~finish[2*l+1]);
      end
    end
  end

  // state for the next round
  always_comb begin
    granted_next = granted;
    complete = '0;
    busy_next = busy;
    used_next = used;
    for (int i = 0; i < REQUESTS; i++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (request_position[i][p]) begin
          granted_next[p] = granted_next[p] | (take[i] ? request_op[i] : 3'b000);
          complete[p] = complete[p] | finish[i];
        end
      end
      if (take[i] && !request_no_bank[i])
        busy_next[request_bank[i]] = 1'b1;
      if (finish[i])
        used_next[request_dest[i]] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      ports_next[l] = ports[l] - 2'(take[2*l]) - 2'(take[2*l+1]);
      completed_next[l] = completed[l] | finish[2*l] | finish[2*l+1];
    end
  end

endmodule
