module vec_index_store
  import vec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  read_enable,
  input  logic [6:0]  read_addr,
  output logic [1:0][63:0] read_data,
  input  logic        write,
  input  logic        write_ram,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        count_write,
  input  logic [3:0]  count_write_index,
  input  logic [7:0]  count_write_value,
  input  logic [3:0]  count_read_index,
  output logic [7:0]  count_read_value
);

  logic [7:0] count [XREGS];

  // index registers 0 to 7 in ram 0, 8 to 15 in ram 1
  for (genvar r = 0; r < 2; r++) begin : g_ram
    vec_regfile_ram u_ram (
      .clk     (clk),
      .rd_en   (read_enable[r]),
      .rd_addr (read_addr),
      .rd_data (read_data[r]),
      .wr_en   (write && (write_ram == 1'(r))),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .wr_mask ({64{1'b1}})
    );
  end

  // element counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < XREGS; k++) begin
        count[k] <= '0;
      end
    end else if (count_write) begin
      count[count_write_index] <= count_write_value;
    end
  end

  assign count_read_value = count[count_read_index];

endmodule
