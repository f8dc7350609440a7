source $::env(FLOW_DIR)/geometry.tcl

# rows stop short of the macros, leaving their pins free for access
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# buffers at the channel mouths, in rows that stay
source $::env(FLOW_DIR)/channel_feeds.tcl
