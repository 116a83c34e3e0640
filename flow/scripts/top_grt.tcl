# The stage reads the constraints as the tree stage wrote them. They are read again from the source, so that port
# budgets count from this layout's mean clock arrival and later edits to the file take effect.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
