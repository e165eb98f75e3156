# ===========================================================================
# image.tcl - layout picture of a stage from its DEF
# ===========================================================================

set level      $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir  $build_root/$level
set stage      $::env(STAGE)

source flow/settings/common.tcl
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs  { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach block $hardened_blocks {
    read_lef $build_root/$block/$block.lef
}
read_def $build_dir/$stage.def

# Picture

if {[info exists ::env(IMAGE_RESOLUTION)]} { set image_resolution $::env(IMAGE_RESOLUTION) }
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/$stage.png"}]
save_image -resolution $image_resolution -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} $image_file
