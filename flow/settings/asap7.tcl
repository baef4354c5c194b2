set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {RVT R LVT L SLVT SL}

proc vt_lefs {vts} {
  global platform_dir vt_tags
  set lefs {}
  foreach vt $vts {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  return $lefs
}

proc vt_libs {vts corner} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# LEVEL DEFAULTS
# A level reads the same Liberty file for its macros at every corner, unless
# its settings give a view for each corner.
proc macro_views {corner} {
  return $::macro_libs
}
set hard_blocks {}                         ;# modules that synthesis takes as black boxes
set place_options {}                       ;# added to global_placement
set parent_strap_ys {}                     ;# none: the level is fed over its own supply pins

# CELLS
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}
set port_buffer BUFx4_ASAP7_75t_R             ;# one at every port that switches
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Small-drive cells stay out to ease routing, as the platform has it. DFFHQx4 has
# no scan twin, so flops must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ROUTING
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc make_platform_tracks {} {
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}

proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
}

