module vec_write_xbar
  import vec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lane results from the top result register
  input  logic [LANES-1:0]                  result_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]    result_tag,
  input  logic [LANES-1:0][31:0]            result_data,
  input  logic [SLOTS-1:0][4:0]             slot_vd,

  // load beat, in the cycle before its reserved write
  input  logic                              load_valid,
  input  logic [4:0]                        load_vd,
  input  logic [3:0]                        load_beat,
  input  logic [7:0][31:0]                  load_data,

  output logic [BANKS-1:0]                  write_enable,
  output logic [BANKS-1:0][6:0]             write_word,
  output logic [BANKS-1:0]                  write_high,
  output logic [BANKS-1:0][31:0]            write_data
);

  logic [BANKS-1:0]        enable_next;
  logic [BANKS-1:0][6:0]   word_next;
  logic [BANKS-1:0]        high_next;
  logic [BANKS-1:0][31:0]  data_next;

  // write slots are reserved ahead, so at most one source meets each bank
  always_comb begin
    enable_next = '0;
    word_next = '0;
    high_next = '0;
    data_next = '0;

    for (int l = 0; l < LANES; l++) begin
      logic [SLOT_BITS-1:0] owner;
      logic [6:0] element;
      logic [4:0] vd;
      logic [3:0] target;
      owner = result_tag[l][TAG_BITS-1:7];
      element = result_tag[l][6:0];
      vd = slot_vd[owner];
      target = element[3:0] + vd[3:0];
      for (int b = 0; b < BANKS; b++)
        if (result_valid[l] && target == 4'(b)) begin
          enable_next[b] = 1'b1;
          word_next[b] = word_next[b] | {vd, element[5:4]};
          high_next[b] = high_next[b] | element[6];
          data_next[b] = data_next[b] | result_data[l];
        end
    end

    for (int i = 0; i < 8; i++) begin
      logic [6:0] element;
      logic [3:0] target;
      element = {load_beat, 3'(i)};
      target = element[3:0] + load_vd[3:0];
      for (int b = 0; b < BANKS; b++)
        if (load_valid && target == 4'(b)) begin
          enable_next[b] = 1'b1;
          word_next[b] = word_next[b] | {load_vd, element[5:4]};
          high_next[b] = high_next[b] | element[6];
          data_next[b] = data_next[b] | load_data[i];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= enable_next;
  end

  always_ff @(posedge clk) begin
    write_word <= word_next;
    write_high <= high_next;
    write_data <= data_next;
  end

endmodule
