# bank clock tree: the layout tool's own bounds on the tree
# -max_skew holds the tree's skew, routing reserve included, to 25 ps, because the
# tool otherwise spends skew on timing. -no_inverters keeps the tree to buffers,
# so that the SRAM feeds found by tracing buffers see every branch.
set tree_options {-no_inverters -max_skew 25}
