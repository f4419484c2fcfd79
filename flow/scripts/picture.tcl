# Picture of a placed level, from its DEF

set platform $::env(FLOW_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and the upper straps; the rails would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Pins false}
save_image -width 480 {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(FLOW_IMAGE)
