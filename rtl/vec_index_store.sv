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
  output logic [7:0]  count_read_value,
  output logic        count_read_empty,
  output logic [3:0]  count_read_last_word
);

  logic [7:0] count [XREGS];
  logic [XREGS-1:0] nonempty;
  logic [3:0] last_word [XREGS];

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

  // element counts, with a flag and the last word kept beside them for issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < XREGS; k++) begin
        count[k] <= '0;
      end
      nonempty <= '0;
    end else if (count_write) begin
      count[count_write_index] <= count_write_value;
      nonempty[count_write_index] <= count_write_value != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_write) begin
      last_word[count_write_index] <= count_write_value[6:3] - 4'(count_write_value[2:0] == 3'd0);
    end
  end

  assign count_read_value = count[count_read_index];
  assign count_read_empty = !nonempty[count_read_index];
  assign count_read_last_word = last_word[count_read_index];

endmodule
