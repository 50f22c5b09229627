source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_stage 1_floorplan

# rows stop a halo short of every macro, which keeps cells off the SRAM pins
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_stage 2_tapcell
