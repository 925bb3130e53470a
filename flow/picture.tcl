# =============================================================================
# picture.tcl : layout picture of a DEF
# =============================================================================

set stack_dir $::env(FLOW_STACK)
read_lef $stack_dir/asap7_tech_7m.lef
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -width 1000 $::env(PICTURE_PNG)
