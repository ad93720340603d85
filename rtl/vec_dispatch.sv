module vec_dispatch
  import vec_pkg::*;
  import vec_arb_pkg::*;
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
  logic [SLOTS-1:0]       slot_indexed;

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
      slot_scatter[op_slot] <= op_class == CLASS_SCATTER;
      slot_indexed[op_slot] <= (op_class == CLASS_GATHER) | (op_class == CLASS_SCATTER);
    end
  end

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
  logic [ROWS-1:0][LANES-1:0][2:0]                 queue_pending;
  logic [ROWS-1:0][LANES-1:0]                      queue_started;
  logic [ROWS-1:0][LANES-1:0][6:0]                 queue_element;
  logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0]      queue_entry;
  logic [ROWS-1:0][SLOT_BITS-1:0]                  row_slot;
  logic [ROWS-1:0]                                 row_index;
  logic [ROWS-1:0][2:0]                            row_no_bank;
  logic [ROWS-1:0][2:0]                            row_inplace;
  logic [ROWS-1:0][2:0][4:0]                       row_registers;
  logic [ROWS-1:0][4:0]                            row_vd;
  logic [ROWS-1:0][LANES-1:0][2:0][3:0]            queue_bank;
  logic [ROWS-1:0][2:0]                            row_same_bank;
  logic [LANES-1:0][ROWS-1:0]                      x_row;
  logic [LANES-1:0][ROWS-1:0]                      y_row;
  logic [LANES-1:0]                                address_next;
  logic [LANES-1:0]                                first_gone;
  logic [LANES-1:0]                                second_gone;
  logic [ROWS-1:0][LANES-1:0][2:0]                 queue_clear;
  logic [ROWS-1:0][LANES-1:0]                      queue_start;
  logic [ROWS-1:0][LANES-1:0]                      queue_claim;
  logic [ROWS-1:0][LANES-1:0][COLLECTOR_DEPTH-1:0] queue_start_entry;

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
    .group_vd        (slot_vd[grp_slot]),
    .ready           (grp_ready),
    .pending         (queue_pending),
    .started         (queue_started),
    .element         (queue_element),
    .entry           (queue_entry),
    .row_slot        (row_slot),
    .row_index       (row_index),
    .row_no_bank     (row_no_bank),
    .row_inplace     (row_inplace),
    .row_registers   (row_registers),
    .row_vd          (row_vd),
    .bank            (queue_bank),
    .row_same_bank   (row_same_bank),
    .x_row           (x_row),
    .y_row           (y_row),
    .address_next    (address_next),
    .clear           (queue_clear),
    .start           (queue_start),
    .claim           (queue_claim),
    .start_entry     (queue_start_entry),
    .first_gone      (first_gone),
    .second_gone     (second_gone)
  );

  // gather address unit
  logic [LANES-1:0][1:0]                           allocate;
  logic [LANES-1:0][1:0][SLOT_BITS-1:0]            allocate_slot;
  logic [LANES-1:0][1:0][6:0]                      allocate_element;
  logic [LANES-1:0][1:0][1:0]                      allocate_entry;
  logic [LANES-1:0][1:0]                           land;
  logic [LANES-1:0][1:0][1:0]                      land_entry;
  logic [LANES-1:0][1:0][6:0]                      land_index;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0]             address_release;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0]             address_waiting;
  logic [LANES-1:0]                                address_any_waiting;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] address_older;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] address_slot;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_element;
  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_index;
  logic [LANES-1:0][2:0]                           free_addresses;

  vec_gather_unit u_gather_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .allocate         (allocate),
    .allocate_slot    (allocate_slot),
    .allocate_element (allocate_element),
    .allocate_entry   (allocate_entry),
    .land             (land),
    .land_entry       (land_entry),
    .land_index       (land_index),
    .release_entry    (address_release),
    .waiting          (address_waiting),
    .older            (address_older),
    .slot             (address_slot),
    .element          (address_element),
    .index            (address_index),
    .free             (free_addresses),
    .any_waiting      (address_any_waiting),
    .any_waiting_next (address_next)
  );

  // collector copies and in-place write reservations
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

  // arbiter
  offer_t [LANES-1:0]    offers;
  logic [LANES-1:0][1:0] granted;
  logic [LANES-1:0]      complete;

  vec_arbiter u_arbiter (
    .pending         (queue_pending),
    .started         (queue_started),
    .element         (queue_element),
    .entry           (queue_entry),
    .row_slot        (row_slot),
    .row_index       (row_index),
    .row_no_bank     (row_no_bank),
    .row_inplace     (row_inplace),
    .row_registers   (row_registers),
    .row_vd          (row_vd),
    .bank            (queue_bank),
    .row_same_bank   (row_same_bank),
    .x_row           (x_row),
    .y_row           (y_row),
    .waiting         (address_waiting),
    .any_waiting     (address_any_waiting),
    .older           (address_older),
    .address_slot    (address_slot),
    .address_element (address_element),
    .address_index   (address_index),
    .free_addresses  (free_addresses),
    .slot_scatter    (slot_scatter),
    .slot_vs1        (slot_vs1),
    .slot_vd         (slot_vd),
    .inplace_writes  (inplace_writes),
    .free_entries    (free_entries),
    .first_free      (first_free),
    .second_free     (second_free),
    .store_banks     (store_banks),
    .load_banks      (load_banks),
    .offers          (offers),
    .granted         (granted),
    .complete        (complete)
  );

  // grants update the queue, the copy, the address unit and the in-place writes
  logic [LANES-1:0] x_granted;
  logic [LANES-1:0] y_granted;

  always_comb begin
    queue_clear = '0;
    queue_start = '0;
    queue_claim = '0;
    queue_start_entry = '0;
    entry_take = '0;
    entry_release = '0;
    address_release = '0;
    inplace_reserve = '0;
    first_gone = '0;
    second_gone = '0;
    for (int l = 0; l < LANES; l++) begin
      offer_t o;
      logic [2:0] x_operands;
      logic x_gone;
      logic y_gone;
      o = offers[l];
      x_granted[l] = granted[l][0] | (granted[l][1] & ~o.second_y);
      y_granted[l] = granted[l][1] & o.second_y;

      // a cell loses its last read when it completes, or with its one index read
      x_gone = ~o.x_source & (complete[l] | (o.x_index & x_granted[l]));
      y_gone = y_granted[l] & o.y_index;
      first_gone[l] = o.x_source ? y_gone : x_gone;
      second_gone[l] = ~o.x_source & y_gone;
      x_operands = (granted[l][0] ? o.reads[0].operand : 3'b000)
                 | (granted[l][1] & ~o.second_y ? o.reads[1].operand : 3'b000);
      for (int r = 0; r < ROWS; r++) begin
        queue_clear[r][l] = (o.x_row[r] ? x_operands : 3'b000)
                          | (o.y_row[r] & y_granted[l] ? o.reads[1].operand : 3'b000);
        if (o.x_row[r] && o.x_needs_entry) begin
          queue_claim[r][l] = 1'b1;
          queue_start[r][l] = x_granted[l];
          queue_start_entry[r][l] = o.x_entry;
        end
        if (o.y_row[r] && o.y_needs_entry) begin
          queue_claim[r][l] = 1'b1;
          queue_start[r][l] = y_granted[l];
          queue_start_entry[r][l] = o.y_entry;
        end
      end
      if (o.x_needs_entry && x_granted[l])
        entry_take[l] = entry_take[l] | o.x_entry;
      if (o.y_needs_entry && y_granted[l])
        entry_take[l] = entry_take[l] | o.y_entry;
      if (complete[l]) begin
        entry_release[l] = o.x_entry;
        if (o.x_source)
          address_release[l] = o.x_address;
        if (o.x_inplace)
          inplace_reserve[o.x_dest] = 1'b1;
      end
    end
  end

  // operand ports: X on port 0, and X's second read or Y on port 1
  port_t [PORTS-1:0]     port_grant;
  logic [PORTS-1:0][6:0] port_word;
  logic [PORTS-1:0]      port_high;

  always_comb
    for (int l = 0; l < LANES; l++)
      for (int q = 0; q < 2; q++) begin
        offer_t o;
        port_t g;
        logic y;
        o = offers[l];
        y = (q == 1) & o.second_y;
        g.collect = granted[l][q] & ~(y ? o.y_index : o.x_index);
        g.land = granted[l][q] & (y ? o.y_index : o.x_index);
        g.scalar = o.reads[q].scalar;
        g.bank = o.reads[q].bank;
        g.slot = y ? o.y_slot : o.x_slot;
        g.entry = '0;
        for (int i = 0; i < COLLECTOR_DEPTH; i++)
          if ((y ? o.y_entry[i] : o.x_entry[i]))
            g.entry = g.entry | ENTRY_BITS'(i);
        g.operand = o.reads[q].operand;
        g.last = ~y & complete[l];
        g.target = y ? o.y_target : o.x_target;
        g.address = '0;
        port_grant[2*l+q] = g;
        port_word[2*l+q] = o.reads[q].word;
        port_high[2*l+q] = o.reads[q].high;
      end

  // index reads take address entries in port order
  always_comb
    for (int l = 0; l < LANES; l++)
      for (int q = 0; q < 2; q++) begin
        allocate[l][q] = port_grant[2*l+q].land;
        allocate_slot[l][q] = port_grant[2*l+q].slot;
        allocate_element[l][q] = port_grant[2*l+q].target;
      end

  // bank read pins, driven from registers in the cycle after the grant
  logic [BANKS-1:0]      rd_en_q;
  logic [BANKS-1:0][6:0] rd_addr_q;
  logic [BANKS-1:0]      rd_hi_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic enable;
      logic [6:0] word;
      logic high;
      enable = store_banks[b];
      word = store_banks[b] ? store_word : 7'd0;
      high = store_banks[b] & store_high;
      for (int p = 0; p < PORTS; p++)
        if ((port_grant[p].collect | port_grant[p].land) && !port_grant[p].scalar
            && port_grant[p].bank == 4'(b)) begin
          enable = 1'b1;
          word = word | port_word[p];
          high = high | port_high[p];
        end
      if (!rst_n)
        rd_en_q[b] <= 1'b0;
      else
        rd_en_q[b] <= enable;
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
    for (int p = 0; p < PORTS; p++) begin
      port_t g;
      g = port_grant[p];
      if (g.land)
        g.address = allocate_entry[p/2][p%2];
      stage_q[0][p] <= g;
    end
    for (int s = 1; s < READ_STAGES; s++)
      stage_q[s] <= stage_q[s-1];
    if (!rst_n)
      for (int s = 0; s < READ_STAGES; s++)
        for (int p = 0; p < PORTS; p++) begin
          stage_q[s][p].collect <= 1'b0;
          stage_q[s][p].land <= 1'b0;
        end
  end

  // read crossbar and collector entry, with the one-hot selects decoded into
  // the last control stage
  port_t [PORTS-1:0]            arriving;
  logic [PORTS-1:0][BANKS-1:0]  select_bank;
  logic [PORTS-1:0][SLOTS-1:0]  select_scalar;
  logic [PORTS-1:0][COLLECTOR_DEPTH-1:0] arriving_entry;
  logic [PORTS-1:0][31:0]       port_data;

  assign arriving = stage_q[READ_STAGES-1];

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if ((stage_q[READ_STAGES-2][p].collect | stage_q[READ_STAGES-2][p].land) && !stage_q[READ_STAGES-2][p].scalar)
        select_bank[p] <= BANKS'(1) << stage_q[READ_STAGES-2][p].bank;
      else
        select_bank[p] <= '0;
      if (stage_q[READ_STAGES-2][p].collect)
        arriving_entry[p] <= COLLECTOR_DEPTH'(1) << stage_q[READ_STAGES-2][p].entry;
      else
        arriving_entry[p] <= '0;
      if (stage_q[READ_STAGES-2][p].collect && stage_q[READ_STAGES-2][p].scalar)
        select_scalar[p] <= SLOTS'(1) << stage_q[READ_STAGES-2][p].slot;
      else
        select_scalar[p] <= '0;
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
      logic [SLOT_BITS-1:0] owner;
      owner = arriving[p].slot;
      opnd_valid[p] = arriving[p].collect;
      opnd_entry[COLLECTOR_DEPTH*p +: COLLECTOR_DEPTH] = arriving_entry[p];
      opnd_slot[3*p +: 3] = arriving[p].operand;
      opnd_last[p] = arriving[p].last;
      opnd_op[5*p +: 5] = slot_indexed[owner] ? {1'b1, INT_MOV} : {slot_class[owner] == CLASS_INT, slot_func[owner]};
      opnd_tag[TAG_BITS*p +: TAG_BITS] = {owner, arriving[p].target};
      opnd_data[32*p +: 32] = port_data[p];
    end
    for (int l = 0; l < LANES; l++)
      for (int q = 0; q < 2; q++) begin
        land[l][q] = arriving[2*l+q].land;
        land_entry[l][q] = arriving[2*l+q].address;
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
