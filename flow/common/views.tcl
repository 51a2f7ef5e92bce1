# Library views

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Map the corner role to the file suffixes of each library
array set cell_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  error "unknown corner $corner"
}

# Read technology, cells and memories
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# A stage that repairs setup and hold together loads the slow and fast corners side by side
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach role $timing_corners {
  if {![info exists cell_corner($role)]} {
    error "unknown corner $role"
  }
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $role] : {}}]
  read_liberty {*}$scope $platform_dir/lib/sg13g2_stdcell_$cell_corner($role).lib
  foreach macro $sram_macros {
    read_liberty {*}$scope $sram_dir/lib/${macro}_$sram_corner($role).lib
  }
  foreach lib [dict get $block_libs $role] {
    read_liberty {*}$scope $lib
  }
}
