module vec_bank_if
  import vec_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [BANKS_PER_PART-1:0]                rd_en,
  input  logic [BANKS_PER_PART*BANK_ADDR_BITS-1:0] rd_addr,
  input  logic [BANKS_PER_PART-1:0]                rd_hi,
  output logic [BANKS_PER_PART*32-1:0]             rd_data,
  input  logic [BANKS_PER_PART-1:0]                wr_en,
  input  logic [BANKS_PER_PART*BANK_ADDR_BITS-1:0] wr_addr,
  input  logic [BANKS_PER_PART-1:0]                wr_hi,
  input  logic [BANKS_PER_PART*32-1:0]             wr_data
);

  for (genvar bank = 0; bank < BANKS_PER_PART; bank++) begin : g_bank
    logic [BANK_WIDTH-1:0] word;
    logic [31:0]           element;
    logic                  read_done;
    logic                  read_high;

    assign element = wr_data[32*bank +: 32];

    vec_regfile_ram u_ram (
      .clk(clk),
      .rd_en(rd_en[bank]),
      .rd_addr(rd_addr[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .rd_data(word),
      .wr_en(wr_en[bank]),
      .wr_addr(wr_addr[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .wr_data({element, element}),
      .wr_mask(wr_hi[bank] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );

    // half select follows the read by one cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= rd_en[bank];
      end
    end

    always_ff @(posedge clk) begin
      read_high <= rd_hi[bank];
    end

    // read register at the pin edge
    always_ff @(posedge clk) begin
      if (read_done) begin
        rd_data[32*bank +: 32] <= read_high ? word[63:32] : word[31:0];
      end
    end
  end

endmodule
