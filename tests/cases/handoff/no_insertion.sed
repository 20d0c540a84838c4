# The late insertion delay of every clock pin is gone
s/timing_type : max_clock_tree_path;/timing_type : combinational;/
