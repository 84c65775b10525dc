# a picture of a placed level, for the runs record; needs QT_QPA_PLATFORM=offscreen
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# an ECO's picture: its changed nets highlighted over the other wiring, in a box around them
set options {}
if {[info exists ::env(PICTURE_NETS)]} {
  set handle [open $::env(PICTURE_NETS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] > 0} {
      select -type Net -name [lindex $line 0] -highlight 0
    }
  }
  close $handle
  lappend options -area $::env(PICTURE_AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
