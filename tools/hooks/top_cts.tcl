# top clock trees: the layout tool's own bounds on the trees
# -max_skew holds each tree's skew, routing reserve included, to 30 ps, because
# the tool otherwise spends skew on timing. -no_inverters keeps the trees to
# buffers.
set tree_options {-no_inverters -max_skew 30}
