# wire estimates that follow the extraction rules, in place of fixed values per layer
proc wire_values_from_rules {rules} {
  set_extraction_rules_file $rules
}

# the tree builder spends skew on timing unless -max_skew bounds it
# Trees are built of buffers alone. Left to choose, the builder took inverter pairs for some unit
# branches and buffers for others, and the choice flipped with small changes of the netlist.
proc build_clock_trees {cluster_size cluster_diameter max_slew max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_slew $max_slew -max_skew $max_skew -no_inverters
}

# a tree on one net beside the standing ones, which must not wait for them to spare hold cells
proc build_branch_tree {net cluster_size max_slew} {
  clock_tree_synthesis -clk_nets $net -sink_clustering_size $cluster_size -max_slew $max_slew -no_tree_balance -no_inverters
}
