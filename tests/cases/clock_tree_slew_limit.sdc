# Bad input for check2-clock-tree: the functional constraints with a 40 ps slew limit on every clock
# path, which the tree meets nowhere near, so that the check must fail on the slew it reads at the
# pins of the tree.
#     make check2-clock-tree TOP2_MODE_SDC=tests/cases/clock_tree_slew_limit.sdc
source constraints/iowaite_ime_func.sdc
set_max_transition -clock_path 40 [all_clocks]
