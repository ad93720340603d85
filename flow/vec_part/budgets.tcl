# The partition's port budgets, from the interface specification, section
# "Partition port budgets": the time inside the partition, from the pin to
# the capturing register or macro pin (its setup included), or from the
# launching register to the pin, in ps. The ring, reset and scan ports are
# budgeted as fractions of their clock and are left out.
set port_budgets {
  output {bank_rd_data* res_*} 200
  input {bank_rd_en* bank_rd_addr* bank_rd_hi* bank_wr_*} 300
  input {opnd_*} 250
}
set budget_clock core_clk
