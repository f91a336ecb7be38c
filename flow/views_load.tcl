# corners, then the layout and its parasitics at each corner
set scenes $::env(VIEWS_SCENES)
set corners [lmap {corner libraries parasitics} $scenes { set corner }]
define_corners {*}$corners
foreach {corner libraries parasitics} $scenes {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach {corner libraries parasitics} $scenes {
  read_spef -corner $corner $parasitics
}
