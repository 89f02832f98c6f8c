# ----------------------------------------------------------------------------
# taps.tcl  Row cuts at macros, well taps and end caps
# ----------------------------------------------------------------------------

source flow/open.tcl

# Macros stand flush with the core edges, so no row piece beside them is too
# short for a tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

stage_report taps
write_db $::env(STAGE_OUT)
