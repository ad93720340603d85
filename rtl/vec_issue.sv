module vec_issue
  import vec_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       sq_uop_valid,
  output logic                       sq_uop_ready,
  input  logic [63:0]                sq_uop_data,
  input  logic [31:0]                sq_scalar,
  input  logic                       sq_mask_valid,
  output logic                       sq_mask_ready,
  input  logic [127:0]               sq_mask_data,
  output logic                       sq_cpl_valid,
  output logic [15:0]                sq_cpl_data,
  input  logic                       hold,
  output logic [31:0]                completed_count,
  output logic                       op_valid,
  output logic [SLOT_BITS-1:0]       op_slot,
  output logic [2:0]                 op_class,
  output logic [3:0]                 op_func,
  output logic [4:0]                 op_vd,
  output logic [4:0]                 op_vs1,
  output logic [4:0]                 op_vs2,
  output logic [4:0]                 op_vs3,
  output logic                       op_scalar_en,
  output logic [31:0]                op_scalar,
  output logic                       grp_valid,
  input  logic                       grp_ready,
  output logic [SLOT_BITS-1:0]       grp_slot,
  output logic [LANES-1:0]           grp_lane_valid,
  output logic [LANES*7-1:0]         grp_elem,
  input  logic [LANES-1:0]           done_lane_valid,
  input  logic [LANES*SLOT_BITS-1:0] done_lane_slot,
  input  logic                       done_load_valid,
  input  logic [SLOT_BITS-1:0]       done_load_slot,
  input  logic                       done_store_valid,
  input  logic [SLOT_BITS-1:0]       done_store_slot
);

  logic queue_full;
  logic head_valid;
  logic [31:0] head_scalar;
  logic [2:0] head_class;
  logic [3:0] head_func;
  logic [4:0] head_vd;
  logic [4:0] head_vs1;
  logic [4:0] head_vs2;
  logic [4:0] head_vs3;
  logic [3:0] head_xi;
  logic head_scalar_en;
  logic [13:0] head_tag;

  logic illegal;
  logic overlap;
  logic elementwise;
  logic listed_op;
  logic mask_load;
  logic beats;
  logic writes_vd;
  logic reads_vs1;
  logic reads_vs2;
  logic reads_vs3;
  logic reads_xi;
  logic writes_xi;

  logic [23:0] next_regs;
  logic [5:0] next_use;
  logic hazard;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic [SLOTS-1:0] active;
  logic [7:0] list_count;
  logic list_empty;
  logic empty_list;
  logic complete_now;
  logic [1:0] status;
  logic mask_blocked;
  logic issue;
  logic [7:0] elements;
  logic [3:0] last_word;
  logic gen_start;
  logic compress_start;

  logic mask_held;
  logic [127:0] mask;
  logic compressor_busy;
  logic index_write;
  logic index_write_ram;
  logic [6:0] index_write_addr;
  logic [63:0] index_write_data;
  logic compress_finish;
  logic [SLOT_BITS-1:0] compress_finish_slot;
  logic [3:0] compress_finish_xi;
  logic [7:0] compress_finish_count;
  logic [1:0] index_read_enable;
  logic [6:0] index_read_addr;
  logic [1:0][63:0] index_read_data;

  logic cpl_valid;

  // micro-op queue with the head decoded as it is loaded
  vec_uop_queue u_uop_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .push           (sq_uop_valid && sq_uop_ready),
    .push_uop       (sq_uop_data),
    .push_scalar    (sq_scalar),
    .full           (queue_full),
    .pop            (issue),
    .head_valid     (head_valid),
    .head_class     (head_class),
    .head_func      (head_func),
    .head_vd        (head_vd),
    .head_vs1       (head_vs1),
    .head_vs2       (head_vs2),
    .head_vs3       (head_vs3),
    .head_xi        (head_xi),
    .head_scalar_en (head_scalar_en),
    .head_tag       (head_tag),
    .head_scalar    (head_scalar),
    .illegal        (illegal),
    .overlap        (overlap),
    .elementwise    (elementwise),
    .listed_op      (listed_op),
    .mask_load      (mask_load),
    .beats          (beats),
    .writes_vd      (writes_vd),
    .reads_vs1      (reads_vs1),
    .reads_vs2      (reads_vs2),
    .reads_vs3      (reads_vs3),
    .reads_xi       (reads_xi),
    .writes_xi      (writes_xi),
    .next_regs      (next_regs),
    .next_use       (next_use)
  );

  assign sq_uop_ready = core_rst_n && !hold && !queue_full;

  // hazards against micro-ops in flight
  vec_scoreboard u_scoreboard (
    .clk        (core_clk),
    .active     (active),
    .head_valid (head_valid),
    .head_regs  ({head_xi, head_vs3, head_vs2, head_vs1, head_vd}),
    .head_use   ({writes_xi, reads_xi, reads_vs3, reads_vs2, reads_vs1, writes_vd}),
    .next_regs  (next_regs),
    .next_use   (next_use),
    .issue      (issue),
    .issue_slot (free_slot),
    .hazard     (hazard)
  );

  // issue
  assign empty_list = listed_op && list_empty;
  assign complete_now = illegal || overlap || empty_list;
  assign status = illegal ? STATUS_ILLEGAL : (overlap ? STATUS_OVERLAP : STATUS_DONE);
  assign mask_blocked = mask_load && !illegal && (!mask_held || (compressor_busy && !compress_finish));
  assign issue = head_valid && free_valid && !hazard && !mask_blocked;

  assign elements = listed_op ? list_count : 8'd128;
  assign gen_start = issue && elementwise && !complete_now;
  assign compress_start = issue && mask_load && !illegal;

  vec_slot_table u_slot_table (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .issue            (issue),
    .issue_slot       (free_slot),
    .issue_complete   (complete_now),
    .issue_elements   (elements),
    .issue_tag        (head_tag),
    .issue_status     (status),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .active           (active),
    .done_lane_valid  (done_lane_valid),
    .done_lane_slot   (done_lane_slot),
    .done_load_valid  (done_load_valid),
    .done_load_slot   (done_load_slot),
    .done_store_valid (done_store_valid),
    .done_store_slot  (done_store_slot),
    .finish           (compress_finish),
    .finish_slot      (compress_finish_slot),
    .cpl_valid        (cpl_valid),
    .cpl_data         (sq_cpl_data)
  );

  assign sq_cpl_valid = core_rst_n && cpl_valid;

  // micro-op handed to the dispatch in its issue cycle
  assign op_valid = issue && !complete_now && (elementwise || beats);
  assign op_slot = free_slot;
  assign op_class = head_class;
  assign op_func = head_func;
  assign op_vd = head_vd;
  assign op_vs1 = head_vs1;
  assign op_vs2 = head_vs2;
  assign op_vs3 = head_vs3;
  assign op_scalar_en = head_scalar_en;
  assign op_scalar = head_scalar;

  // masks and the compressor
  vec_mask_buffer u_mask_buffer (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (sq_mask_valid),
    .in_ready (sq_mask_ready),
    .in_data  (sq_mask_data),
    .held     (mask_held),
    .mask     (mask),
    .take     (compress_start)
  );

  vec_compressor u_compressor (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (compress_start),
    .start_slot   (free_slot),
    .start_xi     (head_xi),
    .start_mask   (mask),
    .busy         (compressor_busy),
    .write        (index_write),
    .write_ram    (index_write_ram),
    .write_addr   (index_write_addr),
    .write_data   (index_write_data),
    .finish       (compress_finish),
    .finish_slot  (compress_finish_slot),
    .finish_xi    (compress_finish_xi),
    .finish_count (compress_finish_count)
  );

  // index registers and counts
  vec_index_store u_index_store (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .read_enable          (index_read_enable),
    .read_addr            (index_read_addr),
    .read_data            (index_read_data),
    .write                (index_write),
    .write_ram            (index_write_ram),
    .write_addr           (index_write_addr),
    .write_data           (index_write_data),
    .count_write          (compress_finish),
    .count_write_index    (compress_finish_xi),
    .count_write_value    (compress_finish_count),
    .count_read_index     (head_xi),
    .count_read_value     (list_count),
    .count_read_empty     (list_empty),
    .count_read_last_word (last_word)
  );

  // element groups
  vec_elem_gen u_elem_gen (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start           (gen_start),
    .start_slot      (free_slot),
    .start_xi        (head_xi),
    .start_listed    (listed_op),
    .start_last_word (listed_op ? last_word : 4'd15),
    .read_enable     (index_read_enable),
    .read_addr       (index_read_addr),
    .read_data       (index_read_data),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_slot        (grp_slot),
    .grp_lane_valid  (grp_lane_valid),
    .grp_elem        (grp_elem)
  );

  // completed micro-ops for the ring status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      completed_count <= '0;
    end else if (cpl_valid) begin
      completed_count <= completed_count + 32'd1;
    end
  end

endmodule
