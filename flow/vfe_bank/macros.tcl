# Bank macro row along the north edge, directory and accumulator at the hub end (east)

# Pins of every macro are on its west edge in R0. Macros face each other in
# pairs across one channel, which holds the merge logic of both, and stand back
# to back otherwise.
set accumulator [lindex [macros_of fakeram_256x128 *acc*] 0]
if { $accumulator eq "" } {
  utl::error FLW 902 "No accumulator macro (fakeram_256x128 named *acc*) found."
}
set features {}
foreach inst [macros_of fakeram_256x128] {
  if { $inst ne $accumulator } {
    lappend features $inst
  }
}
set directory [lindex [macros_of fakeram7_256x34] 0]

lassign $features feature0 feature1 feature2 feature3
place_macro_row [list \
  [list $feature0 MY] channel [list $feature1 R0] \
  [list $feature2 MY] channel [list $feature3 R0] \
  [list $accumulator MY] channel [list $directory R0]] \
  $core_left $core_right $core_top
