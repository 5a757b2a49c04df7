# Before the tree: the divider's inverter kept as it is

# The flow clones clock inverters before the tree (repair_clock_inverters).
# A clone of u_half_drive, which carries clk_half, made the tree builder
# crash (signal 11 in checkFanoutPreamble), so the inverter is dont-touch
# from here on. Set at the floorplan, it also kept global_connect off the
# inverter's supply pins.
set_dont_touch [get_cells u_half_drive]
