# Synchroniser nets and the divider's inverter, kept as they are

# The net between the two flops of each synchroniser of an asynchronous
# input must keep its name and wire, so repair may not buffer or resize on it.
foreach name {u_core_reset.stage u_reg_reset.stage u_start_sync.stage} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "dont_touch.tcl: the netlist has no net $name"
  }
  set_dont_touch [get_nets $name]
  puts "dont_touch $name"
}

# The flow clones clock inverters before the tree (repair_clock_inverters).
# A clone of u_half_drive, which carries clk_half, made the tree builder
# crash (signal 11 in checkFanoutPreamble), so the inverter is kept as it is.
set_dont_touch [get_cells u_half_drive]
