set database $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
set spef_dir $::env(FINAL_DIR)
set clock_tree_built 1
source flow/scenes.tcl
source flow/slack.tcl

# the block's own figures, read as the final timing stage reads them
report_scenes $::env(OUTPUT)
