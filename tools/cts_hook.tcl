# the tree builder spends skew on timing unless a limit bounds it, and aims its leaves at the
# libraries' slew unless told otherwise
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
