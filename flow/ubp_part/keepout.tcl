# Macro keep-outs

# Keep cells 20 um clear of every SRAM. On the pin edge this leaves the
# channel that the SRAM's 350 pins escape through, on the other edges it
# avoids slivers of rows that only buffers would fill.
cut_rows -halo_width_x 20 -halo_width_y 20
