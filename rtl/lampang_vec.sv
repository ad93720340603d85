module lampang_vec
  import vec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         sq_uop_valid,
  output logic         sq_uop_ready,
  input  logic [63:0]  sq_uop_data,
  input  logic [31:0]  sq_scalar,
  input  logic         sq_mask_valid,
  output logic         sq_mask_ready,
  input  logic [127:0] sq_mask_data,
  output logic         sq_cpl_valid,
  output logic [15:0]  sq_cpl_data,
  input  logic         ls_ld_valid,
  output logic         ls_ld_ready,
  input  logic [255:0] ls_ld_data,
  output logic         ls_st_valid,
  input  logic         ls_st_ready,
  output logic [255:0] ls_st_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  localparam int PORTS = 2 * LANES;

  // issue to dispatch
  logic                       op_valid;
  logic [SLOT_BITS-1:0]       op_slot;
  logic [2:0]                 op_class;
  logic [3:0]                 op_func;
  logic [4:0]                 op_vd;
  logic [4:0]                 op_vs1;
  logic [4:0]                 op_vs2;
  logic [4:0]                 op_vs3;
  logic                       op_scalar_en;
  logic [31:0]                op_scalar;
  logic                       grp_valid;
  logic                       grp_ready;
  logic [SLOT_BITS-1:0]       grp_slot;
  logic [LANES-1:0]           grp_lane_valid;
  logic [LANES*7-1:0]         grp_elem;
  logic [LANES-1:0]           done_lane_valid;
  logic [LANES*SLOT_BITS-1:0] done_lane_slot;
  logic                       done_load_valid;
  logic [SLOT_BITS-1:0]       done_load_slot;
  logic                       done_store_valid;
  logic [SLOT_BITS-1:0]       done_store_slot;

  // partition pins of all four partitions
  logic [BANKS-1:0]                 bank_rd_en;
  logic [BANKS*BANK_ADDR_BITS-1:0]  bank_rd_addr;
  logic [BANKS-1:0]                 bank_rd_hi;
  logic [BANKS*32-1:0]              bank_rd_data;
  logic [BANKS-1:0]                 bank_wr_en;
  logic [BANKS*BANK_ADDR_BITS-1:0]  bank_wr_addr;
  logic [BANKS-1:0]                 bank_wr_hi;
  logic [BANKS*32-1:0]              bank_wr_data;
  logic [PORTS-1:0]                 opnd_valid;
  logic [PORTS*COLLECTOR_DEPTH-1:0] opnd_entry;
  logic [PORTS*3-1:0]               opnd_slot;
  logic [PORTS-1:0]                 opnd_last;
  logic [PORTS*5-1:0]               opnd_op;
  logic [PORTS*TAG_BITS-1:0]        opnd_tag;
  logic [PORTS*32-1:0]              opnd_data;
  logic [LANES-1:0]                 res_valid;
  logic [LANES*TAG_BITS-1:0]        res_tag;
  logic [LANES*32-1:0]              res_data;

  // ring master and the nodes behind it
  logic        hold;
  logic [31:0] completed_count;
  logic        master_ring_valid;
  logic [7:0]  master_ring_data;
  logic        nw_ring_valid;
  logic [7:0]  nw_ring_data;
  logic        ne_ring_valid;
  logic [7:0]  ne_ring_data;
  logic        se_ring_valid;
  logic [7:0]  se_ring_data;

  // the top's own chains are stitched in the layout
  assign scan_out[24:20] = '0;

  vec_issue u_issue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sq_uop_valid     (sq_uop_valid),
    .sq_uop_ready     (sq_uop_ready),
    .sq_uop_data      (sq_uop_data),
    .sq_scalar        (sq_scalar),
    .sq_mask_valid    (sq_mask_valid),
    .sq_mask_ready    (sq_mask_ready),
    .sq_mask_data     (sq_mask_data),
    .sq_cpl_valid     (sq_cpl_valid),
    .sq_cpl_data      (sq_cpl_data),
    .hold             (hold),
    .completed_count  (completed_count),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_class         (op_class),
    .op_func          (op_func),
    .op_vd            (op_vd),
    .op_vs1           (op_vs1),
    .op_vs2           (op_vs2),
    .op_vs3           (op_vs3),
    .op_scalar_en     (op_scalar_en),
    .op_scalar        (op_scalar),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_slot         (grp_slot),
    .grp_lane_valid   (grp_lane_valid),
    .grp_elem         (grp_elem),
    .done_lane_valid  (done_lane_valid),
    .done_lane_slot   (done_lane_slot),
    .done_load_valid  (done_load_valid),
    .done_load_slot   (done_load_slot),
    .done_store_valid (done_store_valid),
    .done_store_slot  (done_store_slot)
  );

  vec_dispatch u_dispatch (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_class         (op_class),
    .op_func          (op_func),
    .op_vd            (op_vd),
    .op_vs1           (op_vs1),
    .op_vs2           (op_vs2),
    .op_vs3           (op_vs3),
    .op_scalar_en     (op_scalar_en),
    .op_scalar        (op_scalar),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_slot         (grp_slot),
    .grp_lane_valid   (grp_lane_valid),
    .grp_elem         (grp_elem),
    .done_lane_valid  (done_lane_valid),
    .done_lane_slot   (done_lane_slot),
    .done_load_valid  (done_load_valid),
    .done_load_slot   (done_load_slot),
    .done_store_valid (done_store_valid),
    .done_store_slot  (done_store_slot),
    .ls_ld_valid      (ls_ld_valid),
    .ls_ld_ready      (ls_ld_ready),
    .ls_ld_data       (ls_ld_data),
    .ls_st_valid      (ls_st_valid),
    .ls_st_ready      (ls_st_ready),
    .ls_st_data       (ls_st_data),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_hi       (bank_rd_hi),
    .bank_rd_data     (bank_rd_data),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_hi       (bank_wr_hi),
    .bank_wr_data     (bank_wr_data),
    .opnd_valid       (opnd_valid),
    .opnd_entry       (opnd_entry),
    .opnd_slot        (opnd_slot),
    .opnd_last        (opnd_last),
    .opnd_op          (opnd_op),
    .opnd_tag         (opnd_tag),
    .opnd_data        (opnd_data),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_data         (res_data)
  );

  // ring master, node 0
  vec_ring_node #(
    .CTRL_BITS (1)
  ) u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (master_ring_valid),
    .ring_out_data  (master_ring_data),
    .ctrl           (hold),
    .status_count   (completed_count)
  );

  // partitions, with the ring passing nw, ne, se and sw in turn

  vec_part u_part_nw (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_rd_en     (bank_rd_en[3:0]),
    .bank_rd_addr   (bank_rd_addr[27:0]),
    .bank_rd_hi     (bank_rd_hi[3:0]),
    .bank_rd_data   (bank_rd_data[127:0]),
    .bank_wr_en     (bank_wr_en[3:0]),
    .bank_wr_addr   (bank_wr_addr[27:0]),
    .bank_wr_hi     (bank_wr_hi[3:0]),
    .bank_wr_data   (bank_wr_data[127:0]),
    .opnd_valid     (opnd_valid[3:0]),
    .opnd_entry     (opnd_entry[0*4*COLLECTOR_DEPTH +: 4*COLLECTOR_DEPTH]),
    .opnd_slot      (opnd_slot[11:0]),
    .opnd_last      (opnd_last[3:0]),
    .opnd_op        (opnd_op[19:0]),
    .opnd_tag       (opnd_tag[0*4*TAG_BITS +: 4*TAG_BITS]),
    .opnd_data      (opnd_data[127:0]),
    .res_valid      (res_valid[1:0]),
    .res_tag        (res_tag[0*2*TAG_BITS +: 2*TAG_BITS]),
    .res_data       (res_data[63:0]),
    .ring_in_valid  (master_ring_valid),
    .ring_in_data   (master_ring_data),
    .ring_out_valid (nw_ring_valid),
    .ring_out_data  (nw_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  vec_part u_part_ne (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_rd_en     (bank_rd_en[7:4]),
    .bank_rd_addr   (bank_rd_addr[55:28]),
    .bank_rd_hi     (bank_rd_hi[7:4]),
    .bank_rd_data   (bank_rd_data[255:128]),
    .bank_wr_en     (bank_wr_en[7:4]),
    .bank_wr_addr   (bank_wr_addr[55:28]),
    .bank_wr_hi     (bank_wr_hi[7:4]),
    .bank_wr_data   (bank_wr_data[255:128]),
    .opnd_valid     (opnd_valid[7:4]),
    .opnd_entry     (opnd_entry[1*4*COLLECTOR_DEPTH +: 4*COLLECTOR_DEPTH]),
    .opnd_slot      (opnd_slot[23:12]),
    .opnd_last      (opnd_last[7:4]),
    .opnd_op        (opnd_op[39:20]),
    .opnd_tag       (opnd_tag[1*4*TAG_BITS +: 4*TAG_BITS]),
    .opnd_data      (opnd_data[255:128]),
    .res_valid      (res_valid[3:2]),
    .res_tag        (res_tag[1*2*TAG_BITS +: 2*TAG_BITS]),
    .res_data       (res_data[127:64]),
    .ring_in_valid  (nw_ring_valid),
    .ring_in_data   (nw_ring_data),
    .ring_out_valid (ne_ring_valid),
    .ring_out_data  (ne_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  vec_part u_part_sw (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_rd_en     (bank_rd_en[11:8]),
    .bank_rd_addr   (bank_rd_addr[83:56]),
    .bank_rd_hi     (bank_rd_hi[11:8]),
    .bank_rd_data   (bank_rd_data[383:256]),
    .bank_wr_en     (bank_wr_en[11:8]),
    .bank_wr_addr   (bank_wr_addr[83:56]),
    .bank_wr_hi     (bank_wr_hi[11:8]),
    .bank_wr_data   (bank_wr_data[383:256]),
    .opnd_valid     (opnd_valid[11:8]),
    .opnd_entry     (opnd_entry[2*4*COLLECTOR_DEPTH +: 4*COLLECTOR_DEPTH]),
    .opnd_slot      (opnd_slot[35:24]),
    .opnd_last      (opnd_last[11:8]),
    .opnd_op        (opnd_op[59:40]),
    .opnd_tag       (opnd_tag[2*4*TAG_BITS +: 4*TAG_BITS]),
    .opnd_data      (opnd_data[383:256]),
    .res_valid      (res_valid[5:4]),
    .res_tag        (res_tag[2*2*TAG_BITS +: 2*TAG_BITS]),
    .res_data       (res_data[191:128]),
    .ring_in_valid  (se_ring_valid),
    .ring_in_data   (se_ring_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  vec_part u_part_se (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_rd_en     (bank_rd_en[15:12]),
    .bank_rd_addr   (bank_rd_addr[111:84]),
    .bank_rd_hi     (bank_rd_hi[15:12]),
    .bank_rd_data   (bank_rd_data[511:384]),
    .bank_wr_en     (bank_wr_en[15:12]),
    .bank_wr_addr   (bank_wr_addr[111:84]),
    .bank_wr_hi     (bank_wr_hi[15:12]),
    .bank_wr_data   (bank_wr_data[511:384]),
    .opnd_valid     (opnd_valid[15:12]),
    .opnd_entry     (opnd_entry[3*4*COLLECTOR_DEPTH +: 4*COLLECTOR_DEPTH]),
    .opnd_slot      (opnd_slot[47:36]),
    .opnd_last      (opnd_last[15:12]),
    .opnd_op        (opnd_op[79:60]),
    .opnd_tag       (opnd_tag[3*4*TAG_BITS +: 4*TAG_BITS]),
    .opnd_data      (opnd_data[511:384]),
    .res_valid      (res_valid[7:6]),
    .res_tag        (res_tag[3*2*TAG_BITS +: 2*TAG_BITS]),
    .res_data       (res_data[255:192]),
    .ring_in_valid  (ne_ring_valid),
    .ring_in_data   (ne_ring_data),
    .ring_out_valid (se_ring_valid),
    .ring_out_data  (se_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

endmodule
