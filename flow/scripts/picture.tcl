# Picture of a level, from its DEF

set platform $::env(FLOW_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Placed levels show cells, macros and the upper straps, since the rails would
# hide the cells. Routed ones choose their own hidden layers.
set hidden {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6 V7 V8}
if { [info exists ::env(FLOW_HIDDEN_LAYERS)] } {
  set hidden $::env(FLOW_HIDDEN_LAYERS)
}
set options {}
foreach layer $hidden {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Pins false}
set width [expr { [info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 480 }]
save_image -width $width {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(FLOW_IMAGE)
