# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Misc/Instances/names Tracks/Pref Tracks/Non\ Pref} {
  lappend hidden -display_option [list $control false]
}
save_image {*}$area {*}$hidden -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
