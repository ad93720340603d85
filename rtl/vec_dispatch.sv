module vec_dispatch
  import vec_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  // from issue
  input  logic                                 op_valid,
  input  logic [SLOT_BITS-1:0]                 op_slot,
  input  logic [2:0]                           op_class,
  input  logic [3:0]                           op_func,
  input  logic [4:0]                           op_vd,
  input  logic [4:0]                           op_vs1,
  input  logic [4:0]                           op_vs2,
  input  logic [4:0]                           op_vs3,
  input  logic                                 op_scalar_en,
  input  logic [31:0]                          op_scalar,
  input  logic                                 grp_valid,
  output logic                                 grp_ready,
  input  logic [SLOT_BITS-1:0]                 grp_slot,
  input  logic [LANES-1:0]                     grp_lane_valid,
  input  logic [7*LANES-1:0]                   grp_elem,
  output logic [LANES-1:0]                     done_lane_valid,
  output logic [SLOT_BITS*LANES-1:0]           done_lane_slot,
  output logic                                 done_load_valid,
  output logic [SLOT_BITS-1:0]                 done_load_slot,
  output logic                                 done_store_valid,
  output logic [SLOT_BITS-1:0]                 done_store_slot,

  // partition pins, banks 4k to 4k+3 and lanes 2k and 2k+1 in partition k
  output logic [BANKS-1:0]                     bank_rd_en,
  output logic [BANK_ADDR_BITS*BANKS-1:0]      bank_rd_addr,
  output logic [BANKS-1:0]                     bank_rd_hi,
  input  logic [32*BANKS-1:0]                  bank_rd_data,
  output logic [BANKS-1:0]                     bank_wr_en,
  output logic [BANK_ADDR_BITS*BANKS-1:0]      bank_wr_addr,
  output logic [BANKS-1:0]                     bank_wr_hi,
  output logic [32*BANKS-1:0]                  bank_wr_data,
  output logic [2*LANES-1:0]                   opnd_valid,
  output logic [2*LANES*COLLECTOR_DEPTH-1:0]   opnd_entry,
  output logic [3*2*LANES-1:0]                 opnd_slot,
  output logic [2*LANES-1:0]                   opnd_last,
  output logic [5*2*LANES-1:0]                 opnd_op,
  output logic [TAG_BITS*2*LANES-1:0]          opnd_tag,
  output logic [32*2*LANES-1:0]                opnd_data,
  input  logic [LANES-1:0]                     res_valid,
  input  logic [TAG_BITS*LANES-1:0]            res_tag,
  input  logic [32*LANES-1:0]                  res_data,

  // load-store unit
  input  logic                                 ls_ld_valid,
  output logic                                 ls_ld_ready,
  input  logic [255:0]                         ls_ld_data,
  output logic                                 ls_st_valid,
  input  logic                                 ls_st_ready,
  output logic [255:0]                         ls_st_data
);

  localparam int SOURCES = 2;
  localparam int ADDRESS_DEPTH = 4;
  localparam int POSITIONS = (SOURCES + QUEUE_DEPTH) * LANES;
  localparam int PER_LANE = POSITIONS / LANES;
  localparam int PORTS = 2 * LANES;
  localparam int READ_STAGES = 3;

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // micro-ops in flight
  logic [SLOTS-1:0][2:0]  slot_class;
  logic [SLOTS-1:0][3:0]  slot_func;
  logic [SLOTS-1:0][4:0]  slot_vd;
  logic [SLOTS-1:0][4:0]  slot_vs1;
  logic [SLOTS-1:0][4:0]  slot_vs2;
  logic [SLOTS-1:0][4:0]  slot_vs3;
  logic [SLOTS-1:0]       slot_scalar_en;
  logic [SLOTS-1:0][31:0] slot_scalar;
  logic [SLOTS-1:0]       slot_scatter;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      slot_class[op_slot] <= op_class;
      slot_func[op_slot] <= op_func;
      slot_vd[op_slot] <= op_vd;
      slot_vs1[op_slot] <= op_vs1;
      slot_vs2[op_slot] <= op_vs2;
      slot_vs3[op_slot] <= op_vs3;
      slot_scalar_en[op_slot] <= op_scalar_en;
      slot_scalar[op_slot] <= op_scalar;
    end
  end

  always_comb
    for (int s = 0; s < SLOTS; s++)
      slot_scatter[s] = slot_class[s] == CLASS_SCATTER;

  // group decode
  logic                  group_index;
  logic [2:0]            group_operands;
  logic [2:0]            group_no_bank;
  logic [2:0]            group_inplace;
  logic [2:0][4:0]       group_registers;
  logic [LANES-1:0][6:0] group_elements;

  always_comb begin
    logic [2:0] kind;
    logic [3:0] func;
    logic [4:0] vd;
    kind = slot_class[grp_slot];
    func = slot_func[grp_slot];
    vd = slot_vd[grp_slot];
    group_index = (kind == CLASS_GATHER) | (kind == CLASS_SCATTER);
    if (group_index)
      group_operands = 3'b001;
    else if (kind == CLASS_FP && func < FP_FADD)
      group_operands = 3'b111;
    else if (kind == CLASS_INT && func == INT_MOV)
      group_operands = 3'b001;
    else
      group_operands = 3'b011;
    group_no_bank = {1'b0, slot_scalar_en[grp_slot] & ~group_index, 1'b0};
    group_registers[0] = group_index ? slot_vs2[grp_slot] : slot_vs1[grp_slot];
    group_registers[1] = slot_vs2[grp_slot];
    group_registers[2] = slot_vs3[grp_slot];
    for (int k = 0; k < 3; k++)
      group_inplace[k] = ~group_index & group_operands[k] & ~group_no_bank[k] & (group_registers[k] == vd);
    for (int l = 0; l < LANES; l++)
      group_elements[l] = grp_elem[7*l +: 7];
  end

  // request queue
  localparam int CELLS = QUEUE_DEPTH * LANES;

  logic [CELLS-1:0]                       queue_valid;
  logic [CELLS-1:0]                       queue_index;
  logic [CELLS-1:0]                       queue_started;
  logic [CELLS-1:0][2:0]                  queue_pending;
  logic [CELLS-1:0][2:0]                  queue_no_bank;
  logic [CELLS-1:0][2:0]                  queue_inplace;
  logic [CELLS-1:0][2:0][3:0]             queue_bank;
  logic [CELLS-1:0][3:0]                  queue_dest;
  logic [CELLS-1:0][6:0]                  queue_element;
  logic [CELLS-1:0][COLLECTOR_DEPTH-1:0]  queue_entry;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]  row_slot;
  logic [QUEUE_DEPTH-1:0]                 row_inplace;
  logic [POSITIONS-1:0][2:0]              grant;
  logic [POSITIONS-1:0]                   complete;
  logic [POSITIONS-1:0][COLLECTOR_DEPTH-1:0] new_entry;

  vec_req_queue u_req_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .group_valid     (grp_valid),
    .group_slot      (grp_slot),
    .group_lanes     (grp_lane_valid),
    .group_elements  (group_elements),
    .group_index     (group_index),
    .group_operands  (group_operands),
    .group_no_bank   (group_no_bank),
    .group_inplace   (group_inplace),
    .group_registers (group_registers),
    .group_dest_base (slot_vd[grp_slot][3:0]),
    .ready           (grp_ready),
    .valid           (queue_valid),
    .index_read      (queue_index),
    .started         (queue_started),
    .pending         (queue_pending),
    .no_bank         (queue_no_bank),
    .inplace         (queue_inplace),
    .bank            (queue_bank),
    .dest            (queue_dest),
    .element         (queue_element),
    .entry           (queue_entry),
    .row_slot        (row_slot),
    .row_inplace     (row_inplace),
    .grant           (grant[POSITIONS-1:SOURCES*LANES]),
    .new_entry       (new_entry[POSITIONS-1:SOURCES*LANES])
  );

  // gather address unit
  logic [LANES-1:0][1:0]                 allocate;
  logic [LANES-1:0][1:0][SLOT_BITS-1:0]  allocate_slot;
  logic [LANES-1:0][1:0][6:0]            allocate_element;
  logic [LANES-1:0][1:0]                 land;
  logic [LANES-1:0][1:0][6:0]            land_index;
  logic [SOURCES*LANES-1:0]              source_valid;
  logic [SOURCES*LANES-1:0][3:0]         source_bank;
  logic [SOURCES*LANES-1:0][3:0]         source_dest;
  logic [SOURCES*LANES-1:0][6:0]         source_word;
  logic [SOURCES*LANES-1:0]              source_high;
  logic [SOURCES*LANES-1:0][SLOT_BITS-1:0] source_slot;
  logic [SOURCES*LANES-1:0][6:0]         source_target;
  logic [LANES-1:0][2:0]                 free_addresses;
  logic [SOURCES*LANES-1:0]              source_grant;

  always_comb
    for (int p = 0; p < SOURCES * LANES; p++)
      source_grant[p] = grant[p][0];

  vec_gather_unit #(
    .DEPTH   (ADDRESS_DEPTH),
    .REQUESTS(SOURCES)
  ) u_gather_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_scatter    (slot_scatter),
    .slot_vs1        (slot_vs1),
    .slot_vd         (slot_vd),
    .allocate        (allocate),
    .allocate_slot   (allocate_slot),
    .allocate_element(allocate_element),
    .land            (land),
    .land_index      (land_index),
    .valid           (source_valid),
    .bank            (source_bank),
    .dest            (source_dest),
    .word            (source_word),
    .high            (source_high),
    .slot            (source_slot),
    .target          (source_target),
    .free            (free_addresses),
    .grant           (source_grant)
  );

  // collector copies and write slots
  logic [LANES-1:0][COLLECTOR_DEPTH-1:0] entry_take;
  logic [LANES-1:0][COLLECTOR_DEPTH-1:0] entry_release;
  logic [LANES-1:0][3:0]                 free_entries;
  logic [LANES-1:0][COLLECTOR_DEPTH-1:0] first_free;
  logic [LANES-1:0][COLLECTOR_DEPTH-1:0] second_free;
  logic [BANKS-1:0]                      inplace_reserve;
  logic [BANKS-1:0]                      inplace_writes;

  vec_collector_copy u_collector_copy (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (entry_take),
    .release_entry(entry_release),
    .free         (free_entries),
    .first_free   (first_free),
    .second_free  (second_free)
  );

  vec_write_slots u_write_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .reserve       (inplace_reserve),
    .inplace_writes(inplace_writes)
  );

  // load and store beats
  logic [BANKS-1:0]          store_banks;
  logic [6:0]                store_word;
  logic                      store_high;
  logic [BANKS-1:0]          load_banks;
  logic                      load_write;
  logic [4:0]                load_vd;
  logic [3:0]                load_beat;
  logic [7:0][31:0]          load_data;
  logic [BANKS-1:0][31:0]    read_data;

  assign read_data = bank_rd_data;

  vec_load_beats u_load_beats (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_issue   (op_valid & (op_class == CLASS_LOAD)),
    .load_slot    (op_slot),
    .load_vd      (op_vd),
    .ls_ld_valid  (ls_ld_valid),
    .ls_ld_ready  (ls_ld_ready),
    .ls_ld_data   (ls_ld_data),
    .reserve_banks(load_banks),
    .write_valid  (load_write),
    .write_vd     (load_vd),
    .write_beat   (load_beat),
    .write_data   (load_data),
    .done_valid   (done_load_valid),
    .done_slot    (done_load_slot)
  );

  vec_store_beats u_store_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .store_issue(op_valid & (op_class == CLASS_STORE)),
    .store_slot (op_slot),
    .store_vs1  (op_vs1),
    .read_banks (store_banks),
    .read_word  (store_word),
    .read_high  (store_high),
    .bank_data  (read_data),
    .ls_st_valid(ls_st_valid),
    .ls_st_ready(ls_st_ready),
    .ls_st_data (ls_st_data),
    .done_valid (done_store_valid),
    .done_slot  (done_store_slot)
  );

  // arbiter view: address unit sources first, then the queue rows
  logic [POSITIONS-1:0]           position_valid;
  logic [POSITIONS-1:0]           position_index;
  logic [POSITIONS-1:0]           position_started;
  logic [POSITIONS-1:0][2:0]      position_pending;
  logic [POSITIONS-1:0][2:0]      position_no_bank;
  logic [POSITIONS-1:0][2:0]      position_inplace;
  logic [POSITIONS-1:0][2:0][3:0] position_bank;
  logic [POSITIONS-1:0][3:0]      position_dest;
  logic [POSITIONS-1:0][COLLECTOR_DEPTH-1:0] position_entry;
  logic [POSITIONS-1:0][SLOT_BITS-1:0] position_slot;
  logic [POSITIONS-1:0][2:0][6:0] position_word;
  logic [POSITIONS-1:0]           position_high;
  logic [POSITIONS-1:0][4:0]      position_op;
  logic [POSITIONS-1:0][6:0]      position_target;
  logic [POSITIONS-1:0]           position_inplace_write;

  always_comb begin
    for (int p = 0; p < SOURCES * LANES; p++) begin
      position_valid[p] = source_valid[p];
      position_index[p] = 1'b0;
      position_started[p] = 1'b0;
      position_pending[p] = 3'b001;
      position_no_bank[p] = '0;
      position_inplace[p] = '0;
      position_bank[p] = {3{source_bank[p]}};
      position_dest[p] = source_dest[p];
      position_entry[p] = '0;
      position_slot[p] = source_slot[p];
      position_word[p] = {3{source_word[p]}};
      position_high[p] = source_high[p];
      position_op[p] = {1'b1, INT_MOV};
      position_target[p] = source_target[p];
      position_inplace_write[p] = 1'b0;
    end
    for (int c = 0; c < CELLS; c++) begin
      logic [SLOT_BITS-1:0] owner;
      logic [6:0] element;
      owner = row_slot[c / LANES];
      element = queue_element[c];
      position_valid[SOURCES*LANES+c] = queue_valid[c];
      position_index[SOURCES*LANES+c] = queue_index[c];
      position_started[SOURCES*LANES+c] = queue_started[c];
      position_pending[SOURCES*LANES+c] = queue_pending[c];
      position_no_bank[SOURCES*LANES+c] = queue_no_bank[c];
      position_inplace[SOURCES*LANES+c] = queue_inplace[c];
      position_bank[SOURCES*LANES+c] = queue_bank[c];
      position_dest[SOURCES*LANES+c] = queue_dest[c];
      position_entry[SOURCES*LANES+c] = queue_entry[c];
      position_slot[SOURCES*LANES+c] = owner;
      position_word[SOURCES*LANES+c][0] = {queue_index[c] ? slot_vs2[owner] : slot_vs1[owner], element[5:4]};
      position_word[SOURCES*LANES+c][1] = {slot_vs2[owner], element[5:4]};
      position_word[SOURCES*LANES+c][2] = {slot_vs3[owner], element[5:4]};
      position_high[SOURCES*LANES+c] = element[6];
      position_op[SOURCES*LANES+c] = {slot_class[owner] == CLASS_INT, slot_func[owner]};
      position_target[SOURCES*LANES+c] = element;
      position_inplace_write[SOURCES*LANES+c] = row_inplace[c / LANES];
    end
  end

  logic [BANKS-1:0]      read_banks;

  vec_arbiter #(
    .POSITIONS(POSITIONS)
  ) u_arbiter (
    .valid         (position_valid),
    .index_read    (position_index),
    .started       (position_started),
    .pending       (position_pending),
    .no_bank       (position_no_bank),
    .inplace       (position_inplace),
    .bank          (position_bank),
    .dest          (position_dest),
    .free_entries  (free_entries),
    .free_addresses(free_addresses),
    .store_banks   (store_banks),
    .load_banks    (load_banks),
    .inplace_writes(inplace_writes),
    .grant         (grant),
    .complete      (complete),
    .read_banks    (read_banks)
  );

  // collector entries, address entries and in-place writes of the grants
  always_comb begin
    new_entry = '0;
    entry_take = '0;
    entry_release = '0;
    allocate = '0;
    allocate_slot = '0;
    allocate_element = '0;
    inplace_reserve = '0;
    for (int l = 0; l < LANES; l++) begin
      int starts;
      int indexes;
      starts = 0;
      indexes = 0;
      for (int j = 0; j < PER_LANE; j++) begin
        if (|grant[j*LANES+l] && position_index[j*LANES+l]) begin
          if (indexes < 2) begin
            allocate[l][indexes] = 1'b1;
            allocate_slot[l][indexes] = position_slot[j*LANES+l];
            allocate_element[l][indexes] = position_target[j*LANES+l];
          end
          indexes++;
        end else if (|grant[j*LANES+l] && !position_started[j*LANES+l]) begin
          new_entry[j*LANES+l] = (starts == 0) ? first_free[l] : second_free[l];
          entry_take[l] = entry_take[l] | new_entry[j*LANES+l];
          starts++;
        end
        if (complete[j*LANES+l]) begin
          entry_release[l] = entry_release[l]
                           | (position_started[j*LANES+l] ? position_entry[j*LANES+l] : new_entry[j*LANES+l]);
          if (position_inplace_write[j*LANES+l])
            inplace_reserve[position_dest[j*LANES+l]] = 1'b1;
        end
      end
    end
  end

  // operand ports: the lower granted operand of a lane on its port 0
  typedef struct packed {
    logic                       collect;
    logic                       land;
    logic                       scalar;
    logic [3:0]                 bank;
    logic [SLOT_BITS-1:0]       slot;
    logic [COLLECTOR_DEPTH-1:0] entry;
    logic [2:0]                 operand;
    logic                       last;
    logic [4:0]                 op;
    logic [6:0]                 target;
    logic [6:0]                 word;
    logic                       high;
  } port_t;

  port_t [PORTS-1:0] port_grant;

  always_comb begin
    port_t g;
    int found;
    for (int l = 0; l < LANES; l++) begin
      port_grant[2*l] = '0;
      port_grant[2*l+1] = '0;
      found = 0;
      for (int j = 0; j < PER_LANE; j++)
        for (int k = 0; k < 3; k++) begin
          g = '0;
          if (grant[j*LANES+l][k] && found < 2) begin
            g.collect = ~position_index[j*LANES+l];
            g.land = position_index[j*LANES+l];
            g.scalar = position_no_bank[j*LANES+l][k];
            g.bank = position_bank[j*LANES+l][k];
            g.slot = position_slot[j*LANES+l];
            g.entry = position_started[j*LANES+l] ? position_entry[j*LANES+l] : new_entry[j*LANES+l];
            g.operand = 3'(1 << k);
            g.last = complete[j*LANES+l];
            g.op = position_op[j*LANES+l];
            g.target = position_target[j*LANES+l];
            g.word = position_word[j*LANES+l][k];
            g.high = position_high[j*LANES+l];
            port_grant[2*l+found] = g;
            found++;
          end
        end
    end
  end

  // bank read pins, driven from registers in the cycle after the grant
  logic [BANKS-1:0]      rd_en_q;
  logic [BANKS-1:0][6:0] rd_addr_q;
  logic [BANKS-1:0]      rd_hi_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_en_q <= '0;
    else
      rd_en_q <= read_banks;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [6:0] word;
      logic high;
      word = store_banks[b] ? store_word : 7'd0;
      high = store_banks[b] & store_high;
      for (int p = 0; p < PORTS; p++)
        if ((port_grant[p].collect | port_grant[p].land) && !port_grant[p].scalar
            && port_grant[p].bank == 4'(b)) begin
          word = word | port_grant[p].word;
          high = high | port_grant[p].high;
        end
      rd_addr_q[b] <= word;
      rd_hi_q[b] <= high;
    end
  end

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_en[b] = rd_en_q[b];
      bank_rd_addr[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] = rd_addr_q[b];
      bank_rd_hi[b] = rd_hi_q[b];
    end

  // operand controls follow the read through its three cycles
  port_t [READ_STAGES-1:0][PORTS-1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < READ_STAGES; s++)
        for (int p = 0; p < PORTS; p++) begin
          stage_q[s][p].collect <= 1'b0;
          stage_q[s][p].land <= 1'b0;
        end
    end else begin
      stage_q[0] <= port_grant;
      for (int s = 1; s < READ_STAGES; s++)
        stage_q[s] <= stage_q[s-1];
    end
  end

  // read crossbar
  logic [PORTS-1:0][BANKS-1:0] select_bank;
  logic [PORTS-1:0][SLOTS-1:0] select_scalar;
  logic [PORTS-1:0][31:0]      port_data;

  port_t [PORTS-1:0] arriving;

  assign arriving = stage_q[READ_STAGES-1];

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      select_bank[p] = ((arriving[p].collect | arriving[p].land) & ~arriving[p].scalar) ? (BANKS'(1) << arriving[p].bank) : '0;
      select_scalar[p] = (arriving[p].collect & arriving[p].scalar) ? (SLOTS'(1) << arriving[p].slot) : '0;
    end

  vec_read_xbar u_read_xbar (
    .bank_data    (read_data),
    .scalar       (slot_scalar),
    .select_bank  (select_bank),
    .select_scalar(select_scalar),
    .port_data    (port_data)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      opnd_valid[p] = arriving[p].collect;
      opnd_entry[COLLECTOR_DEPTH*p +: COLLECTOR_DEPTH] = arriving[p].entry;
      opnd_slot[3*p +: 3] = arriving[p].operand;
      opnd_last[p] = arriving[p].last;
      opnd_op[5*p +: 5] = arriving[p].op;
      opnd_tag[TAG_BITS*p +: TAG_BITS] = {arriving[p].slot, arriving[p].target};
      opnd_data[32*p +: 32] = port_data[p];
    end
    for (int l = 0; l < LANES; l++)
      for (int q = 0; q < 2; q++) begin
        land[l][q] = arriving[2*l+q].land;
        land_index[l][q] = port_data[2*l+q][6:0];
      end
  end

  // results land in the top result register, cross to the banks in the next
  // cycle and are written in the one after
  logic [LANES-1:0]               result_valid_q;
  logic [LANES-1:0][TAG_BITS-1:0] result_tag_q;
  logic [LANES-1:0][31:0]         result_data_q;
  logic [LANES-1:0]               done_valid_q;
  logic [LANES-1:0][SLOT_BITS-1:0] done_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= '0;
      done_valid_q <= '0;
    end else begin
      result_valid_q <= res_valid;
      done_valid_q <= result_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      result_tag_q[l] <= res_tag[TAG_BITS*l +: TAG_BITS];
      result_data_q[l] <= res_data[32*l +: 32];
      done_slot_q[l] <= result_tag_q[l][TAG_BITS-1:7];
    end
  end

  assign done_lane_valid = done_valid_q;
  assign done_lane_slot = done_slot_q;

  // write crossbar into the bank write registers
  logic [BANKS-1:0]        wr_en;
  logic [BANKS-1:0][6:0]   wr_word;
  logic [BANKS-1:0]        wr_high;
  logic [BANKS-1:0][31:0]  wr_data;

  vec_write_xbar u_write_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid_q),
    .result_tag   (result_tag_q),
    .result_data  (result_data_q),
    .slot_vd      (slot_vd),
    .load_valid   (load_write),
    .load_vd      (load_vd),
    .load_beat    (load_beat),
    .load_data    (load_data),
    .write_enable (wr_en),
    .write_word   (wr_word),
    .write_high   (wr_high),
    .write_data   (wr_data)
  );

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_en[b] = wr_en[b];
      bank_wr_addr[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] = wr_word[b];
      bank_wr_hi[b] = wr_high[b];
      bank_wr_data[32*b +: 32] = wr_data[b];
    end

endmodule
