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

# Spare groups stand out as highlighted cells. Selection needs the GUI, so the
# viewer runs with it offscreen and exits here.
select -type Inst -name spare_* -highlight 2
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / 1000.0 } }]
set width [expr { [info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 480 }]
save_image -area $area -width $width {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(FLOW_IMAGE)
exit
