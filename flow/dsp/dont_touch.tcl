# Synchroniser nets kept as they are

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
