module vec_arb_pick
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  input  offer_t [LANES-1:0]       offers,
  input  logic [BANKS-1:0]         store_banks,
  input  logic [BANKS-1:0]         load_banks,

  output logic [LANES-1:0][1:0]    granted,
  output logic [LANES-1:0]         complete
);

  // lane order: lower age key first, ties to the lower lane
  logic [LANES-1:0][LANES-1:0] ahead;

  always_comb
    for (int m = 0; m < LANES; m++)
      for (int l = 0; l < LANES; l++)
        ahead[m][l] = (m != l) & ((offers[m].age < offers[l].age)
                    | ((offers[m].age == offers[l].age) & (m < l)));

  // bank and write slot requests
  logic [LANES-1:0][1:0][BANKS-1:0] read_request;
  logic [LANES-1:0][BANKS-1:0]      lane_request;
  logic [LANES-1:0][BANKS-1:0]      write_request;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 2; p++)
        for (int b = 0; b < BANKS; b++)
          read_request[l][p][b] = offers[l].reads[p].valid & ~offers[l].reads[p].scalar
                                & (offers[l].reads[p].bank == 4'(b));
      lane_request[l] = read_request[l][0] | read_request[l][1];
      for (int b = 0; b < BANKS; b++)
        write_request[l][b] = offers[l].x_complete & (offers[l].x_dest == 4'(b));
    end

  // each bank and slot to the oldest lane asking, after the beats
  logic [LANES-1:0][BANKS-1:0] lane_won;
  logic [LANES-1:0]            slot_won;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      logic [BANKS-1:0] beaten;
      logic [BANKS-1:0] write_beaten;
      beaten = store_banks;
      write_beaten = load_banks;
      for (int m = 0; m < LANES; m++)
        if (m != l) begin
          beaten = beaten | (lane_request[m] & {BANKS{ahead[m][l]}});
          write_beaten = write_beaten | (write_request[m] & {BANKS{ahead[m][l]}});
        end
      lane_won[l] = lane_request[l] & ~beaten;
      slot_won[l] = |(write_request[l] & ~write_beaten);
    end

  // per lane: X's read on port 0 goes before port 1 in one bank
  always_comb
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] won;
      logic       x_pair;
      logic       x_all;
      for (int p = 0; p < 2; p++)
        won[p] = offers[l].reads[p].valid & (offers[l].reads[p].scalar
               | |(read_request[l][p] & lane_won[l] & (p == 1 ? ~read_request[l][0] : '1)));
      x_pair = ~offers[l].second_y;
      x_all = won[0] & (won[1] | ~x_pair);
      granted[l] = won;
      complete[l] = 1'b0;
      if (offers[l].x_complete && x_all) begin
        if (slot_won[l])
          complete[l] = 1'b1;
        else if (x_pair)
          granted[l][1] = 1'b0;
        else
          granted[l][0] = 1'b0;
      end
    end

endmodule
