source flow/common/load.tcl
read_db $build/pins.odb

# WELL TAPS
# Rows are cut 2 um around every macro or block, and every row segment gets a
# tap at each end and every 25 um, inside the kit's 30 um reach.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
global_connect

write_db $build/taps.odb
