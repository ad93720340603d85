module vec_store_beats
  import vec_pkg::*;
#(
  parameter int BUFFER = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       store_issue,
  input  logic [SLOT_BITS-1:0]       store_slot,
  input  logic [4:0]                 store_vs1,

  // the beat read this cycle, ahead of element reads
  output logic [BANKS-1:0]           read_banks,
  output logic [6:0]                 read_word,
  output logic                       read_high,

  input  logic [BANKS-1:0][31:0]     bank_data,

  output logic                       ls_st_valid,
  input  logic                       ls_st_ready,
  output logic [255:0]               ls_st_data,

  output logic                       done_valid,
  output logic [SLOT_BITS-1:0]       done_slot
);

  localparam int COUNT_BITS = $clog2(BUFFER + 1);
  localparam int READ_LATENCY = 3;

  logic [SLOTS-1:0][SLOT_BITS-1:0] fifo_slot_q;
  logic [SLOTS-1:0][4:0]           fifo_vs1_q;
  logic [SLOT_BITS:0]              tail_q;
  logic [SLOT_BITS:0]              head_q;
  logic [3:0]                      beat_q;
  logic [COUNT_BITS-1:0]           outstanding_q;

  // beats in flight from the bank pins to the buffer
  logic [READ_LATENCY-1:0]                    flight_valid_q;
  logic [READ_LATENCY-1:0][3:0]               flight_start_q;
  logic [READ_LATENCY-1:0][SLOT_BITS-1:0]     flight_slot_q;

  logic [BUFFER-1:0]                 held_q;
  logic [BUFFER-1:0][255:0]          held_data_q;
  logic [BUFFER-1:0][SLOT_BITS-1:0]  held_slot_q;
  logic                              done_valid_q;
  logic [SLOT_BITS-1:0]              done_slot_q;

  logic       read_valid;
  logic [4:0] vs1;
  logic [3:0] start;
  logic       accepted;

  // the buffer has room for every beat read, so a store never stalls a read
  // it has been granted
  assign vs1 = fifo_vs1_q[head_q[SLOT_BITS-1:0]];
  assign start = {beat_q[0], 3'b000} + vs1[3:0];
  assign read_valid = (head_q != tail_q) & (outstanding_q < COUNT_BITS'(BUFFER));
  assign read_word = {vs1, beat_q[2:1]};
  assign read_high = beat_q[3];
  assign accepted = ls_st_valid & ls_st_ready;

  always_comb begin
    read_banks = '0;
    for (int i = 0; i < 8; i++)
      if (read_valid)
        read_banks[start + 4'(i)] = 1'b1;
  end

  // element i of the beat comes from bank start + i
  logic [7:0][31:0] arrived;

  always_comb begin
    for (int i = 0; i < 8; i++)
      arrived[i] = bank_data[flight_start_q[READ_LATENCY-1] + 4'(i)];
  end

  logic [BUFFER-1:0]                kept;
  logic [BUFFER-1:0][255:0]         kept_data;
  logic [BUFFER-1:0][SLOT_BITS-1:0] kept_slot;

  always_comb begin
    int count;
    kept = '0;
    kept_data = held_data_q;
    kept_slot = held_slot_q;
    count = 0;
    for (int i = 0; i < BUFFER; i++) begin
      if (held_q[i] && !(i == 0 && accepted)) begin
        kept[count] = 1'b1;
        kept_data[count] = held_data_q[i];
        kept_slot[count] = held_slot_q[i];
        count++;
      end
    end
    if (flight_valid_q[READ_LATENCY-1] && count < BUFFER) begin
      kept[count] = 1'b1;
      kept_data[count] = arrived;
      kept_slot[count] = flight_slot_q[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      beat_q <= '0;
      outstanding_q <= '0;
      flight_valid_q <= '0;
      held_q <= '0;
      done_valid_q <= 1'b0;
    end else begin
      if (store_issue)
        tail_q <= tail_q + 1'b1;
      if (read_valid) begin
        beat_q <= beat_q + 4'd1;
        if (beat_q == 4'd15)
          head_q <= head_q + 1'b1;
      end
      outstanding_q <= outstanding_q + COUNT_BITS'(read_valid) - COUNT_BITS'(accepted);
      flight_valid_q <= {flight_valid_q[READ_LATENCY-2:0], read_valid};
      held_q <= kept;
      done_valid_q <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (store_issue) begin
      fifo_slot_q[tail_q[SLOT_BITS-1:0]] <= store_slot;
      fifo_vs1_q[tail_q[SLOT_BITS-1:0]] <= store_vs1;
    end
    flight_start_q <= {flight_start_q[READ_LATENCY-2:0], start};
    flight_slot_q <= {flight_slot_q[READ_LATENCY-2:0], fifo_slot_q[head_q[SLOT_BITS-1:0]]};
    held_data_q <= kept_data;
    held_slot_q <= kept_slot;
    done_slot_q <= held_slot_q[0];
  end

  assign ls_st_valid = held_q[0] & rst_n;
  assign ls_st_data = held_data_q[0];
  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;

endmodule
