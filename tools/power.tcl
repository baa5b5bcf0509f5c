# Power steps that need laypnr's own options. scripts/check_power.tcl calls these procs, so that another
# layout tool needs only its own version of this file.

# Activity of one window of a VCD dump (from and to in the dump's time steps). A dumped net gives its
# activity to every pin on it, since the simulator dumps nets and not the pins of the kit's cells.
proc read_window_activity {dump scope from to} {
  read_vcd -nets -scope $scope -begin_time $from -end_time $to $dump
}
