module vec_read_xbar
  import vec_pkg::*;
(
  input  logic [BANKS-1:0][31:0]           bank_data,
  input  logic [SLOTS-1:0][31:0]           scalar,

  input  logic [2*LANES-1:0][BANKS-1:0]    select_bank,
  input  logic [2*LANES-1:0][SLOTS-1:0]    select_scalar,

  output logic [2*LANES-1:0][31:0]         port_data
);

  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      port_data[p] = '0;
      for (int b = 0; b < BANKS; b++)
        port_data[p] = port_data[p] | (bank_data[b] & {32{select_bank[p][b]}});
      for (int s = 0; s < SLOTS; s++)
        port_data[p] = port_data[p] | (scalar[s] & {32{select_scalar[p][s]}});
    end
  end

endmodule
